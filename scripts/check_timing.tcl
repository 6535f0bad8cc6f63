# Flat timing of the top

set check "timing check"
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set session "$mode $corner"

proc fail_now {detail} {
  puts "$::check: $::session: FAIL: $detail"
  exit 1
}

foreach name {CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF CHECK_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail_now "$name must name an existing file"
  }
}

# Read the kit's cells of the corner and the SRAMs' typical views
set ::env(FLOW_VTS) "LVT RVT SLVT"
source [file dirname [info script]]/../flow/lib/asap7.tcl
set libraries [liberty_files $corner]
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
  lappend libraries $::platform_dir/lib/NLDM/$sram.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail_now "missing the Liberty file $library"
  }
  read_liberty $library
}
puts "$check: $session: read [llength $libraries] Liberty files"

# Link the top over the tile's own netlist, so that every tile register is timed
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
if {![link_design mxu_top]} {
  fail_now "mxu_top does not link"
}
set tiles [get_cells -filter "ref_name == mxu_tile" *]
if {[llength $tiles] == 0} {
  fail_now "the top netlist places no mxu_tile"
}
set tile_names [lsort [lmap tile $tiles {get_full_name $tile}]]
puts "$check: $session: linked mxu_top with [llength $tile_names] tiles ([join $tile_names {, }])"

# Read the top's parasitics, then each tile's under its instance
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tile_names {
  read_spef -path $tile $::env(CHECK_TILE_SPEF)
}
puts "$check: $session: read $::env(CHECK_TOP_SPEF) and $::env(CHECK_TILE_SPEF) for each tile"

# Read the mode's SDC. Once the tree is built, the SDC measures its port
# budgets from the propagated clock.
set propagated [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "$check: $session: read $::env(CHECK_SDC) with [expr {$propagated ? {propagated} : {ideal}}] clocks"

# Count the loaded nets that the parasitics leave out. A net from a tie
# cell carries a constant and no timing, so it is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail_now "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated_pins {}
set tie_nets 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {![regexp {^\S+/\S+$} $name] || [llength [set pin [get_pins -quiet $name]]] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] > 0 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr tie_nets
    continue
  }
  lappend unannotated_pins $name
}
set unannotated [llength $unannotated_pins]
puts "$check: $session: $unannotated pins of loaded nets without parasitics[expr {$unannotated ? " ([join [lrange $unannotated_pins 0 4] {, }])" : {}}], $tie_nets more on tie cell nets"

# Report setup and hold in ps, with the worst path of each
set figures [dict create]
foreach {side name} {max setup min hold} {
  dict set figures ${name}_wns [expr {1e12 * [sta::worst_slack_cmd $side]}]
  dict set figures ${name}_tns [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  dict set figures ${name}_violators [sta::endpoint_violation_count $side]
  puts [format "%s: %s: %s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check $session $name \
    [dict get $figures ${name}_wns] [dict get $figures ${name}_tns] [dict get $figures ${name}_violators]]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Report the clock slew at every register clock pin, flops, latches and SRAMs alike
set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
  fail_now "no register clock pins"
}
set worst_slew 0.0
set worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
dict set figures clock_slew $worst_slew
puts [format "%s: %s: clock slew at most %.1f ps over %d register clock pins (%s)" $check $session \
  $worst_slew [llength $clock_pins] $worst_pin]

# Write the figures for the summary
if {[info exists ::env(CHECK_FIGURES_OUT)]} {
  set channel [open $::env(CHECK_FIGURES_OUT) w]
  puts $channel "mode $mode"
  puts $channel "corner $corner"
  puts $channel "unannotated $unannotated"
  dict for {name value} $figures {
    puts $channel [format "%s %.3f" $name $value]
  }
  close $channel
}

# Judge slack at the slow and fast corners, and the clock slew at the
# typical corner, where the sign-off limit of ASAP7 stands
set slew_limit [expr {[info exists ::env(CHECK_CLOCK_SLEW_PS)] ? $::env(CHECK_CLOCK_SLEW_PS) : 60.0}]
set problems {}
if {$corner eq "tt"} {
  if {$worst_slew > $slew_limit} {
    lappend problems [format "clock slew %.1f ps above %.0f ps" $worst_slew $slew_limit]
  }
  set judged [format "clock slew %.1f ps (at most %.0f ps)" $worst_slew $slew_limit]
} else {
  foreach name {setup hold} {
    if {[dict get $figures ${name}_wns] < 0.0} {
      lappend problems [format "%s WNS %.1f ps" $name [dict get $figures ${name}_wns]]
    }
  }
  set judged [format "setup WNS %.1f ps, hold WNS %.1f ps" [dict get $figures setup_wns] [dict get $figures hold_wns]]
}
if {$unannotated > 0} {
  lappend problems "$unannotated pins of loaded nets without parasitics"
}
if {[llength $problems] > 0} {
  puts "$check: $session: FAIL: [join $problems {, }]"
  exit 1
}
puts "$check: $session: PASS: $judged"
