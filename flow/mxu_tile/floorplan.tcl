# mxu_tile floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Add the scan flops and the allowance for repair and the clock tree
set scan_area [scan_area_increase]
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $::env(FLOORPLAN_REPAIR_ALLOWANCE))}]

# The outline is frozen (Specification, Floorplan): take it as fixed figures,
# with the core inside the margin on whole rows and sites
set row_height 0.27
set site_width 0.054
lassign $::env(FLOORPLAN_DIE_UM) die_width die_height
set margin $::env(FLOORPLAN_MARGIN_UM)
set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
if {abs($core_height + 2 * $margin - $die_height) > 1e-6 || abs($core_width + 2 * $margin - $die_width) > 1e-6} {
  utl::error FLW 112 "The frozen outline $die_width x $die_height um is not whole rows and sites inside the margin."
}
utl::info FLW 110 [format "Cells %.1f um2, scan %.1f um2, placed with allowance %.1f um2." \
  $cell_area $scan_area $placed_area]
utl::info FLW 111 [format "Core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, synthesized utilization %.1f%%." \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {100.0 * ($cell_area + $scan_area) / ($core_width * $core_height)}]]

# Make the outline, tracks and taps
initialize_floorplan -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::platform_dir/openRoad/make_tracks.tcl
tapcell -distance 25 -tapcell_master [cell_name TAPCELL] -endcap_master [cell_name TAPCELL]
