# mxu_tile clock gates

# Gather the clock gates at the core's centre, so that the tree reaches
# every gate from its root and builds each gated branch outward from there.
# Legalization then makes room for them among the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set per_row [expr {int(ceil(sqrt([llength $gates] * 2.0)))}]
set pitch_x [expr {2 * [[[lindex $gates 0] getMaster] getWidth]}]
set row_height [expr {round(0.27 * $dbu)}]
set rows [expr {int(ceil(double([llength $gates]) / $per_row))}]
set x0 [expr {([$core xMin] + [$core xMax]) / 2 - $per_row * $pitch_x / 2}]
set y0 [expr {([$core yMin] + [$core yMax]) / 2 - $rows * $row_height}]
set index 0
foreach inst $gates {
  set column [expr {$index % $per_row}]
  set row [expr {$index / $per_row}]
  $inst setLocation [expr {$x0 + $column * $pitch_x}] [expr {$y0 + 2 * $row * $row_height}]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
utl::info FLW 140 [format "Gathered %d clock gates in %d rows at the core's centre." [llength $gates] $rows]
