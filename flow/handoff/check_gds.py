"""Hand-off layout check."""

import os
import re
import sys

import klayout.db as db

check = "handoff check: gds"
results = {"passed": 0, "failed": 0}


def judge(ok, name, detail):
    results["passed" if ok else "failed"] += 1
    print(f"{check}: {'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"{check}: {results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


views = os.environ["HANDOFF_DIR"]
tile_width, tile_height = (float(value) for value in os.environ["HANDOFF_TILE_OUTLINE_UM"].split())
empty_allowed = re.compile(os.environ["HANDOFF_GDS_ALLOW_EMPTY"])

# Open the layout
layout = db.Layout()
try:
    layout.read(os.path.join(views, "mxu_top.gds"))
except RuntimeError as error:
    judge(False, "read mxu_top.gds", str(error).strip())
    finish()
judge(True, "read mxu_top.gds", f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")

# Compare the top cell with the abstract's outline
with open(os.path.join(views, "mxu_top.lef")) as lef:
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef.read(), re.MULTILINE)
tops = [cell.name for cell in layout.top_cells()]
if not layout.has_cell("mxu_top") or size is None:
    judge(False, "top cell", f"top cells {tops}, LEF size {size.groups() if size else 'missing'}")
    finish()
box = layout.cell("mxu_top").dbbox()
outline = (float(size.group(1)), float(size.group(2)))
extra = [name for name in tops if name != "mxu_top"]
judge(not extra and abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.right - outline[0]) < 1e-3
      and abs(box.top - outline[1]) < 1e-3, "top cell",
      f"mxu_top {box}, LEF size {outline[0]} x {outline[1]} um, {len(extra)} other top cells"
      + (f" ({', '.join(extra[:5])})" if extra else ""))

# Check the tile cell: drawn, as large as the tile's outline, placed eight times
if not layout.has_cell("mxu_tile"):
    judge(False, "tile cell", "no mxu_tile cell")
    finish()
tile = layout.cell("mxu_tile")
tile_box = tile.dbbox()
shapes = sum(tile.shapes(layer).size() for layer in layout.layer_indexes())
placements = sum(1 for instance in layout.cell("mxu_top").each_inst() if instance.cell.name == "mxu_tile")
judge(not tile.is_empty() and shapes > 0 and abs(tile_box.width() - tile_width) < 1e-3
      and abs(tile_box.height() - tile_height) < 1e-3 and placements == 8, "tile cell",
      f"mxu_tile {tile_box} with {shapes} shapes and {tile.child_instances()} instances, placed {placements} times")

# List the empty cells, of which only the SRAMs may be empty
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not empty_allowed.match(name)]
judge(not unexpected, "empty cells",
      f"{len(empty)} empty ({', '.join(empty)}), {len(unexpected)} of them not allowed"
      + (f" ({', '.join(unexpected[:5])})" if unexpected else ""))

finish()
