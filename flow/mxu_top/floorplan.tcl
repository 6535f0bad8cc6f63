# mxu_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Sum the top's own cells and those of the north strip
set top_area 0.0
set north_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  set top_area [expr {$top_area + $area}]
  foreach pattern $::env(FLOORPLAN_NORTH_STRIP_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set north_area [expr {$north_area + $area}]
      break
    }
  }
}
set allowance [expr {1.0 + $::env(FLOORPLAN_REPAIR_ALLOWANCE)}]
set top_placed [expr {($top_area + [scan_area_increase]) * $allowance}]

# Count every cell of the tile, as its views give it, once for each instance
set channel [open $::env(FLOORPLAN_TILE_CELLS)]
set tile_cell_area [string trim [read $channel]]
close $channel

# Sum the tiles and SRAMs
set tile_count 0
set sram_area 0.0
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq "mxu_tile"} {
    incr tile_count
  } else {
    set sram_area [expr {$sram_area + [master_area [$inst getMaster]]}]
  }
}
set tile_area [expr {$tile_count * $tile_cell_area}]

# The outline is frozen (Specification, Floorplan): take it as fixed figures,
# with the core inside the margin on whole rows and sites
set flat_area [expr {$top_placed + $tile_area + $sram_area}]
set row_height 0.27
set site_width 0.054
lassign $::env(FLOORPLAN_DIE_UM) die_width die_height
set margin $::env(FLOORPLAN_MARGIN_UM)
set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
if {abs($core_height + 2 * $margin - $die_height) > 1e-6 || abs($core_width + 2 * $margin - $die_width) > 1e-6} {
  utl::error FLW 142 "The frozen outline $die_width x $die_height um is not whole rows and sites inside the margin."
}
utl::info FLW 140 [format "Top cells %.0f um2 (%.0f placed with scan and allowance), %d tiles of %.0f um2, SRAMs %.0f um2." \
  $top_area $top_placed $tile_count $tile_cell_area $sram_area]
utl::info FLW 141 [format "Core %.3f x %.3f um (%.0f um2, ratio %.3f), die %.3f x %.3f um, flat utilization %.1f%%." \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}] \
  $die_width $die_height [expr {100.0 * $flat_area / ($core_width * $core_height)}]]

# Make the outline and tracks
initialize_floorplan -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::platform_dir/openRoad/make_tracks.tcl

# Place the tiles and SRAMs, then cut the rows around them and add taps
source $::env(FLOW_DIR)/mxu_top/macros.tcl

# The tile's M6 obstructions, which its views list apart from the abstract
# that the flow reads, become routing obstructions of the top over each
# tile, ahead of the grid, so that the grid, the placer and both routers see
# M6 closed over the tiles as the full abstract has it. The global router
# then keeps M7's whole capacity over the tiles (a macro's obstruction on M6
# halves it there, GlobalRouter::adjustTransitionLayers).
set m6 [[ord::get_db_tech] findLayer M6]
set obs_rects {}
set channel [open $::env(FLOORPLAN_TILE_M6_OBS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
    utl::error FLW 252 "Line of $::env(FLOORPLAN_TILE_M6_OBS) not read: $line"
  }
  lappend obs_rects [lmap value $line {expr {round($value * $dbu)}}]
}
close $channel
if {![llength $obs_rects]} {
  utl::error FLW 252 "$::env(FLOORPLAN_TILE_M6_OBS) lists no obstruction."
}
# The grid keeps less room from a design's obstruction than from a macro's:
# beside the whole-layer block its M6 strap ends stood 0.104 um off with the
# macro's obstruction and 0.029 um off with the design's. The whole-layer
# block therefore grows by 0.104 um at its west and east sides, so that the
# grid and the routers keep at least their old distance from the tile's M6.
set bloat [expr {round(0.104 * $dbu)}]
set tile_width [[[ord::get_db] findMaster mxu_tile] getWidth]
set obs_rects [lmap rect $obs_rects {
  lassign $rect x0 y0 x1 y1
  if {$x0 > 0 && $x1 < $tile_width} {
    list [expr {$x0 - $bloat}] $y0 [expr {$x1 + $bloat}] $y1
  } else {
    set rect
  }
}]
set obs_count 0
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 252 "Tile [$inst getName] stands at [$inst getOrient]; its M6 obstructions are placed for R0 only."
  }
  lassign [$inst getLocation] x y
  foreach rect $obs_rects {
    lassign $rect x0 y0 x1 y1
    odb::dbObstruction_create $block $m6 [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    incr obs_count
  }
}
utl::info FLW 253 "Made $obs_count M6 routing obstructions over the tiles ([llength $obs_rects] a tile)."
set halo $::env(FLOORPLAN_MACRO_HALO_UM)
tapcell -distance 25 -tapcell_master [cell_name TAPCELL] -endcap_master [cell_name TAPCELL] \
  -halo_width_x $halo -halo_width_y $halo

# Remove the rows of the closed channels, with their taps and end caps
set physical [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    dict lappend physical [lindex [$inst getLocation] 1] $inst
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $::closed_channels {
    lassign [lmap value $channel {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      if {[dict exists $physical [$box yMin]]} {
        foreach inst [dict get $physical [$box yMin]] {
          set x [lindex [$inst getLocation] 0]
          if {$x >= [$box xMin] && $x < [$box xMax]} {
            odb::dbInst_destroy $inst
          }
        }
      }
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::info FLW 158 "Removed $removed rows in [llength $::closed_channels] column channels and east gaps."
