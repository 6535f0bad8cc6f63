#!/bin/bash
# Metal gap check of a layout: runs signoff/decks/metal_gaps.drc (M2 and M3
# gaps under 18 nm at every edge length) on the whole GDS and fails on any
# marker, or when KLayout stops or leaves a report without both rules.
#
# usage: scripts/check_metal_gaps.sh GDS TOP_CELL REPORT.lyrdb

set -u
if [ $# -ne 3 ]; then
  echo "usage: scripts/check_metal_gaps.sh GDS TOP_CELL REPORT.lyrdb"
  exit 2
fi
gds=$(realpath -m "$1")
top=$2
report=$(realpath -m "$3")
deck=$(dirname "$0")/../signoff/decks/metal_gaps.drc
if [ ! -s "$gds" ]; then
  echo "FAIL: metal gaps of $top: no layout $gds"
  exit 1
fi
mkdir -p "$(dirname "$report")"
rm -f "$report"
if ! klayout -b -r "$deck" -rd input="$gds" -rd top_cell="$top" -rd report="$report"; then
  echo "FAIL: metal gaps of $top: KLayout stopped"
  exit 1
fi
python3 - "$report" "$top" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as ET

report, top = sys.argv[1], sys.argv[2]
rules = ["M2.space_18nm", "M3.space_18nm"]
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL: metal gaps of {top}: report {report} not read ({error})")
    sys.exit(1)
names = {c.findtext("name") for c in root.iter("category")}
missing = [rule for rule in rules if rule not in names]
if missing:
    print(f"FAIL: metal gaps of {top}: the report has no rule {', '.join(missing)}")
    sys.exit(1)
counts = {rule: 0 for rule in rules}
places = []
number = r"(-?[0-9.]+)"
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    if category not in counts:
        print(f"FAIL: metal gaps of {top}: marker of unknown rule '{category}'")
        sys.exit(1)
    counts[category] += 1
    value = item.findtext("values/value", "")
    points = [(float(x), float(y)) for x, y in re.findall(number + "," + number, value)]
    if not points:
        print(f"FAIL: metal gaps of {top}: marker not read: {value}")
        sys.exit(1)
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    # The gap: distance between the pair's edges, read from their points
    if len(points) == 4:
        (a0, a1, b0, b1) = points
        def seg_dist(p, q0, q1):
            dx, dy = q1[0] - q0[0], q1[1] - q0[1]
            length = dx * dx + dy * dy
            t = 0.0 if length == 0 else max(0.0, min(1.0, ((p[0] - q0[0]) * dx + (p[1] - q0[1]) * dy) / length))
            return ((p[0] - q0[0] - t * dx) ** 2 + (p[1] - q0[1] - t * dy) ** 2) ** 0.5
        gap = min(seg_dist(a0, b0, b1), seg_dist(a1, b0, b1), seg_dist(b0, a0, a1), seg_dist(b1, a0, a1))
        gap_text = f"{gap * 1000:.1f} nm"
    else:
        gap_text = "gap not read"
    places.append(f"{category} at ({sum(xs) / len(xs):.3f}, {sum(ys) / len(ys):.3f}) um, {gap_text}")
total = sum(counts.values())
summary = ", ".join(f"{rule} {count}" for rule, count in counts.items())
for place in places[:40]:
    print(f"  {place}")
if len(places) > 40:
    print(f"  ... and {len(places) - 40} more in {report}")
if total:
    print(f"FAIL: metal gaps of {top}: {total} markers ({summary})")
    sys.exit(1)
print(f"PASS: metal gaps of {top}: no M2 or M3 gap under 18 nm on the whole layout ({summary})")
PYTHON
