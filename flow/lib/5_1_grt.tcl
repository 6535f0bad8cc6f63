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
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) \
    -max_utilization $::env(PLACE_MAX_UTILIZATION) -max_buffer_percent 40
  global_route -start_incremental
  legalize {*}$displacement
  global_route -end_incremental -congestion_report_file $::reports/5_1_congestion_timing.rpt {*}$congestion
  estimate_parasitics -global_routing
}

source_hook grt_post
check_placement -verbose
global_connect
save_stage 5_1_grt
report_stage 5_1_grt
