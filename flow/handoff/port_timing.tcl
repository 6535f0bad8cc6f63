# Port timing of mxu_top, from its model or flat

set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set label "port timing $side $corner"

set ::env(FLOW_VTS) "LVT RVT SLVT"
source $::env(FLOW_DIR)/lib/asap7.tcl

# Place the model in a netlist of its own, or link the top over every
# tile's netlist with the parasitics of both levels
if {$side eq "model"} {
  read_liberty $views/mxu_top_$corner.lib
  read_verilog $::env(HANDOFF_INSTANCE)
  link_design mxu_top_instance
} else {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
    read_liberty $::platform_dir/lib/NLDM/$sram.lib
  }
  read_verilog $views/mxu_tile.v
  read_verilog $views/mxu_top.v
  link_design mxu_top
  read_spef $views/mxu_top.spef
  set tiles [lmap cell [get_cells -filter "ref_name == mxu_tile" *] {get_full_name $cell}]
  foreach tile $tiles {
    read_spef -path $tile $views/mxu_tile.spef
  }
  puts "$label: read the parasitics of the top and of [llength $tiles] tiles"
}

# Load every output as the macro's own constraints do
read_sdc $::env(HANDOFF_SDC)
set_load 10 [all_outputs]
puts "$label: read $::env(HANDOFF_SDC)"

# Report the fault output's paths into the log, as an example of an output
report_checks -to [get_ports fault] -path_delay min_max -fields {slew cap} -digits 1

# Write the worst setup and hold slack of every port that carries data, in ps
set channel [open $::env(HANDOFF_OUT) w]
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk ring_clk scan_en}} {
    continue
  }
  set slacks {}
  foreach side_name {slack_max slack_min} {
    set slack [get_property $port $side_name]
    lappend slacks [expr {abs($slack) > 1e6 ? "-" : [format %.1f $slack]}]
  }
  puts $channel "$name [get_property $port direction] [join $slacks]"
  incr ports
}
close $channel
puts "$label: wrote the slacks of $ports ports to $::env(HANDOFF_OUT)"
