#!/bin/bash
# Scan shift check

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

level=mxu_tile
design=build/mxu_tile/3_1_place_gp.odb
out=build/checks/scan
pattern_bits=64
tile_chains=""
tile_netlist=""
simulator=""
macro_lefs="build/mxu_top/views/mxu_tile.lef"
for sram in fakeram_256x128 fakeram7_64x256 fakeram7_64x28; do
  macro_lefs="$macro_lefs $FLOW_HOME/platforms/asap7/lef/$sram.lef"
done
usage="usage: scripts/check_scan.sh [--level mxu_tile|mxu_top] [--design FILE.odb|FILE.v] [--out DIR] [--pattern-bits N] [--simulator verilator|icarus] [--tile-chains FILE --tile-netlist FILE.v] [--macro-lefs 'LEF...']"
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --pattern-bits) pattern_bits=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --tile-chains) tile_chains=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --macro-lefs) macro_lefs=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
mkdir -p "$out"

fail() {
  echo "scan check: FAIL: $*"
  exit 1
}

# Shift the tile in Icarus, whose unknown start shows each chain's length
# directly, and the top in Verilator, which takes a third of Icarus's time there
if [ -z "$simulator" ]; then
  simulator=$([ "$level" = mxu_top ] && echo verilator || echo icarus)
fi
case $simulator in
  verilator) tools="openroad python3 verilator" ;;
  icarus) tools="openroad python3 iverilog vvp" ;;
  *) fail "unknown simulator $simulator" ;;
esac
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "$design does not exist"
case $level in
  mxu_tile)
    bench=check_scan_tile_tb
    ;;
  mxu_top)
    bench=check_scan_top_tb
    [ -n "$tile_chains" ] && [ -n "$tile_netlist" ] || fail "the top needs the tile's chains and netlist (--tile-chains, --tile-netlist)"
    [ -f "$tile_netlist" ] || fail "the tile netlist $tile_netlist does not exist"
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

# Trace the chains, and write the netlist of a database
name=$(basename "$design")
name=${name%.*}
netlist=$design
settings=(CHECK_LEVEL=$level CHECK_DESIGN=$design CHECK_MACRO_LEFS="$macro_lefs")
if [[ $design == *.odb ]]; then
  netlist=$out/${level}_$name.v
  settings+=(CHECK_NETLIST_OUT=$netlist)
fi
chains=$out/${level}_$name.chains
resets=$out/${level}_$name.resets
rm -f "$chains" "$resets"
if [ "$level" = mxu_top ]; then
  settings+=(CHECK_TILE_CHAINS=$tile_chains CHECK_TILE_DESIGN=$tile_netlist)
  settings+=(CHECK_RESET_PORTS="core_rst_n ring_rst_n" CHECK_RESETS_OUT=$resets)
fi
echo "scan check: tracing the chains of $level in $design"
started=$SECONDS
env "${settings[@]}" CHECK_CHAINS_OUT=$chains \
  openroad -no_init -no_splash -exit -threads 2 scripts/scan_chains.tcl > "$out/${level}_trace.log" 2>&1
status=$?
grep '^scan check:' "$out/${level}_trace.log"
[ $status -eq 0 ] && [ -s "$chains" ] || fail "the chains of $design could not be traced (log $out/${level}_trace.log)"
if [ "$level" = mxu_top ]; then
  [ -s "$resets" ] || fail "the reset synchronizers of $design could not be traced (log $out/${level}_trace.log)"
fi
echo "scan check: traced in $((SECONDS - started)) s"
started=$SECONDS

# Write zero-delay models of the kit's cells for every Vt from its Liberty
# views, because the kit's Verilog models pass their inputs through timing
# checks, which Verilator ignores and which slow Icarus down
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for file in asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
  asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz; do
  [ -f "$liberty/$file" ] || fail "missing the Liberty view $liberty/$file"
  libraries+=("$liberty/$file")
done
cell_models=$out/scan_cells.v
python3 scripts/scan_cell_models.py "$cell_models" "${libraries[@]}" || fail "cannot write the cell models"

# Copy the netlist without its filler, decap and tap cells, which have no
# ports. Rename every cell that shares its name with a net, as the flow's
# scan tie cells do, because Verilog allows no such pair in one module.
copy_netlist() {
  awk 'NR == FNR { if ($1 == "wire") nets[$2] = 1; next }
       NF == 3 && $3 == "();" { next }
       $1 !~ /^(wire|input|output|module|endmodule|assign)$/ && ($2 in nets) && substr($3, 1, 1) == "(" { $2 = $2 "_cell " }
       { print }' "$1" "$1" > "$2"
}
renamed=$out/${level}_${name}_sim.v
copy_netlist "$netlist" "$renamed" || fail "cannot copy $netlist for the simulation"
level_files=("$renamed")

# Give the top its tile netlist and SRAM models. The kit's SRAM model loses
# its specify block, whose edge-sensitive path Icarus cannot parse.
if [ "$level" = mxu_top ]; then
  copy_netlist "$tile_netlist" "$out/mxu_tile_sim.v" || fail "cannot copy $tile_netlist for the simulation"
  kit_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
  [ -f "$kit_model" ] || fail "missing $kit_model"
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit_model" > "$out/fakeram_256x128.v"
  level_files+=("$out/mxu_tile_sim.v" "$out/fakeram_256x128.v" rtl/macros/*.sv)
fi

# Probe the QN net of every reset synchronizer stage in the top, by the
# name that the netlist declares
if [ "$level" = mxu_top ]; then
  probes=$out/scan_resets.sv
  count=$(wc -l < "$resets")
  [ "$count" -le 16 ] || fail "$count reset synchronizer stages, more than the bench's 16"
  (
    echo "module check_scan_resets (output logic [15:0] stage_qn, output int stage_count);"
    echo "  assign stage_count = $count;"
    index=0
    while read -r port stage net; do
      if [[ $net =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]]; then
        reference=$net
      else
        reference="\\$net "
      fi
      grep -q -F -x -e "  wire $reference;" -e " wire $reference;" "$renamed" \
        || { echo "cannot find the net $net of $port's stage $stage in $renamed" >&2; exit 1; }
      echo "  assign stage_qn[$index] = check_scan_top_tb.dut.$reference;"
      index=$((index + 1))
    done < "$resets"
    [ "$count" -eq 16 ] || echo "  assign stage_qn[15:$count] = '0;"
    for function in port:1 name:2; do
      echo "  function automatic string stage_${function%:*}(int index);"
      echo "    case (index)"
      awk -v field="${function#*:}" '{ printf "      %d: return \"%s\";\n", NR - 1, $field }' "$resets"
      echo "      default: return \"\";"
      echo "    endcase"
      echo "  endfunction"
    done
    echo "endmodule"
  ) > "$probes" || fail "cannot probe the reset synchronizers"
  level_files+=("$probes")
fi
sources=(rtl/mxu_pkg.sv scripts/check_scan_tb.sv "${level_files[@]}" "$cell_models")
echo "scan check: prepared the netlist in $((SECONDS - started)) s"

# Build the bench
started=$SECONDS
shift_log=$out/${level}_shift.log
if [ "$simulator" = verilator ]; then
  # Build the top's tile once as a block of its own, because Verilator
  # otherwise orders and writes the code of each of the eight instances
  options=()
  if [ "$level" = mxu_top ]; then
    printf '`verilator_config\nhier_block -module "mxu_tile"\n' > "$out/scan_blocks.vlt"
    options=(--hierarchical "$out/scan_blocks.vlt")
  fi
  echo "scan check: building $renamed with the cell models in Verilator"
  rm -rf "$out/${level}_verilator"
  timeout 3600 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --top-module $bench -Mdir "$out/${level}_verilator" -o scan_bench "${options[@]}" "${sources[@]}" \
    > "$out/${level}_compile.log" 2>&1 \
    || { grep -i -m 10 error "$out/${level}_compile.log"; fail "Verilator could not build the bench (log $out/${level}_compile.log)"; }
  run=("$out/${level}_verilator/scan_bench" +verilator+rand+reset+2 +verilator+seed+1)
else
  echo "scan check: compiling $renamed with the cell models in Icarus"
  iverilog -g2012 -o "$out/${level}_scan.vvp" -s $bench "${sources[@]}" > "$out/${level}_compile.log" 2>&1 \
    || { head -20 "$out/${level}_compile.log"; fail "Icarus could not compile the netlist"; }
  run=(vvp -n "$out/${level}_scan.vvp")
fi
echo "scan check: built the bench in $((SECONDS - started)) s"

# Shift a pattern through every chain
started=$SECONDS
echo "scan check: simulating shift mode in $simulator"
timeout 5400 "${run[@]}" +chains="$chains" +pattern_bits="$pattern_bits" > "$shift_log" 2>&1
status=$?
grep '^scan check:' "$shift_log"
echo "scan check: simulated in $((SECONDS - started)) s"
[ $status -eq 0 ] || fail "the simulation ended with exit $status (log $shift_log)"
grep -q '^scan check: PASS:' "$shift_log" || fail "the chains of $design do not shift as traced"
captured=""
if [ "$level" = mxu_top ]; then
  grep -q '^scan check: capture: PASS:' "$shift_log" \
    || fail "a synchronized reset of $design is low at the first capture edge after a scan load"
  captured=", and both synchronized resets are high from the first capture edge"
fi

lengths=$(awk '{ print $2 }' "$chains" | sort -n | uniq | paste -sd ' ')
echo "scan check: PASS: $(wc -l < "$chains") chains of $level ($lengths flops, at most 600) shift a pattern of at least $pattern_bits bits out after exactly their length in $simulator$captured"
