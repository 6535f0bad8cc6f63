# mxu_top clock tree finish

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tolerance $::env(CTS_ALIGN_TOLERANCE_PS)
set delay_count 0

# Clock arrival at a pin for each clock at a corner, midway between early
# and late as the port budgets count it, in ps
proc clock_arrivals {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]
          && $path_corner eq $corner} {
        dict lappend times $clock [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [dict map {clock values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack -max
}

# The net driving the input of a pin's clock buffer, or nothing at a gate or the root
proc parent_net {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Nets of the free-running tree, reached from core_clk through buffers
# alone, each with its driver and whether it clocks a register or a clock
# gate directly
proc free_tree_nets {} {
  set found {}
  set nets [list [[ord::get_db_block] findNet core_clk]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found [list $net $driver [expr {$sinks > 0}]]
    }
  }
  return $found
}

# Clock pins of the registers that drive a macro's inputs, through buffers
# and inverters
proc input_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    set depth 0
    while {$driver ne "NULL" && [incr depth] < 12} {
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found [[$driver getInst] findITerm CLK]
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    }
  }
  return [lsort -unique $found]
}

# Hang each SRAM clock pin on the free-running net, within reach, whose
# driver's clock arrives nearest the mean arrival at the registers that
# drive the SRAM's inputs, or else on the nearest leaf net. On the nearest
# leaf the SRAMs were clocked up to 130 ps after those registers at FF,
# because the tree builder pads the free-running registers to the longest
# gated branch, and their write paths missed hold by as much.
update_arrivals
set tree [free_tree_nets]
set sram_reach [expr {$::env(CTS_SRAM_REACH_UM) * $dbu}]
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [iterm_xy $iterm] x y
  set arrivals {}
  foreach register [input_registers $inst] {
    set times [clock_arrivals [sta_pin $register] ss]
    if {[dict exists $times core_clk]} {
      lappend arrivals [dict get $times core_clk]
    }
  }
  set best ""
  if {[llength $arrivals] > 0} {
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach entry $tree {
      lassign $entry net driver leaf
      lassign [iterm_xy $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance > $sram_reach} {
        continue
      }
      set times [clock_arrivals [sta_pin $driver] ss]
      if {![dict exists $times core_clk]} {
        continue
      }
      set offset [expr {abs([dict get $times core_clk] - $target)}]
      if {$best eq "" || $offset < $best_offset} {
        set best $net
        set best_offset $offset
        set best_distance $distance
        set best_arrival [dict get $times core_clk]
      }
    }
  }
  if {$best eq ""} {
    foreach entry $tree {
      lassign $entry net driver leaf
      if {!$leaf} {
        continue
      }
      lassign [iterm_xy $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    utl::info FLW 212 [format "Hung %s/clk on %s, %.1f um from its driver, the nearest leaf." $name [$best getName] \
      [expr {$best_distance / $dbu}]]
  } else {
    $iterm connect $best
    utl::info FLW 212 [format "Hung %s/clk on %s, %.1f um from its driver, arriving at %.1f ps for %.1f ps at its %d input registers (ss)." \
      $name [$best getName] [expr {$best_distance / $dbu}] $best_arrival $target [llength $arrivals]]
  }
}
update_arrivals

# Read each tile's insertion delay at a corner from its Liberty view, as the
# mean of its shortest and longest clock tree paths
proc tile_insertion {corner} {
  foreach file $::env(MACRO_LIB_FILES_[string toupper $corner]) {
    if {[file tail $file] ne "mxu_tile_$corner.lib"} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set paths {}
    foreach type {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $type]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 213 "$file gives no ${type}_clock_tree_path for the tile clock pin."
      }
      lappend paths $value
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  }
  utl::error FLW 214 "No mxu_tile view for the $corner corner among the macro views."
}

# Offset of each tile's registers from the top's mean arrival at a corner
proc tile_offsets {corner} {
  set mean [mean_clock_arrival core_clk $corner]
  set insertion [tile_insertion $corner]
  set offsets {}
  foreach inst [macro_insts mxu_tile] {
    set pin [sta::find_pin [$inst getName]/core_clk]
    set arrival [dict get [clock_arrivals $pin $corner] core_clk]
    lappend offsets [$inst getName] [expr {$arrival + $insertion - $mean}]
  }
  return $offsets
}

# Add a clock buffer at a place in um, driven by a net, and return its output
# net, which is named apart from the buffer for the parasitics reader
proc add_clock_buffer {name base x y input} {
  global block dbu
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

# Put clock pins of one net behind a new delay buffer placed at their centre,
# as strong as the net's driver when there are several
proc delay_pins {iterms} {
  global dbu delay_count
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [llength $iterms]
  set input [[lindex $iterms 0] getNet]
  set base $::env(CTS_ALIGN_BUFFER)
  set driver [$input getFirstOutput]
  if {$count > 1 && $driver ne "NULL"
      && [regexp {^(BUF\w+)_ASAP7} [[[$driver getInst] getMaster] getName] -> driver_base]} {
    set base $driver_base
  }
  set net [add_clock_buffer clock_delay_[incr delay_count] $base \
    [expr {$xs / $count / $dbu}] [expr {$ys / $count / $dbu}] $input]
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Give the tiles a tree of their own: a root between the middle columns in
# the north strip, a branch buffer for each pair of columns and one for each
# column, which drives a buffer beside the upper tile's pin and one in the
# row channel beside the lower tile's pin.
set columns [dict create]
foreach name $::tile_clock_pins {
  set iterm [[$block findInst $name] findITerm core_clk]
  lassign [iterm_xy $iterm] x y
  dict lappend columns [expr {round($x)}] [list $y $iterm]
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  utl::error FLW 219 "Expected the tile clock pins in four columns, found [llength $column_xs]."
}
set column_xs [lmap x $column_xs {expr {$x / $dbu}}]
set strip_y [expr {[lindex [lsort -real -index 0 [lindex [dict values $columns] 0]] end 0] / $dbu + 2.0}]
set channel_y [expr {[lindex [lsort -real -index 0 [lindex [dict values $columns] 0]] 0 0] / $dbu + 2.0}]
set root_x [expr {([lindex $column_xs 1] + [lindex $column_xs 2]) / 2.0}]
set root [add_clock_buffer tile_clock_root BUFx16f $root_x $strip_y NULL]
foreach pair {0 1} {
  set left [lindex $column_xs [expr {2 * $pair}]]
  set right [lindex $column_xs [expr {2 * $pair + 1}]]
  set branch [add_clock_buffer tile_clock_branch_$pair BUFx16f [expr {($left + $right) / 2.0}] $strip_y $root]
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set x [lindex $column_xs $column]
    set column_net [add_clock_buffer tile_clock_column_$column BUFx16f $x $strip_y $branch]
    set pins [lsort -real -index 0 [dict get $columns [expr {round($x * $dbu)}]]]
    set upper [add_clock_buffer tile_clock_upper_$column BUFx4f $x $strip_y $column_net]
    set lower [add_clock_buffer tile_clock_lower_$column BUFx4f $x $channel_y $column_net]
    [lindex $pins end 1] connect $upper
    [lindex $pins 0 1] connect $lower
  }
}

# Hang the tile root on a net and return the latest arrival at the tile pins
proc hang_tile_root {net} {
  global block
  [[$block findInst tile_clock_root] findITerm A] connect $net
  update_arrivals
  set latest 0.0
  foreach name $::tile_clock_pins {
    set latest [expr {max($latest, [dict get [clock_arrivals [sta::find_pin $name/core_clk] ss] core_clk])}]
  }
  return $latest
}

# Learn the tile tree's own latency on the nearest free-running net
set root_input [[$block findInst tile_clock_root] findITerm A]
lassign [iterm_xy $root_input] root_x root_y
set sources {}
foreach entry $tree {
  lassign $entry net driver leaf
  lassign [iterm_xy $driver] x y
  set arrival [dict get [clock_arrivals [sta_pin $driver] ss] core_clk]
  lappend sources [list $net $x $y $arrival [expr {abs($x - $root_x) + abs($y - $root_y)}]]
}
set nearest [lindex [lsort -real -index 4 $sources] 0]
set tile_latency [expr {[hang_tile_root [lindex $nearest 0]] - [lindex $nearest 3]}]

# Feed the root from the latest free-running net that can still bring the
# tile pins to the top's mean less the tile's insertion delay, through
# repeaters a step apart, counting each step's delay
set target [expr {[mean_clock_arrival core_clk ss] - [tile_insertion ss]}]
set step [expr {$::env(CTS_TILE_REPEATER_UM) * $dbu}]
set best ""
foreach source [lsort -real -decreasing -index 3 $sources] {
  lassign $source net x y arrival distance
  set repeaters [expr {int(floor($distance / $step))}]
  if {$arrival + $tile_latency + $repeaters * $::env(CTS_TILE_REPEATER_PS) <= $target} {
    set best $source
    break
  }
}
if {$best eq ""} {
  set best [lindex [lsort -real -index 3 $sources] 0]
}
lassign $best net x y arrival distance
set feed $net
set repeaters [expr {int(floor($distance / $step))}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set feed [add_clock_buffer tile_clock_feed_$index BUFx12f \
    [expr {($x + ($root_x - $x) * $fraction) / $dbu}] [expr {($y + ($root_y - $y) * $fraction) / $dbu}] $feed]
}
set pin_arrival [hang_tile_root $feed]

# Delay the root until the latest tile is no longer early
set rounds 0
while {$pin_arrival < $target - $tolerance && [incr rounds] <= $::env(CTS_ALIGN_ROUNDS)} {
  delay_pins [list $root_input]
  set pin_arrival [hang_tile_root [$root_input getNet]]
}
utl::info FLW 217 [format "Fed the tile tree (%.1f ps) from %s (%.1f ps) through %d repeaters, tile pins at %.1f ps for %.1f ps at ss." \
  $tile_latency [$net getName] $arrival $repeaters $pin_arrival $target]

# Line each tile up with the top's registers at the slow corner: delay a
# tile that is early by a buffer at its pin, and move a late one up the tree
for {set round 0} {$round < $::env(CTS_ALIGN_ROUNDS)} {incr round} {
  set moved 0
  foreach {name offset} [tile_offsets ss] {
    set iterm [[$block findInst $name] findITerm core_clk]
    if {$offset < -$tolerance} {
      delay_pins [list $iterm]
      incr moved
    } elseif {$offset > $tolerance} {
      set parent [parent_net $iterm]
      if {$parent ne "" && [string match tile_clock_column_* [$parent getName]]
          && [string match tile_clock_upper_* [[[[$iterm getNet] getFirstOutput] getInst] getName]]} {
        $iterm connect $parent
        incr moved
      }
    }
  }
  if {$moved == 0} {
    break
  }
  update_arrivals
}
foreach corner {ss ff} {
  set line {}
  foreach {name offset} [tile_offsets $corner] {
    lappend line [format "%s %+.1f" $name $offset]
  }
  utl::info FLW 215 "Tile registers against the top's mean at $corner (ps): [join $line {, }]."
}

# Registers on port paths, traced through the port buffers. The clocks, the
# reset inputs and the scan enable reach no port register.
proc port_registers {} {
  set block [ord::get_db_block]
  set skip {core_clk ring_clk core_rst_n ring_rst_n scan_en}
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skip || [$bterm getSigType] in {POWER GROUND}} {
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
  return [lmap iterm [lsort -unique $found] {sta_pin $iterm}]
}
set port_pins [port_registers]

# Offsets of the port registers from the mean of their own clock
proc port_offsets {pins corner} {
  set means [dict create]
  foreach clock {core_clk ring_clk} {
    dict set means $clock [mean_clock_arrival $clock $corner]
  }
  set offsets {}
  foreach pin $pins {
    dict for {clock arrival} [clock_arrivals $pin $corner] {
      lappend offsets $pin [expr {$arrival - [dict get $means $clock]}]
    }
  }
  return $offsets
}

# The first net up a clock pin's tree that a clock gate or the port drives
proc gate_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Leaf nets below a gate net, each with its driver and the mean arrival of
# its registers at both corners
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set arrivals {ss {} ff {}}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        foreach corner {ss ff} {
          set times [clock_arrivals [sta_pin $iterm] $corner]
          if {[dict size $times] > 0} {
            dict lappend arrivals $corner [lindex [dict values $times] 0]
          }
        }
      }
    }
    if {[llength [dict get $arrivals ss]] > 0 && [$net getFirstOutput] ne "NULL"} {
      set means [dict map {corner values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
      lappend leaves [list $net [iterm_xy [$net getFirstOutput]] $means]
    }
  }
  return $leaves
}

# Larger of a pin's offsets at the two corners
proc worst_offset {offsets} {
  return [expr {max(abs([dict get $offsets ss]), abs([dict get $offsets ff]))}]
}

# Bring the port registers to the mean at both corners. A register off by
# more than the tolerance moves to the leaf net of its own gate, with its
# driver within reach, whose registers arrive nearest the mean. The early
# ones that no such net brings closer go behind one more buffer, those of
# one net together.
set port_reach [expr {$::env(CTS_PORT_REACH_UM) * $dbu}]
for {set round 0} {$round < $::env(CTS_ALIGN_ROUNDS)} {incr round} {
  set means [dict create]
  set pin_offsets [dict create]
  foreach corner {ss ff} {
    foreach clock {core_clk ring_clk} {
      dict set means $clock $corner [mean_clock_arrival $clock $corner]
    }
    foreach {pin offset} [port_offsets $port_pins $corner] {
      dict set pin_offsets $pin $corner $offset
    }
  }
  set leaves [dict create]
  set early [dict create]
  set moved 0
  dict for {pin offsets} $pin_offsets {
    set current [worst_offset $offsets]
    if {$current <= $tolerance} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [iterm_xy $iterm] x y
    set root [gate_net $iterm]
    if {![dict exists $leaves $root]} {
      dict set leaves $root [leaf_nets $root]
    }
    set clock [lindex [dict keys [clock_arrivals $pin ss]] 0]
    set best [$iterm getNet]
    set best_offset $current
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net position arrivals
      set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
      set leaf_offsets [dict map {corner arrival} $arrivals {expr {$arrival - [dict get $means $clock $corner]}}]
      if {$distance <= $port_reach && [worst_offset $leaf_offsets] < $best_offset - $tolerance / 2.0} {
        set best $net
        set best_offset [worst_offset $leaf_offsets]
      }
    }
    if {$best ne [$iterm getNet]} {
      $iterm connect $best
      incr moved
    } elseif {[dict get $offsets ss] < -$tolerance / 2.0 && [dict get $offsets ff] < -$tolerance / 2.0} {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net iterms} $early {
    delay_pins $iterms
    incr moved [llength $iterms]
  }
  if {$moved == 0} {
    break
  }
  update_arrivals
}
foreach corner {ss ff} {
  set worst 0.0
  set outside 0
  foreach {pin offset} [port_offsets $port_pins $corner] {
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $tolerance} {
      incr outside
    }
  }
  utl::info FLW 216 [format "%d port registers at %s: at most %.1f ps from their clock's mean, %d beyond %.0f ps." \
    [llength $port_pins] $corner $worst $outside $tolerance]
}
