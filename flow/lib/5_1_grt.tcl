# Global routing stage

source $::env(FLOW_DIR)/lib/setup.tcl
open_stage 4_cts

# Reserve routing resources by layer
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
source_hook grt_pre

# Route, and stop on any overflow that is left unless the level allows it
set congestion {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
# Resistance-aware layer assignment moves the timing-critical nets to the
# upper layers, whose resistance is a third to a half of M2's and M3's.
if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
  lappend congestion -resistance_aware
}
pin_access
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $::reports/5_1_congestion.rpt -verbose \
  {*}$congestion
estimate_parasitics -global_routing
source_hook grt_routed
report_stage 5_1_grt_before_repair

# Repair slew and timing on the routed wires, unless a first pass with
# overflow left skips it, since its detours give no timing worth repairing
if {![info exists ::env(GRT_SKIP_REPAIR)] || !$::env(GRT_SKIP_REPAIR)} {
  set displacement {}
  if {[info exists ::env(PLACE_MAX_DISPLACEMENT)]} {
    set displacement [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
  }
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  legalize {*}$displacement
  global_route -end_incremental -congestion_report_file $::reports/5_1_congestion_design.rpt {*}$congestion
  estimate_parasitics -global_routing
  set tns_percent 100
  if {[info exists ::env(GRT_REPAIR_TNS_PERCENT)]} {
    set tns_percent $::env(GRT_REPAIR_TNS_PERCENT)
  }
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns $tns_percent \
    -max_utilization $::env(PLACE_MAX_UTILIZATION)
  # A level may repair hold on the routed estimate read back from a SPEF, so
  # that each hold buffer's nets are estimated by placement instead of being
  # routed again one edit at a time. On the revised top, hold repair on the
  # routes themselves reported no progress in 30 minutes.
  set hold_on_spef [expr {[info exists ::env(GRT_HOLD_ON_SPEF)] && $::env(GRT_HOLD_ON_SPEF)}]
  if {$hold_on_spef} {
    # The estimate writes one file a corner, named with the corner
    set spef $::block_build/5_1_grt_hold
    estimate_parasitics -global_routing -spef_file $spef.spef
    # The incremental router follows the hold repair's edits from here, so
    # that it knows each new buffer's nets and routes only the nets that
    # changed. Begun after the repair, it stopped legalization with signal 11
    # (GlobalRouter::addDirtyNet on a net it had not seen), and the whole
    # route that replaced it took run F's top from +6.3 to -82.4 ps setup.
    global_route -start_incremental
    estimate_parasitics -placement
    foreach corner {ss ff} {
      read_spef -corner $corner ${spef}_$corner.spef
    }
    utl::info FLW 247 [format "Hold repair on the routed estimate read from %s_ss.spef and %s_ff.spef: SS setup WNS %.1f ps, FF hold WNS %.1f ps." \
      $spef $spef [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]
  }
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) \
    -max_utilization $::env(PLACE_MAX_UTILIZATION) -max_buffer_percent 40
  if {!$hold_on_spef} {
    global_route -start_incremental
  }
  legalize {*}$displacement
  global_route -end_incremental -congestion_report_file $::reports/5_1_congestion_timing.rpt {*}$congestion
  estimate_parasitics -global_routing
  # Setup once more on the routes, since the hold buffers' nets and the
  # legalization moves were routed only now. Buffer removal stays off, so
  # that the hold buffers stay.
  if {[info exists ::env(GRT_SETUP_AFTER_HOLD)] && $::env(GRT_SETUP_AFTER_HOLD)} {
    report_stage 5_1_grt_after_hold
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns $tns_percent \
      -max_utilization $::env(PLACE_MAX_UTILIZATION) -skip_buffer_removal
    global_route -start_incremental
    legalize {*}$displacement
    global_route -end_incremental -congestion_report_file $::reports/5_1_congestion_final.rpt {*}$congestion
    estimate_parasitics -global_routing
  }
}

source_hook grt_post
check_placement -verbose
global_connect
save_stage 5_1_grt
report_stage 5_1_grt
