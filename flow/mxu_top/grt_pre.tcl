# mxu_top global routing setup

# Give the global router M8 with no capacity, so that M7 is not its top
# layer. The router closes its top layer over any macro that obstructs the
# layer below it, which would take M7 over the tiles, the only vertical
# layer that the top has there. No wire can use M8 itself.
set_routing_layers -signal M2-M8 -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment M8 1.0

# Take the tree's non-default rules off. Under congestion the router drops
# them one net at a time and starts its rounds again after each, which
# would take hours here.
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 160 "Took the non-default rule off $cleared clock nets."
}

# Close the free margins at the west and east sides of every tile to the
# top's wires on M2 to M5, between the tile's outline and its abstract's
# obstruction on those layers (0.997 um at the west side, 1.015 um at the
# east side). Run L's detailed routing left 34 markers in the first upper
# tile's west margin, where feeder nets and a repeater chain ran within
# spacing of the tile's obstruction edge and the top's M6 obstruction, and
# six further iterations of the router moved none of them; the global
# router counts those tracks as capacity. The tile has no pin on its west
# or east side, and its pins at the north and south sides start 11 nm
# inside the obstruction's edge, as before.
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster mxu_tile]
set dbu [$block getDbUnitsPerMicron]
set margins {}
foreach box [$tile_master getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
    lappend margins [$box xMin] [$box xMax]
  }
}
if {[llength $margins] != 2} {
  utl::error FLW 266 "The tile's abstract has [expr {[llength $margins] / 2}] M5 obstructions, not one."
}
lassign $margins obs_x0 obs_x1
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set margin_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 267 "Tile [$inst getName] stands at [$inst getOrient]; its margins are closed for R0 only."
  }
  lassign [$inst getLocation] x y
  foreach layer {M2 M3 M4 M5} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer $x $y [expr {$x + $obs_x0}] [expr {$y + $tile_height}]
    odb::dbObstruction_create $block $tech_layer [expr {$x + $obs_x1}] $y [expr {$x + $tile_width}] [expr {$y + $tile_height}]
    incr margin_count 2
  }
}
utl::info FLW 268 [format "Closed the tiles' west and east margins (%.3f and %.3f um) on M2 to M5 with %d routing obstructions." \
  [expr {$obs_x0 / double([$block getDbUnitsPerMicron])}] \
  [expr {($tile_width - $obs_x1) / double([$block getDbUnitsPerMicron])}] $margin_count]


# Take from the global router the M7 tracks over the tiles that the detailed
# router cannot use:
# - tracks within the wide-metal spacing of the top's M7 supply stripes. The
#   router counts a track as free once its wire does not overlap the stripe
#   (run L's router left wires abutting one), but the 0.544 um stripes need
#   0.072 um of spacing. Over a tile a top wire cannot leave its M7 track (M6
#   is the tile's, M8 carries no signal), so run L's detailed router left 11
#   wires on such tracks over the whole tile height.
# - over the first upper tile's west edge, the tracks whose VIA67 landing on
#   M6 would come within M6's end-of-line spacing (0.0375 um) of the top's M6
#   obstruction over the tile, up to 4 um inside the tile's outline. No wire
#   from the SRAM channel can leave such a track for M6 over the tile, yet run
#   M's global router gave the gcell column at the tile's edge (58.14 to
#   58.71 um) 7 to 8 M7 guides over the channel's whole length, and its
#   detailed router left 17 M6 markers at the obstruction's edge and 71 at the
#   tile's north-west corner, where those wires came down.
#
# Each gcell column over a tile keeps the share of its tracks that stays legal.
# The global router reduces the first and last gcell column and row of a
# region by the region's own track count times (1 - adjustment), so that a
# region of one column with adjustment 1 reduces nothing (run M's columns with
# no legal track kept all their capacity). The region therefore reaches 1 nm
# into the columns and rows on either side, which it leaves as they are, and
# the column between them takes floor(capacity x (1 - adjustment)).
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$m7 getWidth] / 2}]
set gcell [expr {round($::env(GRT_GCELL_UM) * $dbu)}]
set stripes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$m7 getSpacing [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]]
      }
    }
  }
}
if {![llength $stripes]} {
  utl::error FLW 275 "The top's M7 has no supply stripes."
}

# First M7 track over the first upper tile that cannot reach M6: its VIA67
# landing reaches the top's whole-layer M6 obstruction over the tile (not the
# strap-end blocks at its edge) less the end-of-line spacing
set via67 [[ord::get_db_tech] findVia VIA67]
if {$via67 eq "NULL"} {
  utl::error FLW 277 "The kit has no VIA67."
}
set landing_east ""
foreach box [$via67 getBoxes] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
    set landing_east [$box xMax]
  }
}
set m6_eol [expr {round(0.0375 * $dbu)}]
set west_tile [$block findInst u_tile_r0_c0]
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
  utl::error FLW 278 "No VIA67 landing on M6 or no top M6 obstruction over u_tile_r0_c0."
}
set west_band_x0 [expr {$m6_obs_x - $m6_eol - $landing_east}]
set west_band_x1 [expr {[$west_box xMin] + round(4.0 * $dbu)}]
utl::info FLW 255 [format "M7 tracks over u_tile_r0_c0 from %.3f to %.3f um cannot reach M6 (top M6 obstruction at %.3f um)." \
  [expr {$west_band_x0 / double($dbu)}] [expr {$west_band_x1 / double($dbu)}] [expr {$m6_obs_x / double($dbu)}]]

set adjusted 0
set closed 0
set tracks_taken 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set tile_box [$inst getBBox]
  set west_band [expr {$inst eq $west_tile}]
  set tile_stripes {}
  foreach stripe $stripes {
    lassign $stripe x0 y0 x1 y1
    if {$y0 < [$tile_box yMax] && $y1 > [$tile_box yMin] && $x1 > [$tile_box xMin] - $gcell && $x0 < [$tile_box xMax] + $gcell} {
      lappend tile_stripes $stripe
    }
  }
  # Rows wholly over the tile
  set row0 [expr {([$tile_box yMin] + $gcell - 1) / $gcell}]
  set row1 [expr {[$tile_box yMax] / $gcell - 1}]
  for {set column [expr {[$tile_box xMin] / $gcell}]} {$column * $gcell < [$tile_box xMax]} {incr column} {
    set column_x0 [expr {$column * $gcell}]
    set column_x1 [expr {$column_x0 + $gcell}]
    set counted 0
    set legal 0
    set track [expr {$track_origin + max(0, ($column_x0 - $track_origin + $track_step - 1) / $track_step) * $track_step}]
    for {} {$track < $column_x1} {incr track $track_step} {
      set near 0
      set blocked 0
      foreach stripe $tile_stripes {
        lassign $stripe x0 y0 x1 y1 spacing
        if {$track > $x0 - $half_width && $track < $x1 + $half_width} {
          set near 1
        }
        if {$track > $x0 - $spacing - $half_width && $track < $x1 + $spacing + $half_width} {
          set blocked 1
        }
      }
      if {$west_band && $track > $west_band_x0 && $track < $west_band_x1} {
        set blocked 1
      }
      if {!$near} {
        incr counted
      }
      if {!$blocked} {
        incr legal
      }
    }
    if {$counted > $legal} {
      set adjustment [expr {$legal == 0 ? 1.0 : double($counted - $legal) / $counted}]
      set region [list [expr {($column_x0 - 1) / double($dbu)}] [expr {($row0 * $gcell - 1) / double($dbu)}] \
        [expr {$column_x1 / double($dbu)}] [expr {($row1 + 1) * $gcell / double($dbu)}]]
      set_global_routing_region_adjustment $region -layer M7 -adjustment $adjustment
      incr adjusted
      incr tracks_taken [expr {$counted - $legal}]
      if {$legal == 0} {
        incr closed
      }
    }
  }
}
utl::info FLW 276 "Took $tracks_taken M7 tracks that the detailed router cannot use from $adjusted gcell columns over the tiles ($closed closed)."

# Take a share of M2 to M5 from the gcells of the SRAM channel at the first
# upper tile's north-west corner, where the channel's nets turn into the
# north strip beside the tile's first north pins and the feeder's cells:
# every detailed routing pass from run Q on left its second cluster of
# markers there (run V: 111 after the first pass, at x -2.6 to +0.8 um and
# y -1.2 to +2.2 um from the corner), on routes that global routing counted
# free of overflow. The window runs GRT_CORNER_WINDOW_UM (west, south and
# north of the corner, in um) out to whole gcells and stops at the gcell
# column west of the tile's edge, so that the tile's pin gcells keep their
# capacity (a window over them left 12 overflows at the tile's first pins);
# as above, it reaches 1 nm into the gcells around it, which it leaves as
# they are. GRT_CORNER_ADJUSTMENT is the share taken.
if {[info exists ::env(GRT_CORNER_WINDOW_UM)] && [llength $::env(GRT_CORNER_WINDOW_UM)]} {
  if {[llength $::env(GRT_CORNER_WINDOW_UM)] != 3} {
    utl::error FLW 307 "GRT_CORNER_WINDOW_UM ($::env(GRT_CORNER_WINDOW_UM)) needs three values."
  }
  lassign $::env(GRT_CORNER_WINDOW_UM) west south north
  set corner_x [$west_box xMin]
  set corner_y [$west_box yMax]
  set column_west [expr {($corner_x - round($west * $dbu)) / $gcell}]
  set column_east [expr {$corner_x / $gcell}]
  set row_south [expr {($corner_y - round($south * $dbu)) / $gcell}]
  set row_north [expr {($corner_y + round($north * $dbu) + $gcell - 1) / $gcell}]
  set window [list [expr {($column_west * $gcell - 1) / double($dbu)}] [expr {($row_south * $gcell - 1) / double($dbu)}] \
    [expr {($column_east * $gcell + 1) / double($dbu)}] [expr {($row_north * $gcell + 1) / double($dbu)}]]
  foreach layer {M2 M3 M4 M5} {
    set_global_routing_region_adjustment $window -layer $layer -adjustment $::env(GRT_CORNER_ADJUSTMENT)
  }
  utl::info FLW 306 [format "Took %.0f%% of M2 to M5 from %.3f %.3f to %.3f %.3f um west of u_tile_r0_c0's north-west corner." \
    [expr {100.0 * $::env(GRT_CORNER_ADJUSTMENT)}] {*}$window]
}
