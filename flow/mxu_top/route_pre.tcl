# mxu_top detailed routing setup

# Close the M7 tracks over the first upper tile's west edge that cannot
# reach M6 to the detailed router too. grt_pre.tcl takes them from the global
# router (the band from the first M7 track whose VIA67 landing on M6 comes
# within M6's end-of-line spacing, 0.0375 um, of the top's M6 obstruction
# over the tile, up to 4 um inside the tile's outline), but the gcell column
# at the tile's edge keeps the legal tracks west of the band, and run N's
# detailed router put 3 wires of that column on band tracks, whose VIA67
# landings then met the M6 obstruction (3 of its 11 real markers). The
# obstruction starts at M7's spacing past the last legal track and covers the
# tile's height. The global router does not see it: run O, which gave it the
# same obstruction together with a wider clock leaf split, stopped with
# GRT-0183 in its first incremental route. route_post.tcl removes it again.
if {!$::env(ROUTE_WEST_BAND)} {
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$m7 getWidth] / 2}]

set via67 [[ord::get_db_tech] findVia VIA67]
if {$via67 eq "NULL"} {
  utl::error FLW 292 "The kit has no VIA67."
}
set landing_east ""
foreach box [$via67 getBoxes] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
    set landing_east [$box xMax]
  }
}
set m6_eol [expr {round(0.0375 * $dbu)}]
set west_tile [$block findInst u_tile_r0_c0]
if {$west_tile eq "NULL"} {
  utl::error FLW 292 "The top has no u_tile_r0_c0."
}
set west_box [$west_tile getBBox]
set m6_obs_x ""
foreach obs [$block getObstructions] {
  set box [$obs getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] >= [$west_box xMin]
      && [$box xMin] < [$west_box xMax] && [$box yMin] < [$west_box yMax] && [$box yMax] > [$west_box yMin]
      && 2 * ([$box yMax] - [$box yMin]) > ([$west_box yMax] - [$west_box yMin])} {
    if {$m6_obs_x eq "" || [$box xMin] < $m6_obs_x} {
      set m6_obs_x [$box xMin]
    }
  }
}
if {$landing_east eq "" || $m6_obs_x eq ""} {
  utl::error FLW 293 "No VIA67 landing on M6 or no top M6 obstruction over u_tile_r0_c0."
}
set west_band_x0 [expr {$m6_obs_x - $m6_eol - $landing_east}]
set west_band_x1 [expr {[$west_box xMin] + round(4.0 * $dbu)}]
set last_legal [expr {$track_origin + (($west_band_x0 - $track_origin) / $track_step) * $track_step}]
set band_x0 [expr {$last_legal + $half_width + [$m7 getSpacing]}]
odb::dbObstruction_create $block $m7 $band_x0 [$west_box yMin] $west_band_x1 [$west_box yMax]
utl::info FLW 294 [format "Closed M7 over u_tile_r0_c0 from %.3f to %.3f um to the detailed router (last M7 track that reaches M6 at %.3f um)." \
  [expr {$band_x0 / double($dbu)}] [expr {$west_band_x1 / double($dbu)}] [expr {$last_legal / double($dbu)}]]
