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

# Clock pins that a port reaches through logic: the registers whose D or
# enable logic an input port drives through any standard cells, and with
# gates set, the clock gates whose enable it drives. The ready inputs of
# the valid/ready ports reach a FIFO's advance term and, through it, its
# valid, count, pointer and done registers and the output clock gate, so
# these registers capture within the port's budget as the port registers
# do. The clocks, the resets and the scan enable are left out, as in
# port_registers, and the walk stops at macros and at clocked cells.
proc port_cone_registers {{with_gates 0}} {
  set block [ord::get_db_block]
  set skip {core_clk ring_clk core_rst_n ring_rst_n scan_en}
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip
        || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master findMTerm CLK] ne "NULL"} {
          if {[regexp {^(SDF|DFF)} [$master getName]]
              || ($with_gates && [string match ICG* [$master getName]])} {
            lappend found [$inst findITerm CLK]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
