# mxu_top detailed routing finish

# Repair rounds for the markers that the late pass leaves (ROUTE_REPAIR_ROUNDS).
# The late pass ends before the router's stubborn-tiles iterations, whose
# windows outgrow the machine's memory at this size, and its last markers
# stand in clusters where many nets cross, such as the first upper tile's
# north-west corner, where the SRAM channel's nets turn into the north
# strip. Each round takes the wires off every signal net whose global route
# passes within ROUTE_REPAIR_RADIUS_UM of a marker (clock nets keep theirs),
# so that the router lays the crossing anew with room around it, and runs
# the router again on the same guides with a seed of its own, up to
# ROUTE_REPAIR_END_ITERATION. Markers against the tiles' margin obstructions
# (grt_pre.tcl), which the final stage removes, start no round. The
# database before the first round is kept as 5_2_route_late.odb.
proc route_repair_markers {report} {
  # Markers of a router report: type, layer, box in um and source nets
  if {![file exists $report]} {
    utl::error FLW 300 "No marker report $report."
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  foreach chunk [split [regsub -all {violation type:} $text "\x01"] "\x01"] {
    if {[string trim $chunk] eq ""} {
      continue
    }
    if {![regexp {^\s*(\S+)} $chunk -> type]
        || ![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $chunk \
               -> x0 y0 x1 y1 layer]} {
      utl::error FLW 301 "Marker not read in $report: [string range [string trim $chunk] 0 200]"
    }
    set nets [regexp -all -inline {net:(\S+)} $chunk]
    set names {}
    foreach {match name} $nets {
      lappend names $name
    }
    lappend markers [list $type $layer $x0 $y0 $x1 $y1 $names]
  }
  return $markers
}

proc route_repair_real {markers} {
  # Markers not against the tiles' margin obstructions on M2 to M5
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile_master [[ord::get_db] findMaster mxu_tile]
  set margins {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M2 M3 M4 M5} && [$box getDY] == [$tile_master getHeight]
        && [$box getDX] < round(1.1 * $dbu)} {
      lappend margins [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set real {}
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1
    set against 0
    foreach margin $margins {
      lassign $margin mx0 my0 mx1 my1
      if {$x0 <= $mx1 + 0.05 && $x1 >= $mx0 - 0.05 && $y0 <= $my1 + 0.05 && $y1 >= $my0 - 0.05} {
        set against 1
        break
      }
    }
    if {!$against} {
      lappend real $marker
    }
  }
  return $real
}

set repair_rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 0}]
if {$repair_rounds > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report $::reports/5_2_route_drc_late.rpt
  set markers [route_repair_markers $report]
  set real [route_repair_real $markers]
  utl::info FLW 302 "Late pass: [llength $markers] markers, [llength $real] not against the margin obstructions."
  if {[llength $real]} {
    write_db $::block_build/5_2_route_late.odb
  }
  set radius [expr {round($::env(ROUTE_REPAIR_RADIUS_UM) * $dbu)}]
  for {set round 1} {$round <= $repair_rounds && [llength $real]} {incr round} {
    set windows {}
    foreach marker $real {
      lassign $marker type layer x0 y0 x1 y1
      lappend windows [list [expr {round($x0 * $dbu) - $radius}] [expr {round($y0 * $dbu) - $radius}] \
        [expr {round($x1 * $dbu) + $radius}] [expr {round($y1 * $dbu) + $radius}]]
    }
    set ripped 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL}} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set hit 0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        foreach window $windows {
          lassign $window wx0 wy0 wx1 wy1
          if {[$box xMin] < $wx1 && [$box xMax] > $wx0 && [$box yMin] < $wy1 && [$box yMax] > $wy0} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        odb::dbWire_destroy $wire
        incr ripped
      }
    }
    utl::info FLW 303 [format "Repair round %d: took the wires off %d signal nets within %.1f um of %d markers." \
      $round $ripped $::env(ROUTE_REPAIR_RADIUS_UM) [llength $real]]
    set report $::reports/5_2_route_drc_repair$round.rpt
    detailed_route -output_drc $report -drc_report_iter_step 1 \
      -or_seed [expr {42 + $round}] -verbose 1 -droute_end_iter $::env(ROUTE_REPAIR_END_ITERATION)
    set markers [route_repair_markers $report]
    set real [route_repair_real $markers]
    utl::info FLW 304 "Repair round $round: [llength $markers] markers, [llength $real] not against the margin obstructions."
  }
}

# Remove the detailed router's M7 obstruction over the first upper tile's
# west edge (route_pre.tcl): it only kept the router off tracks that cannot
# reach M6, and the final layout carries the tile's own abstract there.
if {$::env(ROUTE_WEST_BAND)} {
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
}
