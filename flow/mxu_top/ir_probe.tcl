# mxu_top static drop probe

source $::env(FLOW_DIR)/lib/macros.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set volts $::env(PROBE_SUPPLY_V)

# Give M8 and M9 a sheet resistance. The kit leaves both at zero, which stops
# the solver (PSM-0021).
foreach layer_name {M8 M9} {
  [$tech findLayer $layer_name] setResistance $::env(PROBE_M8_M9_OHMS)
}

# Rebuild the grid from the given script, as the floorplan stage does
if {$::env(PROBE_GRID) ne ""} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set tile_x [lmap tile [macro_insts mxu_tile] {expr {[[$tile getBBox] xMin] / double($dbu)}}]
  set ::tile_array_x [tcl::mathfunc::min {*}$tile_x]
  utl::info FLW 240 "Rebuilding the grid from $::env(PROBE_GRID)."
  source $::env(PROBE_GRID)
}

# Read the workload's power of each instance, in watts
set table [open $::env(PROBE_POWER)]
set header [split [gets $table] "\t"]
set name_column [lsearch $header instance]
set watts_column [lsearch $header total_w]
if {$name_column < 0 || $watts_column < 0} {
  utl::error FLW 241 "$::env(PROBE_POWER) has no instance and total_w columns."
}
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields $name_column] [lindex $fields $watts_column]
}
close $table

# Add each macro master's fixed figure to its workload power
set macro_mw $::env(PROBE_MACRO_MW)
set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power 0.0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    incr matched
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {$power + [dict get $macro_mw $master] / 1000.0}]
  }
  if {$power > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
  }
}
set count [llength [$block getInsts]]
utl::info FLW 242 [format "%d of %d instances found in the power table, %.2f mW in all." $matched $count [expr {$total * 1000}]]
if {$matched < 0.9 * $count} {
  utl::error FLW 243 "The power table does not belong to this database."
}

# Read the bump points of each net
set sources [dict create]
set channel [open $::env(PROBE_SOURCES)]
set net_name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^(\w+) = \[} $line -> net_name]} {
    dict set sources $net_name {}
  } elseif {[regexp {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    dict lappend sources $net_name [list $layer $x $y]
  }
}
close $channel

# Feed each net at its bump points only. The solver feeds a net at all of
# its pins, so the grid's own pins are removed and each point becomes a pin,
# a square of the M9 strap's width.
set half_side [expr {round(0.7 * $dbu)}]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set results {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ports [$net getBTerms]
  foreach port $ports {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex $ports 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $sources $net_name] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {$x - $half_side}] [expr {$y - $half_side}] [expr {$x + $half_side}] [expr {$y + $half_side}]
  }
  $pin setPlacementStatus FIRM
  utl::info FLW 244 "$net_name fed at [llength [dict get $sources $net_name]] points."

  # Solve the net
  set voltage_file $::env(PROBE_OUT)/$net_name.voltage.csv
  analyze_power_grid -net $net_name -source_type FULL -voltage_file $voltage_file \
    -enable_em -em_outfile $::env(PROBE_OUT)/$net_name.current.csv

  # Take each instance's worst drop from its pin voltages
  set drops [dict create]
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {![dict exists $drops $name] || $drop > [dict get $drops $name]} {
      dict set drops $name $drop
    }
  }
  close $channel
  dict set results $net_name $drops
}

# Report the SRAMs, the tiles and the worst instance of each net
proc percent {drop} {
  return [format "%.2f%%" [expr {100.0 * $drop / $::volts}]]
}
set report [open $::env(PROBE_OUT)/drop.txt w]
set line [format "%-32s %-16s %8s %8s" instance master VDD VSS]
puts $line
puts $report $line
foreach inst [concat [macro_insts fakeram*] [macro_insts mxu_tile]] {
  set name [$inst getName]
  set line [format "%-32s %-16s %8s %8s" [string map {\\ {}} $name] [[$inst getMaster] getName] \
    [percent [dict get $results VDD $name]] [percent [dict get $results VSS $name]]]
  puts $line
  puts $report $line
}
foreach net_name {VDD VSS} {
  set worst_name ""
  set worst 0.0
  dict for {name drop} [dict get $results $net_name] {
    if {$drop > $worst} {
      set worst $drop
      set worst_name $name
    }
  }
  set line [format "%s worst drop %.1f mV (%s) at %s" $net_name [expr {$worst * 1000}] [percent $worst] \
    [string map {\\ {}} $worst_name]]
  utl::info FLW 245 $line
  puts $report $line
}
close $report
