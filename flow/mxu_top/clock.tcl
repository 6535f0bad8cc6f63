# mxu_top clock procedures

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Add a clock buffer at a place in um, driven by a net, and return its output
# net, which is named apart from the buffer for the parasitics reader
proc add_clock_buffer {name base x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [cell_name $base]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Registers on port paths, traced through the port buffers, leaving out the
# ports that match a pattern. The clocks, the reset inputs and the scan
# enable reach no port register.
proc port_registers {{leave_out {}}} {
  set block [ord::get_db_block]
  set skip {core_clk ring_clk core_rst_n ring_rst_n scan_en}
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skip || [$bterm getSigType] in {POWER GROUND}
        || ($leave_out ne "" && [string match $leave_out [$bterm getName]])} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set master [[[$iterm getInst] getMaster] getName]
          if {[regexp {^(BUF|INV)} $master]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
          } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend found [[$iterm getInst] findITerm CLK]
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
      }
      if {$driver ne "NULL" && [regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
        lappend found [[$driver getInst] findITerm CLK]
      }
    }
  }
  return [lsort -unique $found]
}
