# Workload power of the top

set check "power check"
set corner $::env(CHECK_CORNER)
set start [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc fail_now {detail} {
  puts "$::check: FAIL: $detail"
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

# Link the top over the tile's netlist, and read the parasitics of both
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
if {![link_design mxu_top]} {
  fail_now "mxu_top does not link"
}
set tile_names [lsort [lmap tile [get_cells -filter "ref_name == mxu_tile" *] {get_full_name $tile}]]
if {[llength $tile_names] == 0} {
  fail_now "the top netlist places no mxu_tile"
}
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tile_names {
  read_spef -path $tile $::env(CHECK_TILE_SPEF)
}
set propagated [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "$check: linked mxu_top with [llength $tile_names] tiles at the $corner corner, parasitics read ([elapsed])"

# Name each netlist object by its RTL signal. A register keeps the RTL
# name with the mapped cell's suffix, and its scan flop drives QN only,
# which is the inverted register.
proc rtl_name {object} {
  set name [string map {\\ {}} [get_full_name $object]]
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  return [string map {/ .} $name]
}

set targets {}
set counts [dict create flops 0 gates 0 macro_pins 0 ports 0]
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if {[regexp {^(DFF|SDF)} $reference]} {
    dict incr counts flops
    set register [rtl_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set invert [expr {[get_property $pin lib_pin_name] eq "QN"}]
      lappend targets [list flops $pin $register $invert]
    }
  } elseif {[string match ICG* $reference]} {
    dict incr counts gates
    lappend targets [list gates [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] "[rtl_name $cell].GCLK" 0]
  } elseif {[string match fakeram* $reference]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      dict incr counts macro_pins
      lappend targets [list macro_pins $pin "[rtl_name $cell].[get_property $pin lib_pin_name]" 0]
    }
  }
}
foreach port [all_inputs -no_clocks] {
  dict incr counts ports
  lappend targets [list ports $port [get_full_name $port] 0]
}
puts [format "%s: %d flops, %d clock gates, %d SRAM output pins and %d inputs to annotate (%s)" $check \
  [dict get $counts flops] [dict get $counts gates] [dict get $counts macro_pins] [dict get $counts ports] [elapsed]]

# Read one workload's activity table, set every named object's activity
# and leave the rest of the netlist to propagation
proc annotate {workload path from_ns to_ns} {
  global check targets
  set window_ps [expr {1000.0 * ($to_ns - $from_ns)}]
  set activity [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign $line name high toggles
    dict set activity $name [list $high $toggles]
  }
  close $channel
  set matched [dict create flops 0 gates 0 macro_pins 0 ports 0]
  set missed {}
  foreach target $targets {
    lassign $target kind object name invert
    if {![dict exists $activity $name]} {
      if {$kind eq "flops"} {
        lappend missed $name
      }
      continue
    }
    lassign [dict get $activity $name] high toggles
    set density [expr {$toggles / $window_ps}]
    set duty [expr {min(1.0, $high / $window_ps)}]
    if {$invert} {
      set duty [expr {1.0 - $duty}]
    }
    if {$kind eq "ports"} {
      set_power_activity -input_ports $object -density $density -duty $duty
    } else {
      set_power_activity -pins $object -density $density -duty $duty
    }
    dict incr matched $kind
  }
  puts [format "%s: %s: %d signal bits from %s over %.0f ns (%.0f to %.0f ns, %s)" $check $workload \
    [dict size $activity] $path [expr {$window_ps / 1000.0}] $from_ns $to_ns [elapsed]]
  return [list $matched $missed]
}

# Take the standard-cell power, which leaves out the SRAMs, from the report
proc design_power {} {
  global check
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  set groups [dict create]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set number {([-+0-9.eE]+)}
    if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $report -> internal switching leakage total]} {
      fail_now "report_power has no $group line"
    }
    dict set groups $group [list $internal $switching $leakage $total]
  }
  return [list $groups $report]
}

# Annotate the workload and report its power
set workload $::env(CHECK_WORKLOAD)
set path $::env(CHECK_ACTIVITY)
if {![file exists $path]} {
  fail_now "$workload: missing the activity table $path"
}
lassign [annotate $workload $path $::env(CHECK_FROM_NS) $::env(CHECK_TO_NS)] matched missed
dict for {kind count} $matched {
  puts [format "%s: %s: %s annotated %d of %d" $check $workload $kind $count [dict get $counts $kind]]
}
if {[llength $missed] > 0} {
  puts "$check: $workload: flops without an RTL signal, left to propagation: [llength $missed] ([join [lrange $missed 0 4] {, }])"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts "$check: $workload: pins with a set activity: [join [lmap line [split [string trim $annotation] \n] {string trim $line}] {, }]"

# Count the pins whose activity is set against all pins
set pins_set 0
set pins_unset -1
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      set pins_unset $count
    } else {
      incr pins_set $count
    }
  }
}
if {$pins_unset < 0 || $pins_set == 0} {
  fail_now "$workload: report_activity_annotation gives no counts of set and unannotated pins"
}
set pins_total [expr {$pins_set + $pins_unset}]
set flops_set [dict get $matched flops]
set flops_total [dict get $counts flops]
if {$flops_total == 0} {
  fail_now "$workload: the netlist has no flops"
}
puts [format "%s: %s: activity set on %d of %d pins (%.1f%%) and on %d of %d flops (%.1f%%)" $check $workload \
  $pins_set $pins_total [expr {100.0 * $pins_set / $pins_total}] \
  $flops_set $flops_total [expr {100.0 * $flops_set / $flops_total}]]

lassign [design_power] groups report
puts $report
set figures [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
  dict set figures [string tolower $group]_mw [expr {1e3 * [lindex [dict get $groups $group] 3]}]
}
dict set figures cells_mw [expr {[dict get $figures total_mw] - [dict get $figures macro_mw]}]
dict set figures pins_set $pins_set
dict set figures pins_total $pins_total
dict set figures pins_set_pct [expr {100.0 * $pins_set / $pins_total}]
dict set figures flops_set $flops_set
dict set figures flops_total $flops_total
dict set figures flops_set_pct [expr {100.0 * $flops_set / $flops_total}]
foreach tile $tile_names {
  sta::redirect_string_begin
  report_power -instances [get_cells $tile] -digits 6
  set tile_report [sta::redirect_string_end]
  set number {([-+0-9.eE]+)}
  if {![regexp -line "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+$tile\\s*$" $tile_report -> internal switching leakage total]} {
    fail_now "report_power gives no line for $tile"
  }
  dict set figures ${tile}_mw [expr {1e3 * $total}]
}
puts [format "%s: %s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW, an estimate on typical-only views (%s)" \
  $check $workload [dict get $figures cells_mw] [dict get $figures sequential_mw] [dict get $figures combinational_mw] \
  [dict get $figures clock_mw] [dict get $figures macro_mw] [elapsed]]
puts "$check: $workload: tiles [join [lmap tile $tile_names {format {%s %.3f mW} $tile [dict get $figures ${tile}_mw]}] {, }]"

if {[info exists ::env(CHECK_FIGURES_OUT)]} {
  set channel [open $::env(CHECK_FIGURES_OUT) w]
  puts $channel "workload $workload"
  dict for {name value} $figures {
    puts $channel [format "%s %.6f" $name $value]
  }
  close $channel
}
