# Routed ECO stage

source $::env(FLOW_DIR)/lib/setup.tcl
open_stage 6_final
foreach corner {ss ff} {
  read_spef -corner $corner $::block_build/6_final.spef
}
report_stage 7_eco_before
source_hook eco_pre

# The combinational standard cells of a path's data path. The path's pins
# run from its endpoint back through the data path to the launch point (a
# flop's, latch's or clock gate's output, a macro's output or an input
# port) and on through the launch clock's tree, whose buffers must keep
# their flavor, so the walk stops at the launch point.
proc data_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      continue
    }
    set ref [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $ref] || ![regexp {_ASAP7_75t_} $ref]} {
      if {[get_property $pin direction] eq "output"} {
        break
      }
      continue
    }
    # The timer's name of a cell whose database name holds escaped brackets
    # is not that name, so the database cell is taken from the timer's
    set name [get_full_name $inst]
    dict set ::eco_db_insts $name [sta::sta_to_db_inst $inst]
    lappend cells $name
  }
  return $cells
}
set ::eco_db_insts [dict create]

# Faster flavor of a cell with the same footprint, or nothing
proc faster_master {master} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base tag]} {
    return ""
  }
  set index [lsearch -exact $order $tag]
  foreach next [lrange $order [expr {$index + 1}] end] {
    if {[dict exists $::vt_tag_allowed $next] && [[ord::get_db] findMaster ${base}${next}] ne "NULL"} {
      return ${base}${next}
    }
  }
  return ""
}
set ::vt_tag_allowed [dict create]
foreach vt $::flow_vts {
  dict set ::vt_tag_allowed [dict get $::vt_tag $vt] 1
}

# Swap the cells on each setup path under the margin at the slow corner to
# a faster Vt flavor. A swap keeps the footprint and the pins, so the routed
# wires stay as they are and only the GDS is written again. Flops keep their
# flavor, because a faster clock-to-output broke the scan shift hold, and
# so do the clock trees, since only data path cells are taken. Hold is
# checked at both corners after each round: a swap on a hold path under zero
# is given back, and a round that still breaks hold is undone.
set margin $::env(ECO_SETUP_MARGIN_PS)
set hold_floor [expr {min([sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]
set swapped 0
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count $::env(ECO_PATHS) \
    -endpoint_path_count 1 -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  set changes {}
  foreach end $ends {
    foreach name [data_cells $end] {
      if {[dict exists $changes $name]} {
        continue
      }
      set db_inst [dict get $::eco_db_insts $name]
      if {$db_inst eq "NULL" || $db_inst eq ""} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      set faster [faster_master $master]
      if {$faster ne ""} {
        dict set changes $name [list $master $faster]
      }
    }
  }
  if {[dict size $changes] == 0} {
    utl::warn FLW 231 "Round $round: the failing paths have no cell left to swap."
    break
  }
  dict for {name masters} $changes {
    replace_cell $name [lindex $masters 1]
  }

  # Give back the swaps that lie on hold paths under zero
  set floor [expr {min(0.0, $hold_floor)}]
  set restored 0
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $floor] {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $changes $name]} {
          replace_cell $name [lindex [dict get $changes $name] 0]
          dict unset changes $name
          incr restored
        }
      }
    }
  }
  set hold [expr {min([sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]
  if {$hold < $floor} {
    dict for {name masters} $changes {
      replace_cell $name [lindex $masters 0]
    }
    utl::warn FLW 232 [format "Round %d undone: its %d swaps took hold to %.1f ps." $round [dict size $changes] $hold]
    break
  }
  if {[dict size $changes] == 0} {
    utl::warn FLW 235 "Round $round: every swap lay on a hold path under zero."
    break
  }
  incr swapped [dict size $changes]
  utl::info FLW 233 [format "Round %d: %d paths under %.0f ps, %d cells swapped (%d given back for hold), SS setup WNS %.1f ps, hold WNS %.1f ps (SS and FF)." \
    $round [llength $ends] $::env(ECO_SETUP_MARGIN_PS) [dict size $changes] $restored \
    [sta::worst_slack -corner ss -max] $hold]
}
utl::info FLW 234 "Swapped $swapped cells to a faster Vt flavor."

# Slower flavor of a cell with the same footprint, or nothing
proc slower_master {master} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base tag]} {
    return ""
  }
  set index [lsearch -exact $order $tag]
  for {set next [expr {$index - 1}]} {$next >= 0} {incr next -1} {
    set flavor [lindex $order $next]
    if {[dict exists $::vt_tag_allowed $flavor] && [[ord::get_db] findMaster ${base}${flavor}] ne "NULL"} {
      return ${base}${flavor}
    }
  }
  return ""
}

# Hold misses that detailed routing left: swap the combinational cells on
# each hold path under zero, at either corner, to a slower Vt flavor. A
# swap that puts a setup path at the slow corner under the setup floor
# (zero, or the worst slack before the hold rounds if that is lower) is
# given back, and a round that makes the worst hold slack worse (by more
# than 0.05 ps) or does not lower the total of hold misses at both corners
# is undone. Flops, clock gates, latches and the clock trees keep their
# flavor, as in the setup rounds, and so do the cells that the level's
# eco_pre hook lists in ::eco_hold_kept_cells (a dict keyed by instance
# name), such as the gates that several paths from a tight input port share.
if {![info exists ::eco_hold_kept_cells]} {
  set ::eco_hold_kept_cells [dict create]
}
set setup_floor [expr {min(0.0, [sta::worst_slack -corner ss -max])}]
set slowed 0
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set hold_before [expr {min([sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]
  if {$hold_before >= 0} {
    break
  }
  set tns_before [expr {[sta::total_negative_slack -corner ss -min] + [sta::total_negative_slack -corner ff -min]}]
  set changes {}
  foreach corner {ff ss} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count $::env(ECO_HOLD_PATHS) \
                   -endpoint_path_count 1 -slack_max 0] {
      foreach name [data_cells $end] {
        if {[dict exists $changes $name] || [dict exists $::eco_hold_kept_cells $name]} {
          continue
        }
        set db_inst [dict get $::eco_db_insts $name]
        if {$db_inst eq "NULL" || $db_inst eq ""} {
          continue
        }
        set master [[$db_inst getMaster] getName]
        set slower [slower_master $master]
        if {$slower ne ""} {
          dict set changes $name [list $master $slower]
        }
      }
    }
  }
  if {[dict size $changes] == 0} {
    utl::warn FLW 262 "Hold round $round: the failing paths have no cell left to slow."
    break
  }
  dict for {name masters} $changes {
    replace_cell $name [lindex $masters 1]
  }
  # Give back the swaps on setup paths under the floor
  set restored 0
  foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $setup_floor] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $changes $name]} {
        replace_cell $name [lindex [dict get $changes $name] 0]
        dict unset changes $name
        incr restored
      }
    }
  }
  set hold_after [expr {min([sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]
  set tns_after [expr {[sta::total_negative_slack -corner ss -min] + [sta::total_negative_slack -corner ff -min]}]
  if {[dict size $changes] == 0 || [sta::worst_slack -corner ss -max] < $setup_floor
      || $hold_after < $hold_before - 0.05 || $tns_after <= $tns_before} {
    dict for {name masters} $changes {
      replace_cell $name [lindex $masters 0]
    }
    utl::warn FLW 263 [format "Hold round %d undone: its %d swaps left hold at %.1f ps, TNS %.1f ps (from %.1f ps, TNS %.1f ps) and setup at %.1f ps." \
      $round [dict size $changes] $hold_after $tns_after $hold_before $tns_before [sta::worst_slack -corner ss -max]]
    break
  }
  incr slowed [dict size $changes]
  utl::info FLW 264 [format "Hold round %d: %d cells slowed (%d given back for setup), hold WNS %.1f ps, TNS %.1f ps (SS and FF), SS setup WNS %.1f ps." \
    $round [dict size $changes] $restored $hold_after $tns_after [sta::worst_slack -corner ss -max]]
}
utl::info FLW 265 "Swapped $slowed cells to a slower Vt flavor for hold."

# Write the layout with the new masters and extract it again
check_placement -verbose
save_stage 7_eco
write_def $::block_build/7_eco.def
write_verilog $::block_build/7_eco.v
write_verilog -include_pwr_gnd $::block_build/7_eco_pg.v
write_sdc -no_timestamp $::block_build/7_eco.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::block_build/7_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::block_build/7_eco.spef
}
report_stage 7_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/7_eco_electrical.rpt
