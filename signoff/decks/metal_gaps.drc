# Gaps between M2 shapes and between M3 shapes, at every edge length
#
# The kit's design rule manual sets 18 nm as the least spacing between two
# M2 (M3) edges; its other spacing rules for these layers (25, 27 and 31 nm
# for short edges, 20 nm corner to corner) only ask for more. The flow's
# KLayout deck judges its 18 nm rule (M2.S.1, M3.S.1) only where neither
# edge is 36 nm or shorter, and its rules for short edges only where no
# long edge takes part, so a gap between a line end and the side of a wire
# falls under none of them. This deck measures every gap under 18 nm,
# Euclidean (corner to corner too), on the whole layout, with its
# hierarchy. Sign-off runs it ([decks] own); tests/cases/check_metal_gaps
# shows it failing on a drawn gap.
#
# Run alone: klayout -b -r signoff/decks/metal_gaps.drc -rd input=GDS
#   -rd top_cell=CELL -rd report=FILE.lyrdb

source($input, $top_cell)
report("M2 and M3 gaps under 18 nm at every edge length", $report)
deep

m2 = input(20, 0)
m3 = input(30, 0)

m2.space(18.nm, euclidian).output("M2.space_18nm", "Gap between two M2 edges under 18 nm, any edge length")
m3.space(18.nm, euclidian).output("M3.space_18nm", "Gap between two M3 edges under 18 nm, any edge length")
