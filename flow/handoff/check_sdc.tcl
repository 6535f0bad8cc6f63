# Hand-off boundary constraints check

source $::env(FLOW_DIR)/handoff/check_common.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set check "handoff check: sdc $mode $corner"
set views $::env(HANDOFF_DIR)

# Ports that the constraints leave untimed, with the reason. The clocks
# and the held scan enable carry no data.
set carry_no_data {core_clk ring_clk scan_en}
set untimed {
  core_rst_n "asynchronous"
  ring_rst_n "asynchronous"
  cmd_sts_data[13] "reserved status bit, constant 0"
  cmd_sts_data[14] "reserved status bit, constant 0"
  cmd_sts_data[15] "reserved status bit, constant 0"
}

# Read the macro as the abstract check does, then its constraints
read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/mxu_top.lef
define_corners $corner
read_liberty -corner $corner $views/mxu_top_$corner.lib
read_verilog $::env(HANDOFF_INSTANCE)
link_design mxu_top_instance
read_view mxu_top_${mode}_$corner.sdc {read_sdc $views/mxu_top_${mode}_$corner.sdc}

# Check that every other port has a setup and a hold check
set problems {}
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $carry_no_data} {
    continue
  }
  set timed [expr {abs([get_property $port slack_max]) < 1e6 && abs([get_property $port slack_min]) < 1e6}]
  if {[dict exists $untimed $name]} {
    if {$timed} {
      lappend problems "$name is timed"
    }
  } elseif {!$timed} {
    lappend problems "$name is untimed"
  } else {
    incr ports
  }
}
judge [expr {$ports > 0 && ![llength $problems]}] ports \
  "$ports ports timed, [llength $carry_no_data] carry no data, [dict size $untimed] untimed ([join [dict keys $untimed] {, }])[examples $problems]"

# Report the model's slack against the port budgets, for information
puts [format "%s: note: worst slack of the model against the port budgets %.1f ps setup, %.1f ps hold" $check \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

finish
