#!/bin/bash
# Bench runs with the drain request monitor

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=build/checks/bench
jobs=3
swaps=()
runs=()
usage="usage: scripts/run_bench.sh [--out DIR] [--jobs N] [--swap RTL=FILE] --run PLUSARGS [--run PLUSARGS ...]"
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --swap) swaps+=("$2"); shift 2 ;;
    --run) runs+=("$2"); shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
[ ${#runs[@]} -gt 0 ] || { echo "$usage"; exit 2; }
mkdir -p "$out"

fail() {
  echo "bench: FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ "$jobs" -ge 1 ] 2> /dev/null || fail "--jobs needs a count of at least 1"

# List the RTL, with any file swapped for a test's own copy
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "cannot list the RTL of design.json"
for swap in "${swaps[@]}"; do
  [ -f "${swap#*=}" ] || fail "missing ${swap#*=}"
  [[ " $files " == *" ${swap%%=*} "* ]] || fail "${swap%%=*} is not a file of design.json"
  files=${files//${swap%%=*}/${swap#*=}}
  echo "bench: ${swap%%=*} is replaced by ${swap#*=}"
done
sources="$files rtl/macros/fakeram7_64x256.sv rtl/macros/fakeram7_64x28.sv scripts/check_power_models.sv \
  model/mxu_ref_pkg.sv tb/mxu_top_tb.sv tb/mxu_top_drain_tb.sv"

# Build the bench under the monitor, again only when a source is newer or the
# list has changed. The C++ is compiled without optimization, which builds
# six times faster and runs about four times slower, a gain for short runs.
bench=$out/obj/bench
if [ ! -x "$bench" ] || [ "$(cat "$out/sources.txt" 2> /dev/null)" != "$sources" ] \
  || [ -n "$(find $sources -newer "$bench" 2> /dev/null)" ]; then
  echo "bench: building the bench with Verilator"
  rm -rf "$out/obj"
  verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --output-groups "$jobs" --top-module mxu_top_drain_tb \
    -Mdir "$out/obj" -o bench $sources > "$out/build.log" 2>&1 \
    || { grep -i error "$out/build.log" | head -10; fail "Verilator could not read the bench (log $out/build.log)"; }
  make -s -C "$out/obj" -f Vmxu_top_drain_tb.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    >> "$out/build.log" 2>&1 || { grep -i error "$out/build.log" | head -10; fail "the bench did not compile (log $out/build.log)"; }
  echo "$sources" > "$out/sources.txt"
fi

# Wait while as many runs as --jobs allows are going
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

# Start every run, each with its own log and from a random register state
# drawn from the run's seed
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  seed=$(echo "+$run" | sed -n 's/.*+seed=\([0-9][0-9]*\).*/\1/p')
  throttle
  echo "bench: starting $name"
  "$bench" +$run +period_ns=1 +verilator+rand+reset+2 +verilator+seed+"${seed:-1}" > "$out/run.$name.log" 2>&1 &
done
wait

# Judge each run by the bench's verdict and the monitor's
failed=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$out/run.$name.log
  grep -E '^FIGURE ' "$log" | sed "s/^/bench: $name: /"
  grep -E '^drain requests: (PASS|FAIL)' "$log" | sed "s/^/bench: $name: /"
  if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" && grep -q '^drain requests: PASS' "$log"; then
    echo "bench: $name passes"
  else
    grep -E 'ERROR|BENCH FAIL|watchdog' "$log" | head -30 | sed "s/^/bench: $name: /"
    echo "bench: $name fails (log $log)"
    failed+=("$name")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of ${#runs[@]} runs failed: ${failed[*]}"
fi
echo "bench: PASS: ${#runs[@]} runs pass, with every drain request checked"
