# mxu_top detailed routing finish

# Remove the detailed router's M7 obstruction over the first upper tile's
# west edge (route_pre.tcl): it only kept the router off tracks that cannot
# reach M6, and the final layout carries the tile's own abstract there.
if {!$::env(ROUTE_WEST_BAND)} {
  return
}
set block [ord::get_db_block]
set west_box [[$block findInst u_tile_r0_c0] getBBox]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$west_box yMin] && [$box yMax] == [$west_box yMax]
      && [$box xMin] > [$west_box xMin] && [$box xMax] == [$west_box xMin] + round(4.0 * [$block getDbUnitsPerMicron])} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 1} {
  utl::error FLW 295 "Found $removed M7 obstructions of route_pre.tcl over u_tile_r0_c0, not one."
}
utl::info FLW 296 "Removed the detailed router's M7 obstruction over u_tile_r0_c0."
