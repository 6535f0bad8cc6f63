# mxu_top clock balance on the global routes

# Balance the groups, tiles and port registers again on the routed wires.
# Balanced on the placement's estimate, the groups spread by 95 to 305 ps on
# the global routes, because the trunk's routed nets came out 1.4 to 2.3
# times the length of their Steiner trees.
set ::clock_balance_routed 1
set ::clock_balance_rounds $::env(GRT_CLOCK_ROUNDS)
set ::clock_balance_displacement {}
if {[info exists ::env(PLACE_MAX_DISPLACEMENT)]} {
  set ::clock_balance_displacement [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
}
global_route -start_incremental
source $::env(FLOW_DIR)/mxu_top/cts_post.tcl
legalize {*}$::clock_balance_displacement
global_route -end_incremental -congestion_report_file $::reports/5_1_congestion_clock.rpt {*}$::congestion

# Read the port budgets again from the balanced arrivals on the routes'
# estimate. The SDC measures them from the register nearest the mean clock
# arrival on the parasitics present when it is read, as sign-off does on
# its own, so it is read after the estimate. The placement estimate ahead
# of the routed one empties the estimator's list of nets that the balance
# edited, on which repair would otherwise stop (EST-0104).
estimate_parasitics -placement
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# A wider setup margin for this stage's repair on the registers and clock
# gates that an input port reaches through logic (port_cone_registers), the
# SDC's 30 ps plus this, in ps. After a port's external delay they have
# about 230 ps at SS, and a ready input's way through a FIFO's advance term
# takes most of it, so the margin covers what detailed routing adds to
# these paths beyond global routing's estimate. grt_post.tcl takes it off
# again.
set ::grt_port_cone_pins [lmap iterm [port_cone_registers 1] {sta_pin $iterm}]
if {![llength $::grt_port_cone_pins]} {
  utl::error FLW 292 "No register or clock gate is reached from an input port."
}
set_clock_uncertainty -setup [expr {$::env(GRT_PORT_SETUP_BASE_PS) + $::env(GRT_PORT_SETUP_MARGIN_PS)}] $::grt_port_cone_pins
utl::info FLW 293 [format "Setup uncertainty %d ps on %d clock pins behind input ports for this stage's repair." \
  [expr {$::env(GRT_PORT_SETUP_BASE_PS) + $::env(GRT_PORT_SETUP_MARGIN_PS)}] [llength $::grt_port_cone_pins]]

# A wider hold margin for this stage's hold repair on the registers whose
# hold the routed layout took furthest from global routing's estimate: the
# drain's column stages, which take the lower tiles' drain words. Run N's
# worst hold paths (-36.6 ps at SS after the routed ECO, 347 endpoints) run
# from the fourth lower tile into column 3's stage; the worst read +26.5 ps
# at FF here and -25.2 ps after the routed ECO, and such paths have about
# 1 ns of setup slack. The
# margin adds to the SDC's hold uncertainty on those clock pins only, and
# grt_post.tcl takes it off again.
set extra_hold_pins [get_pins -quiet $::env(GRT_EXTRA_HOLD_PINS)]
if {![llength $extra_hold_pins]} {
  utl::error FLW 290 "GRT_EXTRA_HOLD_PINS ($::env(GRT_EXTRA_HOLD_PINS)) matches no pin."
}
set_clock_uncertainty -hold [expr {$::env(GRT_EXTRA_HOLD_BASE_PS) + $::env(GRT_EXTRA_HOLD_MARGIN_PS)}] $extra_hold_pins
utl::info FLW 291 [format "Hold uncertainty %d ps on %d clock pins (%s) for this stage's repair." \
  [expr {$::env(GRT_EXTRA_HOLD_BASE_PS) + $::env(GRT_EXTRA_HOLD_MARGIN_PS)}] [llength $extra_hold_pins] $::env(GRT_EXTRA_HOLD_PINS)]

# Repair slew and load with a wider margin than the stage's own repair (10%).
# Extracted after detailed routing, run M's nets of more than 10 fF carried
# 19% (data, median 24%) and 29% (clock) more wire capacitance than global
# routing's estimate of them, and 155 pins ended over the slew limit at SS
# (worst 409 ps against 320 ps) after repair at this stage had cleared them.
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PERCENT) -cap_margin $::env(GRT_CAP_MARGIN_PERCENT)
legalize {*}$::clock_balance_displacement
global_route -end_incremental -congestion_report_file $::reports/5_1_congestion_slew.rpt {*}$::congestion
estimate_parasitics -global_routing
