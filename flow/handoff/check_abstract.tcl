# Hand-off abstract and model check

source $::env(FLOW_DIR)/handoff/check_common.tcl
set check "handoff check: abstract"
set views $::env(HANDOFF_DIR)
set corners {ss ff}

# Ports that a functional model leaves without an arc, with the reason
set untimed {
  scan_en "held at 0 in func"
  cmd_sts_data[13] "reserved status bit, constant 0"
  cmd_sts_data[14] "reserved status bit, constant 0"
  cmd_sts_data[15] "reserved status bit, constant 0"
}
set asynchronous {core_rst_n ring_rst_n}

# Edge of every signal port, after the floorplan's pin placement
set pin_sides {
  {cmd_* west}
  {core_* west}
  {ld_* north}
  {dr_* north}
  {fault south}
  {ring_* south}
  {scan_* south}
}

# Read the kit's technology, then the abstract, both models and a netlist
# that places the macro
read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
read_view mxu_top.lef {read_lef $views/mxu_top.lef}
define_corners {*}$corners
foreach corner $corners {
  read_view mxu_top_$corner.lib {read_liberty -corner $corner $views/mxu_top_$corner.lib}
}
read_view "$::env(HANDOFF_INSTANCE) linked to both" {
  read_verilog $::env(HANDOFF_INSTANCE)
  link_design mxu_top_instance
}

set master [[ord::get_db] findMaster mxu_top]
if {$master eq "NULL"} {
  judge 0 outline "mxu_top.lef defines no mxu_top"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Compare the outline with the floorplan's frozen die
lassign $::env(HANDOFF_OUTLINE_UM) die_width die_height
judge [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] outline \
  [format "%.3f x %.3f um, the floorplan's die is %.3f x %.3f um" $width $height $die_width $die_height]

# Compare the signal pins of the abstract, the models and the netlist
set lef_pins {}
set supply_terms {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_terms $mterm
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
set port_names [lsort [lmap port [get_ports *] {get_full_name $port}]]
set mismatches {}
foreach name [lsort -unique [concat $lef_pins $port_names]] {
  if {$name ni $lef_pins} {
    lappend mismatches "$name is not in the LEF"
  } elseif {$name ni $port_names} {
    lappend mismatches "$name is not in the netlist"
  }
}
foreach corner $corners {
  set lib_pins {}
  foreach pin [get_lib_pins mxu_top_$corner/mxu_top/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  foreach name [lsort -unique [concat $lib_pins $lef_pins]] {
    if {$name ni $lib_pins} {
      lappend mismatches "$name is not in mxu_top_$corner.lib"
    } elseif {$name ni $lef_pins} {
      lappend mismatches "$name of mxu_top_$corner.lib is not in the LEF"
    }
  }
}
judge [expr {[llength $lef_pins] > 0 && ![llength $mismatches]}] pins \
  "[llength $lef_pins] signal pins in the LEF, [llength $mismatches] differences with the netlist and models[examples $mismatches]"

# Check each signal pin's edge and layer
proc pin_side {box} {
  global master
  set distances [list \
    [list north [expr {[$master getHeight] - [$box yMax]}]] \
    [list south [$box yMin]] \
    [list west [$box xMin]] \
    [list east [expr {[$master getWidth] - [$box xMax]}]]]
  lassign [lindex [lsort -integer -index 1 $distances] 0] side distance
  return [expr {$distance > 0 ? "inside" : $side}]
}
set wrong {}
set placement [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set wanted ""
  foreach rule $pin_sides {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set side [pin_side $box]
      set layer [[$box getTechLayer] getName]
      dict incr placement "$side $layer"
      if {$side ne $wanted} {
        lappend wrong "$name on the $side edge, not [expr {$wanted eq {} ? {any} : $wanted}]"
      }
    }
  }
}
set sides [join [lmap {key count} $placement {format "%s %d" $key $count}] ", "]
judge [expr {![llength $wrong]}] "pin edges" "$sides[examples $wrong]"

# Match the supply pins with the supply points of the IR run: every point
# must lie in a pin of its net, and every pin must hold a point
set channel [open $::env(HANDOFF_POWER_SOURCES)]
set net ""
set points [dict create VDD {} VSS {}]
foreach line [split [read $channel] \n] {
  if {[regexp {^(VDD|VSS) = \[} $line -> name]} {
    set net $name
  } elseif {$net ne "" && [regexp {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
    dict lappend points $net [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $channel
set problems {}
set summary {}
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    lappend problems "no $use pin $net"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  set held [dict create]
  set outside 0
  foreach point [dict get $points $net] {
    lassign $point layer x y
    set found 0
    foreach box $boxes {
      if {[[$box getTechLayer] getName] eq $layer && $x >= [$box xMin] && $x <= [$box xMax]
          && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict set held $box 1
        set found 1
        break
      }
    }
    if {!$found} {
      incr outside
    }
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set empty [expr {[llength $boxes] - [dict size $held]}]
  if {$outside} {
    lappend problems "$outside $net points outside every $net pin"
  }
  if {$empty} {
    lappend problems "$empty $net pins without a point"
  }
  if {$layers ne "M9"} {
    lappend problems "$net pins on [join $layers {, }]"
  }
  lappend summary "$net [llength $boxes] pins on [join $layers {, }] for [llength [dict get $points $net]] points"
}
judge [expr {![llength $problems]}] "supply pins" "[join $summary {, }][examples $problems]"

# Check that the obstructions cover M1 to M7 whole and the mesh on M8 and
# M9, and leave the supply pins open
set outline_area [expr {double([$master getWidth]) * [$master getHeight]}]
set covered [dict create]
set m9_obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set share [expr {double([$box getDX]) * [$box getDY] / $outline_area}]
  dict set covered $layer [expr {max([expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}], $share)}]
  if {$layer eq "M9"} {
    lappend m9_obstructions $box
  }
}
set problems {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer] || [dict get $covered $layer] < 0.99} {
    lappend problems "$layer not blocked whole"
  }
}
foreach layer {M8 M9} {
  if {![dict exists $covered $layer]} {
    lappend problems "no obstruction on $layer"
  }
}
foreach net {VDD VSS} {
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach pin_box [$mpin getGeometry] {
      foreach box $m9_obstructions {
        if {[$box xMin] < [$pin_box xMax] && [$box xMax] > [$pin_box xMin]
            && [$box yMin] < [$pin_box yMax] && [$box yMax] > [$pin_box yMin]} {
          lappend problems "an M9 obstruction covers a $net pin"
        }
      }
    }
  }
}
set blocked [join [lmap layer {M1 M2 M3 M4 M5 M6 M7} {
  expr {[dict exists $covered $layer] ? [format "%s %.1f%%" $layer [expr {100.0 * [dict get $covered $layer]}]] : [continue]}
}] ", "]
judge [expr {![llength $problems]}] obstructions "$blocked of the outline, [llength $m9_obstructions] M9 pieces[examples [lsort -unique $problems]]"

# Check the arcs of each model: a setup and a hold check on every input,
# a clock-to-output arc on every output, except the untimed ports
set problems {}
set timed_pins {}
foreach corner $corners {
  set roles [dict create]
  foreach arc_set [[get_lib_cells mxu_top_$corner/mxu_top] timing_arc_sets] {
    set to [get_name [$arc_set to]]
    switch -- [$arc_set role] {
      setup {dict lappend roles $to setup}
      hold {dict lappend roles $to hold}
      "Reg Clk to Q" {dict lappend roles $to output}
    }
  }
  lappend timed_pins [dict size $roles]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set found [expr {[dict exists $roles $name] ? [lsort -unique [dict get $roles $name]] : {}}]
    if {[dict exists $untimed $name] || $name in {core_clk ring_clk}} {
      set wanted {}
    } elseif {$name in $asynchronous} {
      set wanted setup
    } elseif {[get_property $port direction] eq "output"} {
      set wanted output
    } else {
      set wanted {hold setup}
    }
    if {$found ne $wanted} {
      lappend problems "$name has [expr {$found eq {} ? {no} : [join $found {, }]}] arcs at $corner"
    }
  }
}
judge [expr {[lindex $timed_pins 0] > 0 && ![llength $problems]}] arcs \
  "[join $timed_pins { and }] timed pins at [join $corners { and }], [dict size $untimed] untimed ([join [dict keys $untimed] {, }])[examples $problems]"

finish
