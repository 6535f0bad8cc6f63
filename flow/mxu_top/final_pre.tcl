# mxu_top final stage setup

# Give the tile's master in the layout the obstructions of the tile's own
# abstract on every layer that the master lacks them on. The flow routes the
# top with a copy of the abstract without its M6 obstruction (setup.mk: the
# global router halves M7 over a macro's M6 obstruction), and the floorplan
# places that obstruction, and the blocks at the tile's M6 strap ends, as
# the top's own routing obstructions over each tile. Routing is done here,
# so the final layout carries the abstract that the tile's views give.
set abstract $::env(FINAL_MACRO_ABSTRACT)
set channel [open $abstract]
set text [read $channel]
close $channel
if {![regexp {\n  OBS\s*\n(.*?)\n  END\s*\n} $text -> obs]} {
  utl::error FLW 270 "The abstract $abstract has no obstructions."
}
set master_name [file rootname [file tail $abstract]]
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
  utl::error FLW 270 "The layout has no master $master_name for the abstract $abstract."
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set placed {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    dict set placed [[$box getTechLayer] getName] 1
  }
}
set layer ""
set added 0
set added_layers {}
foreach line [split $obs \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {![regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
    utl::error FLW 271 "Line of the obstructions in $abstract not read: $line"
  }
  if {$layer eq ""} {
    utl::error FLW 271 "Rectangle before any layer in the obstructions of $abstract: $line"
  }
  if {[dict exists $placed $layer]} {
    continue
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    utl::error FLW 271 "The abstract $abstract obstructs $layer, which the kit does not have."
  }
  odb::dbBox_create $master $tech_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  incr added
  if {$layer ni $added_layers} {
    lappend added_layers $layer
  }
}
if {!$added} {
  utl::error FLW 272 "The master $master_name already has every obstruction of $abstract."
}
utl::info FLW 273 "Gave the master $master_name $added obstructions of its abstract on [join $added_layers {, }]."

# Remove the routing obstructions that close the tiles' west and east
# margins on M2 to M5 (grt_pre.tcl). They only kept the top's wires out of
# the margins, and against the tiles' first and last pins at the north and
# south edges, 11 nm inside the tiles' own obstructions, the router reads
# them as spacing markers at every tile corner.
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster mxu_tile]
set margins [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  foreach obstruction [$tile_master getObstructions] {
    if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne "M5"} {
      continue
    }
    dict set margins [list [$box xMin] [$box yMin] [expr {[$box xMin] + [$obstruction xMin]}] [$box yMax]] 1
    dict set margins [list [expr {[$box xMin] + [$obstruction xMax]}] [$box yMin] [$box xMax] [$box yMax]] 1
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5}} {
    continue
  }
  if {[dict exists $margins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 4 * [dict size $margins]} {
  utl::error FLW 274 "Found $removed margin obstructions on M2 to M5, not [expr {4 * [dict size $margins]}]."
}
utl::info FLW 277 "Removed the $removed routing obstructions of the tiles' margins."
