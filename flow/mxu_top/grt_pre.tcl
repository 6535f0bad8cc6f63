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

# Take M7's capacity over the west edge of the first upper tile from the
# global router, from the tile's obstruction edge on M2 to M5 to 4 um inside
# its outline. No wire from the SRAM channel can reach those columns below
# M7, which the tile closes, yet in run K the router stepped four long feeder
# nets from the channel's full M5 and M7 onto them over gcell edges with no
# capacity, rather than north in the channel. Wires from the north strip and
# the row channel reach M7 a gcell further east. Detailed routing may still
# use these tracks.
set tile [[ord::get_db_block] findInst u_tile_r0_c0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set obs_x ""
foreach box [[$tile getMaster] getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5" && [$box xMin] > 0} {
    if {$obs_x eq "" || [$box xMin] < $obs_x} {
      set obs_x [$box xMin]
    }
  }
}
if {$obs_x eq ""} {
  utl::error FLW 254 "The tile's abstract has no M5 obstruction inside its outline."
}
set tile_box [$tile getBBox]
set region [list [expr {([$tile_box xMin] + $obs_x) / double($dbu)}] [expr {[$tile_box yMin] / double($dbu)}] \
  [expr {[$tile_box xMin] / double($dbu) + 4.0}] [expr {[$tile_box yMax] / double($dbu)}]]
set_global_routing_region_adjustment $region -layer M7 -adjustment 0.99
utl::info FLW 255 "M7 over [lmap value $region {format %.3f $value}] um kept from the global router."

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

# Take from the global router the M7 tracks over the tiles that lie within
# the wide-metal spacing of the top's M7 supply stripes. The router counts a
# track as free once its wire does not overlap the stripe (run L's router
# left wires abutting one), but the 0.544 um stripes need 0.072 um of
# spacing, so the gcell column beside a stripe has fewer tracks than the
# router gives it. Over a tile a top wire cannot leave its M7 track (M6 is
# the tile's, M8 carries no signal), so run L's detailed router left 11
# wires on such tracks over the whole tile height, each in a gcell column
# whose guides outnumbered its legal tracks.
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
  utl::error FLW 275 "The top has no M7 supply stripes."
}
set adjusted 0
set tracks_taken 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set tile_box [$inst getBBox]
  set tile_stripes {}
  foreach stripe $stripes {
    lassign $stripe x0 y0 x1 y1
    if {$y0 < [$tile_box yMax] && $y1 > [$tile_box yMin] && $x1 > [$tile_box xMin] - $gcell && $x0 < [$tile_box xMax] + $gcell} {
      lappend tile_stripes $stripe
    }
  }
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
      if {!$near} {
        incr counted
      }
      if {!$blocked} {
        incr legal
      }
    }
    if {$counted > $legal} {
      set region [list [expr {($column_x0 + 100) / double($dbu)}] [expr {[$tile_box yMin] / double($dbu)}] \
        [expr {($column_x1 - 100) / double($dbu)}] [expr {[$tile_box yMax] / double($dbu)}]]
      set_global_routing_region_adjustment $region -layer M7 -adjustment [expr {1.0 - double($legal) / $counted}]
      incr adjusted
      incr tracks_taken [expr {$counted - $legal}]
    }
  }
}
utl::info FLW 276 "Took $tracks_taken M7 tracks within the stripes' wide-metal spacing from $adjusted gcell columns over the tiles."
