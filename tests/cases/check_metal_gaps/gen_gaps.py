# Writes the metal gap check's failing case: a layout with one M2 line end
# 16 nm from the side of another M2 wire (a gap at a short edge, which no
# spacing rule of the flow's deck judges), one M3 corner 15.6 nm from
# another M3 corner, and, beside them, M2 and M3 wires at exactly 18 nm,
# which must not be flagged. The check must fail with one marker on M2 and
# two on M3 (the corner gap is found from both edge pairs at the corner).
#
# usage: klayout -b -r tests/cases/check_metal_gaps/gen_gaps.py -rd output=FILE.gds

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("gaps")
m2 = layout.layer(20, 0)
m3 = layout.layer(30, 0)


def box(layer, x0, y0, x1, y1):
    """Draw a box given in nm."""
    top.shapes(layer).insert(db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))


# M2: a horizontal wire and a vertical line end 16 nm above its side
box(m2, 0, 0, 1000, 18)
box(m2, 500, 34, 518, 500)
# M2: two wires on adjacent tracks, 18 nm apart (legal)
box(m2, 0, 1000, 1000, 1018)
box(m2, 0, 1036, 1000, 1054)
# M3: two wires whose corners are 12 nm and 10 nm apart (15.6 nm)
box(m3, 2000, 0, 2018, 500)
box(m3, 2030, 510, 2048, 1000)
# M3: two wires on adjacent tracks, 18 nm apart (legal)
box(m3, 3000, 0, 3018, 1000)
box(m3, 3036, 0, 3054, 1000)
layout.write(output)
