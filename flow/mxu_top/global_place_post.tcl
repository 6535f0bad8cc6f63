# mxu_top: release the pin bands after global placement
#
# floorplan_post.tcl held the cells on the tile pins FIRM in the north strip
# through global placement. They go back to PLACED here, so that
# legalization and repair may move and size them like any other cell.

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst pin_band] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released == 0} {
  utl::error FLW 175 "No pin band cells found after global placement."
}
utl::info FLW 176 "Released $released pin band cells to the placer."
