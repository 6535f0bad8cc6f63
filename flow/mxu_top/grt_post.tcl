# mxu_top global routing finish

# Take the wider hold margin of grt_routed.tcl off again; reading the SDC
# again leaves a pin's uncertainty in place (run P's end-of-stage report
# read -13.2 ps at FF with it and +10.2 ps without)
unset_clock_uncertainty -hold [get_pins $::env(GRT_EXTRA_HOLD_PINS)]
# and the wider setup margin on the clock pins behind input ports
unset_clock_uncertainty -setup $::grt_port_cone_pins

# Repair slew and load once more with the wider margin (grt_routed.tcl), on
# the nets that the hold buffers and the setup repair changed
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PERCENT) -cap_margin $::env(GRT_CAP_MARGIN_PERCENT)
legalize {*}$::clock_balance_displacement
global_route -end_incremental -congestion_report_file $::reports/5_1_congestion_post.rpt {*}$::congestion
estimate_parasitics -global_routing
report_stage 5_1_grt_slew

# Restore the signal layers of the top for detailed routing
set_layers

# Report the paths from the two ready inputs, whose logic reaches a FIFO's
# registers and the drain's output clock gate, on the budgets read after the
# routes' estimate: the SS setup and FF hold of each endpoint
set channel [open $::reports/5_1_grt_ports.rpt w]
puts $channel [format "Endpoints behind input ports: %d" [llength $::grt_port_cone_pins]]
close $channel
report_checks -path_delay max -corner ss -through [get_ports {cmd_sts_ready dr_ready}] \
  -group_path_count 100 -endpoint_path_count 1 -format end >> $::reports/5_1_grt_ports.rpt
report_checks -path_delay min -corner ff -through [get_ports {cmd_sts_ready dr_ready}] \
  -group_path_count 100 -endpoint_path_count 1 -format end >> $::reports/5_1_grt_ports.rpt

