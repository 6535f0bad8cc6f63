# Routed ECO stage

source $::env(FLOW_DIR)/lib/setup.tcl
open_stage 6_final
foreach corner {ss ff} {
  read_spef -corner $corner $::block_build/6_final.spef
}
report_stage 7_eco_before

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
# flavor, because a faster clock-to-output broke the scan shift hold. Hold is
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
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $changes $name]} {
        continue
      }
      set db_inst [[ord::get_db_block] findInst $name]
      if {$db_inst eq "NULL"} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
        continue
      }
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
