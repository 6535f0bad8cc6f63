#!/bin/bash
# Four-state reset check

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

out=build/checks/xprop
levels="mxu_tile mxu_top"
swaps=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --level) levels=$2; shift 2 ;;
    --swap) swaps+=("$2"); shift 2 ;;
    *) echo "usage: scripts/check_xprop.sh [--out DIR] [--level mxu_tile|mxu_top] [--swap RTL=FILE]"; exit 2 ;;
  esac
done
mkdir -p "$out"

fail() {
  echo "xprop check: FAIL: $*"
  exit 1
}

for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# List a level's RTL, with any file swapped for a test's own copy
design_files() {
  local files
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1") || return 1
  for swap in "${swaps[@]}"; do
    [ -f "${swap#*=}" ] || { echo "missing ${swap#*=}" >&2; return 1; }
    files=${files//${swap%%=*}/${swap#*=}}
  done
  echo "$files"
}

# Run a harness, named by its run and its verdict's subject, and take its
# verdict line
simulate() {
  local run=$1 subject=$2
  shift 2
  echo "xprop check: $subject: compiling with Icarus ($(iverilog -V 2>&1 | head -1 | cut -d' ' -f1-4))"
  iverilog -g2012 -o "$out/$run.vvp" -s ${run}_xprop_tb "$@" > "$out/${run}_compile.log" 2>&1 \
    || { grep -v 'sorry: constant selects' "$out/${run}_compile.log" | head -20; fail "$subject: Icarus could not compile the harness"; }
  echo "xprop check: $subject: simulating"
  timeout 600 vvp -n "$out/$run.vvp" > "$out/$run.log" 2>&1
  local status=$?
  grep '^xprop check:' "$out/$run.log"
  [ $status -eq 0 ] || fail "$subject: the simulation ended with exit $status (log $out/$run.log)"
  grep -q "^xprop check: PASS: $subject," "$out/$run.log"
}

failed=()
for level in $levels; do
  case $level in
    mxu_tile)
      # Icarus reads the tile RTL as written
      files=$(design_files designs/mxu_tile.json) || fail "cannot list the tile RTL"
      simulate mxu_tile mxu_tile $files tests/xprop/mxu_tile_xprop_tb.sv tests/xprop/icg_model.sv || failed+=(mxu_tile)
      ;;
    mxu_top)
      # Icarus 13 stops on a member of an element of an unpacked struct array
      # in the drain collector, so the top runs as Verilog that Yosys writes
      # from the RTL after elaboration and processes, with no optimization
      files=$(design_files design.json) || fail "cannot list the top RTL"
      echo "xprop check: mxu_top: writing the RTL as Verilog with Yosys"
      XPROP_TOP=mxu_top XPROP_FILES="$files" XPROP_OUT=$out/mxu_top_rtl.v \
        yosys -q -l "$out/mxu_top_yosys.log" -c scripts/xprop_rtl.tcl > /dev/null 2>&1 \
        || { tail -5 "$out/mxu_top_yosys.log"; fail "mxu_top: Yosys could not write the RTL"; }

      # Leave out the kit model's specify block, whose edge-sensitive path
      # Icarus cannot parse. The model also ORs each write into the old
      # word, which leaves a word from an unknown start unknown in every bit
      # written as 0, so the copy writes the word as given.
      kit_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
      [ -f "$kit_model" ] || fail "missing $kit_model"
      sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
        -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        "$kit_model" > "$out/fakeram_256x128.v"
      grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v" || fail "the write of $kit_model is not as expected"
      top_files=(tests/xprop/icg_model.sv "$out/mxu_top_rtl.v" "$out/fakeram_256x128.v" rtl/macros/*.sv)
      simulate mxu_top mxu_top rtl/mxu_pkg.sv tests/xprop/mxu_top_xprop_tb.sv "${top_files[@]}" || failed+=(mxu_top)

      # Pulse the core reset first and the ring reset across its end, then
      # move commands, loads and drains
      simulate mxu_top_overlap "mxu_top with overlapping resets" rtl/mxu_pkg.sv tests/xprop/mxu_top_overlap_xprop_tb.sv \
        "${top_files[@]}" || failed+=("mxu_top with overlapping resets")
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
done

if [ ${#failed[@]} -gt 0 ]; then
  list=$(printf '%s, ' "${failed[@]}")
  fail "control outputs X or Z after reset in ${list%, }"
fi
echo "xprop check: PASS: no control output of $levels is X or Z after reset"
