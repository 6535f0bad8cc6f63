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
macro_lefs="build/mxu_top/views/mxu_tile.lef"
for sram in fakeram_256x128 fakeram7_64x256 fakeram7_64x28; do
  macro_lefs="$macro_lefs $FLOW_HOME/platforms/asap7/lef/$sram.lef"
done
usage="usage: scripts/check_scan.sh [--level mxu_tile|mxu_top] [--design FILE.odb|FILE.v] [--out DIR] [--pattern-bits N] [--tile-chains FILE --tile-netlist FILE.v] [--macro-lefs 'LEF...']"
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --pattern-bits) pattern_bits=$2; shift 2 ;;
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

for tool in openroad iverilog vvp; do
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
if [ "$level" = mxu_top ]; then
  settings+=(CHECK_TILE_CHAINS=$tile_chains CHECK_TILE_DESIGN=$tile_netlist)
fi
chains=$out/${level}_$name.chains
rm -f "$chains"
echo "scan check: tracing the chains of $level in $design"
env "${settings[@]}" CHECK_CHAINS_OUT=$chains \
  openroad -no_init -no_splash -exit -threads 2 scripts/scan_chains.tcl > "$out/${level}_trace.log" 2>&1
status=$?
grep '^scan check:' "$out/${level}_trace.log"
[ $status -eq 0 ] && [ -s "$chains" ] || fail "the chains of $design could not be traced (log $out/${level}_trace.log)"

# Name the kit's cell models for every Vt, because the kit ships RVT models only
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out/cells"
model_files=()
for file in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
  [ -f "$models/$file.v" ] || fail "missing the cell model $models/$file.v"
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$models/$file.v" > "$out/cells/${file}_$vt.v"
    model_files+=("$out/cells/${file}_$vt.v")
  done
done

# Rename every cell that shares its name with a net, as the flow's scan
# tie cells do, because Verilog allows no such pair in one module
renamed=$out/${level}_${name}_sim.v
awk 'NR == FNR { if ($1 == "wire") nets[$2] = 1; next }
     $1 !~ /^(wire|input|output|module|endmodule|assign)$/ && ($2 in nets) && substr($3, 1, 1) == "(" { $2 = $2 "_cell " }
     { print }' "$netlist" "$netlist" > "$renamed" || fail "cannot copy $netlist for the simulation"
netlist=$renamed

# Give the top its tile netlist and SRAM models. The kit's SRAM model loses
# its specify block, whose edge-sensitive path Icarus cannot parse.
level_files=("$netlist")
if [ "$level" = mxu_top ]; then
  kit_model=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
  [ -f "$kit_model" ] || fail "missing $kit_model"
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit_model" > "$out/fakeram_256x128.v"
  level_files+=("$tile_netlist" "$out/fakeram_256x128.v" rtl/macros/*.sv)
fi

# Shift a pattern through every chain
echo "scan check: compiling $netlist with the kit's cell models in Icarus"
iverilog -g2012 -o "$out/${level}_scan.vvp" -s $bench rtl/mxu_pkg.sv scripts/check_scan_tb.sv \
  "${level_files[@]}" "${model_files[@]}" > "$out/${level}_compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone\|Timing checks' "$out/${level}_compile.log" | head -20; fail "Icarus could not compile the netlist"; }
echo "scan check: simulating shift mode"
timeout 5400 vvp -n "$out/${level}_scan.vvp" +chains="$chains" +pattern_bits="$pattern_bits" > "$out/${level}_shift.log" 2>&1
status=$?
grep '^scan check:' "$out/${level}_shift.log"
[ $status -eq 0 ] || fail "the simulation ended with exit $status (log $out/${level}_shift.log)"
grep -q '^scan check: PASS:' "$out/${level}_shift.log" || fail "the chains of $design do not shift as traced"

lengths=$(awk '{ print $2 }' "$chains" | sort -n | uniq | paste -sd ' ')
echo "scan check: PASS: $(wc -l < "$chains") chains of $level ($lengths flops, at most 600) shift a pattern of at least $pattern_bits bits out after exactly their length"
