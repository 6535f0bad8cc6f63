# Hardened block views

source $::env(FLOW_DIR)/lib/asap7.tcl
set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Read the block with this corner alone. With several corners in one
# session every view gets the slow corner's clock-to-output.
read_db $::env(VIEW_DB)
define_corners $corner
foreach file [liberty_files $corner] {
  read_liberty -corner $corner $file
}

# Read the block's SDC without its input drivers and case analysis.
# write_timing_model would count the driving cell into every arc, and the
# scan arcs must stay in the view for the top's shift mode.
rename set_driving_cell ""
proc set_driving_cell {args} {}
rename set_case_analysis ""
proc set_case_analysis {args} {}
if {$::env(VIEW_PROPAGATED_CLOCK)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# Time the clock as built once the block has a tree
if {$::env(VIEW_PROPAGATED_CLOCK)} {
  set_propagated_clock [all_clocks]
}

# Read the extracted parasitics of a routed block, else estimate them as the
# block's own stages do
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the timing model; port delays, loads and derates are set aside by the tool
set lib_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# Drop the supply ports, which the model writes as signal inputs. The LEF
# carries them as supply pins, and the level above connects them in the grid.
set channel [open $lib_file]
set text [read $channel]
close $channel
set supplies [regsub -all {\n\s*pin\("(VDD|VSS)"\) \{[^{}]*\}} $text {} text]
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
utl::info FLW 130 "Wrote $lib_file without its $supplies supply pins."

# Write the abstract from the slow session, with every used layer blocked whole
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  # The writer blocks each layer over its shapes' extent, which ends 1 um
  # inside the outline, at the block's core edge. The level above routes in
  # that margin to reach M7 over the block, and its M6 jogs there had
  # overlapped the ends of the block's M6 supply straps (M6.AUX.3, "M6 may
  # not bend", at both outer edges of the tile array). Each strap's row is
  # therefore blocked on M6 across the margin at both ends, with a spacing of
  # 0.08 um above and below, and the margin between the straps stays open.
  # The blocks are the level above's own routing obstructions (the list
  # below, which its floorplan places over each block), not part of the
  # abstract: the abstract stays as the writer gives it, which is the
  # block's own, and sign-off compares it with its own abstract of the
  # routed block.
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set die_x0 [expr {[$die xMin] / $dbu}]
  set die_x1 [expr {[$die xMax] / $dbu}]
  set channel [open $views_dir/$design.lef]
  set text [read $channel]
  close $channel
  set ends {}
  foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> body]} {
      utl::error FLW 133 "The abstract $views_dir/$design.lef has no supply pin $supply."
    }
    set layer ""
    foreach line [split $body \n] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
      }
      if {$layer eq "M6" && [regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
        lappend ends [format "     RECT  %.3f %.3f %.3f %.3f ;" $die_x0 [expr {$y0 - 0.08}] $x0 [expr {$y1 + 0.08}]]
        lappend ends [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 [expr {$y0 - 0.08}] $die_x1 [expr {$y1 + 0.08}]]
      }
    }
  }
  if {![llength $ends]} {
    utl::error FLW 133 "The abstract $views_dir/$design.lef has no M6 supply straps."
  }
  if {![regsub {\n    LAYER M6 ;\n} $text "\n    LAYER M6 ;\n[join $ends \n]\n" text]} {
    utl::error FLW 133 "The abstract $views_dir/$design.lef has no M6 obstruction to add the strap-end blocks to."
  }
  utl::info FLW 131 "Wrote $views_dir/$design.lef as written, and [llength $ends] M6 blocks at the strap ends in its margin for the level above."

  # A copy for the level above's own flow, with the M6 obstructions and the
  # strap-end blocks listed apart, in um from the block's origin, so that the
  # level above can make them routing obstructions of its own. The global router halves the capacity
  # of a layer with a wide via (M7 on this kit) over each gcell where a
  # macro, not the design, obstructs the layer below, and over the block no
  # via can land on M6, so the halving would only take M7's tracks.
  set route_lines {}
  set m6_rects {}
  set in_obs 0
  set in_m6 0
  foreach line [split $text \n] {
    if {[regexp {^  OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^  END\s*$} $line]} {
      set in_obs 0
      set in_m6 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set in_m6 [expr {$layer eq "M6"}]
      if {$in_m6} {
        continue
      }
    }
    if {$in_m6} {
      if {![regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
        utl::error FLW 134 "Line of the M6 obstruction in $views_dir/$design.lef not read: $line"
      }
      lappend m6_rects "$x0 $y0 $x1 $y1"
      continue
    }
    lappend route_lines $line
  }
  if {![llength $m6_rects]} {
    utl::error FLW 134 "The abstract $views_dir/$design.lef has no M6 obstruction to list."
  }
  set channel [open $views_dir/${design}_route.lef w]
  puts -nonewline $channel [join $route_lines \n]
  close $channel
  set channel [open $views_dir/${design}_m6_obs.txt w]
  puts $channel "# M6 obstructions of $design in um from its origin (written by flow/lib/views.tcl)"
  puts $channel [join $m6_rects \n]
  close $channel
  utl::info FLW 135 "Wrote $views_dir/${design}_route.lef without its [llength $m6_rects] M6 obstructions, listed in $views_dir/${design}_m6_obs.txt."
}

# Write the block's cell area for the utilization of the level above. Until
# the block is routed this is the area its core was sized for, when that is
# larger, since the clock tree and later repairs still add cells.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set planned_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu) * $::env(FLOORPLAN_UTILIZATION)}]
if {![regexp {^[567]_} $::env(VIEW_STAGE)]} {
  set cell_area [expr {max($cell_area, $planned_area)}]
}
set channel [open $views_dir/${design}_cells.txt w]
puts $channel [format "%.3f" $cell_area]
close $channel
utl::info FLW 132 [format "Cell area %.1f um2 for %s (core sized for %.1f um2)." $cell_area $::env(VIEW_STAGE) $planned_area]
