"""Merge the routed tile's layout into the top's GDS."""

import sys

import klayout.db as db


def drawing(cell):
    """Merged shapes of each layer of one cell, without its children."""
    layout = cell.layout()
    regions = {}
    for layer in layout.layer_indexes():
        if not cell.shapes(layer).is_empty():
            regions[str(layout.get_info(layer))] = db.Region(cell.shapes(layer)).merged()
    return regions


def drawn_alike(cell, other):
    """True if two cells hold the same geometry and as many placements."""
    ours = drawing(cell)
    theirs = drawing(other)
    if ours.keys() != theirs.keys() or cell.child_instances() != other.child_instances():
        return False
    return all((ours[layer] ^ theirs[layer]).is_empty() for layer in ours)


def fail(message):
    print(f"gds merge: FAIL: {message}")
    sys.exit(1)


top_file, tile_file, out_file = sys.argv[1:4]
top_name = "mxu_top"
tile_name = "mxu_tile"

# Read both layouts
top_layout = db.Layout()
top_layout.read(top_file)
tile_layout = db.Layout()
tile_layout.read(tile_file)
print(f"gds merge: read {top_file} ({top_layout.cells()} cells) and {tile_file} ({tile_layout.cells()} cells)")
if top_layout.dbu != tile_layout.dbu:
    fail(f"database units differ: {top_layout.dbu} and {tile_layout.dbu}")
if [cell.name for cell in tile_layout.top_cells()] != [tile_name]:
    fail(f"{tile_file} does not hold {tile_name} alone as its top cell")
if not top_layout.has_cell(top_name) or not top_layout.has_cell(tile_name):
    fail(f"{top_file} holds no {top_name} with {tile_name} in it")

# Check that every other cell both files share is drawn alike, since
# reading the tile's file replaces them all with its own copies
differing = []
for cell in tile_layout.each_cell():
    if cell.name != tile_name and top_layout.has_cell(cell.name):
        if not drawn_alike(cell, top_layout.cell(cell.name)):
            differing.append(cell.name)
if differing:
    fail(f"{len(differing)} cells differ between the files: {', '.join(differing[:5])}")

# Replace the tile cell's content with the routed tile, keeping its
# placements in the top
top_layout.cell(tile_name).clear()
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
top_layout.read(tile_file, options)
for cell in list(top_layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()
top_layout.write(out_file)

# Read the result back and compare its tile with the routed tile
merged = db.Layout()
merged.read(out_file)
tops = [cell.name for cell in merged.top_cells()]
if tops != [top_name]:
    fail(f"{out_file} has the top cells {tops}")
tile = merged.cell(tile_name)
placements = sum(1 for instance in merged.cell(top_name).each_inst() if instance.cell.name == tile_name)
if tile.is_empty() or not drawn_alike(tile, tile_layout.cell(tile_name)):
    fail(f"the merged {tile_name} does not match {tile_file}")
if placements != 8:
    fail(f"{top_name} places {tile_name} {placements} times, not 8")
print(f"gds merge: wrote {out_file}: {tile_name} {tile.dbbox()} with {tile.child_instances()} instances, "
      f"placed {placements} times in {top_name} {merged.cell(top_name).dbbox()}")
