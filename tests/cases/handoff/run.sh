#!/bin/bash
# Damaged hand-off views

set -u
cd "$(dirname "$0")/../../.."
views=${1:-build/handoff}
out=${2:-build/handoff_cases}
passed=0
failed=0

# Link a copy of the views, leaving out the one that the case damages
new_case() {
  local name=$1 view=$2
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  for file in "$views"/*; do
    if [ -f "$file" ] && [ "$(basename "$file")" != "$view" ]; then
      ln -s "$(realpath "$file")" "$dir/"
    fi
  done
  if [ ! -f "$views/$view" ]; then
    echo "case $name: FAIL: $views/$view does not exist"
    return 1
  fi
}

# Run the checks on a damaged copy and expect them to fail with a line
expect_failure() {
  local name=$1 checks=$2 line=$3
  if scripts/run_check.sh --expect-fail "$line" "$out/$name.log" \
      make --no-print-directory handoff-check-views HANDOFF_DIR="$out/$name" HANDOFF_CHECKS="$checks"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Drop the first top-level net with a load from the top's parasitics
echo "case spef_net_dropped: removing one net from mxu_top.spef"
if new_case spef_net_dropped mxu_top.spef; then
  awk 'BEGIN { state = 0 }
    state == 0 && /^\*D_NET/ { held = $0 "\n"; state = 1; next }
    state == 1 { held = held $0 "\n"; if ($1 == "*I" && $3 == "I") loaded = 1
      if (/^\*END/) { if (loaded) { state = 2; next } printf "%s", held; state = 0; loaded = 0 } next }
    { print }' "$views/mxu_top.spef" > "$out/spef_net_dropped/mxu_top.spef"
  expect_failure spef_net_dropped netlist "FAIL annotation: 1 of"
else
  failed=$((failed + 1))
fi

# Drop the fault pin from the abstract
echo "case lef_pin_dropped: removing PIN fault from mxu_top.lef"
if new_case lef_pin_dropped mxu_top.lef; then
  sed '/^  PIN fault$/,/^  END fault$/d' "$views/mxu_top.lef" > "$out/lef_pin_dropped/mxu_top.lef"
  expect_failure lef_pin_dropped abstract "fault is not in the LEF"
else
  failed=$((failed + 1))
fi

# Empty the tile cell of the layout
echo "case gds_tile_emptied: clearing mxu_tile in mxu_top.gds"
if new_case gds_tile_emptied mxu_top.gds; then
  $PYTHON_EXE - "$views/mxu_top.gds" "$out/gds_tile_emptied/mxu_top.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("mxu_tile").clear()
layout.write(sys.argv[2])
PYTHON
  expect_failure gds_tile_emptied gds "FAIL tile cell"
else
  failed=$((failed + 1))
fi

# Drop the clock-to-output arc of the fault pin from the SS model
echo "case lib_arc_dropped: removing the arcs of fault from mxu_top_ss.lib"
if new_case lib_arc_dropped mxu_top_ss.lib; then
  awk '/^    pin\("fault"\) \{/ { pin = 1 }
    pin && /^      timing\(\) \{/ { arc = 1 }
    arc { if (/^      \}$/) arc = 0; next }
    pin && /^    \}$/ { pin = 0 }
    { print }' "$views/mxu_top_ss.lib" > "$out/lib_arc_dropped/mxu_top_ss.lib"
  expect_failure lib_arc_dropped abstract "fault has no arcs at ss"
else
  failed=$((failed + 1))
fi

# Drop the output delays of the fault pin from the functional SS constraints
echo "case sdc_delay_dropped: removing the fault output delays from mxu_top_func_ss.sdc"
if new_case sdc_delay_dropped mxu_top_func_ss.sdc; then
  grep -v -F '[get_ports fault]' "$views/mxu_top_func_ss.sdc" > "$out/sdc_delay_dropped/mxu_top_func_ss.sdc"
  expect_failure sdc_delay_dropped sdc "fault is untimed"
else
  failed=$((failed + 1))
fi

echo "handoff cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
