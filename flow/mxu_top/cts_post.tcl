# mxu_top clock tree finish

source $::env(FLOW_DIR)/mxu_top/clock.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the trunk's objects again
set ::tile_clock_pins [lmap inst [macro_insts mxu_tile] {$inst getName}]
set ::sram_clock_pins [lmap inst [macro_insts fakeram*] {$inst getName}]
# Each group's root with the copies that the tree builder cloned from it
set ::clock_group_roots [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clone_\d+_)?(clock_group_[a-z0-9_]+)$} [$inst getName] -> clone group]} {
    dict lappend ::clock_group_roots $group $inst
  }
}
set ::port_clock_pins [port_registers]
# Registers that an input port reaches through logic without being port
# registers themselves: they are brought to the mean when they arrive
# early, and left where they are when they arrive late, which only widens
# their budget from the port
set ::port_cone_pins {}
foreach iterm [port_cone_registers] {
  if {$iterm ni $::port_clock_pins} {
    lappend ::port_cone_pins $iterm
  }
}
set tolerance $::env(CTS_ALIGN_TOLERANCE_PS)
if {![info exists ::clock_balance_routed]} {
  set ::clock_balance_routed 0
  set ::clock_balance_rounds $::env(CTS_ALIGN_ROUNDS)
}
# Number new delay buffers after those of an earlier balance
set delay_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> index]} {
    set delay_count [expr {max($delay_count, $index)}]
  }
}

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

# Arrivals on the placement's wire estimate, or on the global routes once
# they exist: the new buffers are legalized and their nets routed first
proc update_arrivals {} {
  if {$::clock_balance_routed} {
    legalize {*}$::clock_balance_displacement
    global_route -end_incremental {*}$::congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack -max
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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

# Put clock pins of one net behind a new delay buffer placed at their centre,
# as strong as the net's driver when there are several, in a Vt flavor when
# one is given
proc delay_pins {iterms {vt ""}} {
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

  # A tile or SRAM clock pin takes a stronger buffer, which keeps its slew
  # within the clock limit (84 ps on a tile pin behind the small one)
  if {[[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    set base $::env(CTS_MACRO_BUFFER)
  }
  set net [add_clock_buffer clock_delay_[incr delay_count] $base \
    [expr {$xs / $count / $dbu}] [expr {$ys / $count / $dbu}] $input]
  if {$vt ne ""} {
    set buffer [[$net getFirstOutput] getInst]
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $::vt_tag $vt]]
    if {$master eq "NULL"} {
      utl::error FLW 279 "No $vt master of $base."
    }
    $buffer swapMaster $master
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Put clock pins behind a chain of delay buffers placed at their centre
proc delay_chain {iterms count {vt ""}} {
  for {set index 0} {$index < $count} {incr index} {
    delay_pins $iterms $vt
    set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    set iterms [list [$buffer findITerm A]]
  }
}

# Clock pins of the registers below a net, through buffers, with the clock
# gates met on the way
proc tree_sinks {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend gates [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates]
}

# Mean arrival at a corner over at most 64 of the given clock pins
proc mean_arrival {iterms corner} {
  set step [expr {max(1, [llength $iterms] / 64)}]
  set values {}
  for {set index 0} {$index < [llength $iterms]} {incr index $step} {
    set times [clock_arrivals [sta_pin [lindex $iterms $index]] $corner]
    if {[dict size $times] > 0} {
      lappend values [lindex [dict values $times] 0]
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Sum of the mean arrivals at the slow and the fast corner. A step of delay
# buffers scales by about 0.6 from SS to FF and the trunk's wires by about
# 0.75, so balancing the sum leaves equal and opposite errors at the two
# corners, where balancing SS alone left 111 ps between groups at FF.
proc balance_arrival {iterms} {
  return [expr {[mean_arrival $iterms ss] + [mean_arrival $iterms ff]}]
}

# Units of the balance: the registers that each group root clocks directly
# and those behind each of its clock gates
proc balance_units {} {
  set block [ord::get_db_block]
  set units {}
  dict for {name roots} $::clock_group_roots {
    set registers {}
    set gates {}
    foreach root $roots {
      lassign [tree_sinks [[$root findITerm Y] getNet]] root_registers root_gates
      lappend registers {*}$root_registers
      lappend gates {*}$root_gates
    }
    if {[llength $registers] > 0} {
      lappend units [list $name free $registers [balance_arrival $registers]]
    }
    foreach gate $gates {
      set registers [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]
      if {[llength $registers] > 0} {
        lappend units [list $name $gate $registers [balance_arrival $registers]]
      }
    }
  }
  return $units
}

# Bring every register group to the latest, by the sum of its arrivals at
# the two corners, and no earlier than the tiles need: first each group root as a whole by the
# distance of its latest unit, then each early gate or free part on its own.
# Delay is added in chains of the alignment buffer, about CTS_ALIGN_STEP_PS a
# step, for half of the distance left in each round, because a step's delay
# follows the load it drives.
# Split the leaf nets whose registers spread wider than CTS_LEAF_SPAN_UM:
# the tree builder gave the few registers of some clock gates (the feeder's
# control clock, the drain's request clock: one register or a few for each
# tile or column) leaf nets of 80 to 108 um along the north strip, and run M
# ended with 161 ps of clock slew at TT (limit 60 ps) on 56 such registers,
# behind a repair buffer on a 103 um leaf. The registers of a clock net are
# cut into runs no wider than the span along their longer side, each behind
# a CTS_LEAF_BUFFER at its centre; the net's other sinks stay on it (run N
# left a leaf of 20 sinks over 80 um whole because one was not a register,
# and its registers had 117 ps of clock slew at TT).
proc split_wide_leaves {} {
  global dbu
  set block [ord::get_db_block]
  set span [expr {$::env(CTS_LEAF_SPAN_UM) * $dbu}]
  set leaf_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_leaf_(\d+)$} [$inst getName] -> index]} {
      set leaf_count [expr {max($leaf_count, $index)}]
    }
  }
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [iterm_xy $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($dx, $dy) <= $span} {
      continue
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set runs {}
    set run {}
    set run_start ""
    foreach sink [lsort -integer -index $axis $sinks] {
      set position [lindex $sink $axis]
      if {$run_start ne "" && $position - $run_start > $span} {
        lappend runs $run
        set run {}
        set run_start ""
      }
      if {$run_start eq ""} {
        set run_start $position
      }
      lappend run $sink
    }
    lappend runs $run
    foreach run $runs {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 1}]] / double([llength $run]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $run {lindex $sink 2}]] / double([llength $run]) / $dbu}]
      set output [add_clock_buffer clock_leaf_[incr leaf_count] $::env(CTS_LEAF_BUFFER) $x $y $net]
      foreach sink $run {
        [lindex $sink 0] connect $output
      }
      incr added
    }
    incr split
  }
  utl::info FLW 224 [format "Split %d clock leaf nets wider than %.0f um with %d buffers." \
    $split $::env(CTS_LEAF_SPAN_UM) $added]
}
split_wide_leaves

set step_ps $::env(CTS_ALIGN_STEP_PS)
set insertion [expr {[tile_insertion ss] + [tile_insertion ff]}]
# The tiles stand CTS_TILE_LATE_PS (at SS) after the top's registers, since
# the routed layout makes the top's groups later against the tiles than the
# estimate does: after run N's routed balance the lower tiles' registers
# stood 33 to 47 ps and the upper tiles' 11 to 25 ps before the port
# registers' mean at SS, with their alignment chains in the slowest flavor. The groups' target leaves that
# lateness out, at FF in the ratio of the tile's insertion delays.
set tile_late_ps [expr {[info exists ::env(CTS_TILE_LATE_PS)] ? $::env(CTS_TILE_LATE_PS) : 0}]
set ::tile_late_sum [expr {$tile_late_ps * (1.0 + [tile_insertion ff] / [tile_insertion ss])}]
update_arrivals
set units [balance_units]
foreach unit [lsort -real -decreasing -index 3 $units] {
  lassign $unit group part registers mean
  utl::info FLW 223 [format "Unit %s %s: %d registers at %.1f ps (ss plus ff)." $group \
    [expr {$part eq "free" ? "free" : [$part getName]}] [llength $registers] $mean]
}
set target [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 3}]]

# Learn each place's delay a step from the round before: a first step of one
# buffer, then nine tenths of the distance left. A first guess of 40 ps a
# buffer overshot one group by 140 ps (SS plus FF), because a step's delay
# follows its wire and load.
set steps [dict create]
set last [dict create]
proc step_count {key mean distance} {
  global steps prior last step_ps
  if {[dict exists $prior $key]} {
    lassign [dict get $prior $key] previous count
    if {$mean - $previous > 2.0} {
      dict set steps $key [expr {($mean - $previous) / $count}]
    }
  }
  if {[dict exists $steps $key]} {
    set count [expr {max(1, int(floor(0.9 * $distance / [dict get $steps $key])))}]
  } else {
    set count 1
  }
  dict set last $key [list $mean $count]
  return $count
}

for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
  set prior $last
  set last [dict create]
  set units [balance_units]
  set latest [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 3}]]
  set tiles_latest [tcl::mathfunc::max {*}[lmap name $::tile_clock_pins {
    expr {[dict get [clock_arrivals [sta::find_pin $name/core_clk] ss] core_clk]
          + [dict get [clock_arrivals [sta::find_pin $name/core_clk] ff] core_clk]}}]]
  set target [expr {max($target, $tiles_latest + $insertion - $::tile_late_sum, $latest - 2 * $tolerance)}]
  set group_latest [dict create]
  foreach unit $units {
    lassign $unit group part registers mean
    if {![dict exists $group_latest $group] || $mean > [dict get $group_latest $group]} {
      dict set group_latest $group $mean
    }
  }
  set moved 0
  dict for {group mean} $group_latest {
    if {$target - $mean > 2 * $tolerance} {
      set count [step_count $group $mean [expr {$target - $mean}]]
      delay_chain [lmap root [dict get $::clock_group_roots $group] {$root findITerm A}] $count
      incr moved
    }
  }
  if {$moved == 0} {
    foreach unit $units {
      lassign $unit group part registers mean
      if {$target - $mean <= 2 * $tolerance} {
        continue
      }
      set count [step_count "$group $part" $mean [expr {$target - $mean}]]
      if {$part ne "free"} {
        delay_chain [list [$part findITerm CLK]] $count
        incr moved
        continue
      }
      # Delay the branches of the group's roots that reach no clock gate
      set branches {}
      foreach iterm [concat {*}[lmap root [dict get $::clock_group_roots $group] {
        [[$root findITerm Y] getNet] getITerms}]] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]
            || ([string match BUF* $master]
                && [llength [lindex [tree_sinks [[[$iterm getInst] findITerm Y] getNet]] 1]] == 0)} {
          lappend branches $iterm
        }
      }
      if {[llength $branches] > 0} {
        delay_chain $branches $count
        incr moved
      }
    }
  }
  utl::info FLW 221 [format "Balance round %d (ss plus ff): target %.1f ps, registers up to %.1f ps, tiles need %.1f ps, %d moves." \
    $round $target $latest [expr {$tiles_latest + $insertion}] $moved]
  if {$moved == 0} {
    break
  }
  update_arrivals
}
foreach corner {ss ff} {
  set means [lmap unit [balance_units] {
    set mean [mean_arrival [lindex $unit 2] $corner]
    if {$mean eq ""} continue
    set mean
  }]
  utl::info FLW 222 [format "Register groups at %s: means %.1f to %.1f ps over %d units." $corner \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [llength $means]]
}

# Line each tile up with the top's registers at the slow corner: the
# balance above leaves no tile late, so delay each early one at its pin.
# The chains may be built in a faster flavor (CTS_TILE_ALIGN_VT), so that the
# routed ECO's balance can slow each buffer by two flavors: on run M it
# found all six buffers of the lower tiles' chains already in the slowest
# flavor, with those tiles still 25 to 40 ps (SS plus FF) early.
set tile_vt [expr {[info exists ::env(CTS_TILE_ALIGN_VT)] ? $::env(CTS_TILE_ALIGN_VT) : ""}]
set tile_step_ps [expr {[info exists ::env(CTS_TILE_ALIGN_STEP_PS)] ? $::env(CTS_TILE_ALIGN_STEP_PS) : $step_ps}]
for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
  set moved 0
  foreach {name offset} [tile_offsets ss] {
    if {$offset < $tile_late_ps - $tolerance} {
      set iterm [[$block findInst $name] findITerm core_clk]
      delay_chain [list $iterm] [expr {max(1, int(round(($tile_late_ps - $offset) / $tile_step_ps)))}] $tile_vt
      incr moved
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

# Hang each SRAM clock pin on the free-running net, within reach, whose
# driver's clock arrives nearest the mean arrival at the registers that
# drive the SRAM's inputs, by the sum of the two corners' arrivals, or
# else on the nearest leaf net. By the slow corner alone, one SRAM hung on
# the port registers' subtree, whose long wires scale little to FF, and its
# write data missed hold by 125 ps at FF.
# On the global routes the SRAM pins keep the nets and buffers that the
# clock tree stage gave them
set tree [free_tree_nets]
set sram_pins [expr {$::clock_balance_routed ? {} : $::sram_clock_pins}]
set sram_reach [expr {$::env(CTS_SRAM_REACH_UM) * $dbu}]
foreach name $sram_pins {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [iterm_xy $iterm] x y
  set arrivals {}
  foreach register [input_registers $inst] {
    set slow [clock_arrivals [sta_pin $register] ss]
    set fast [clock_arrivals [sta_pin $register] ff]
    if {[dict exists $slow core_clk] && [dict exists $fast core_clk]} {
      lappend arrivals [expr {[dict get $slow core_clk] + [dict get $fast core_clk]}]
    }
  }
  set best ""
  if {[llength $arrivals] > 0} {
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 2 * $::env(CTS_MACRO_BUFFER_PS)}]
    foreach entry $tree {
      lassign $entry net driver leaf
      lassign [iterm_xy $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance > $sram_reach} {
        continue
      }
      set slow [clock_arrivals [sta_pin $driver] ss]
      set fast [clock_arrivals [sta_pin $driver] ff]
      if {![dict exists $slow core_clk] || ![dict exists $fast core_clk]} {
        continue
      }
      set arrival [expr {[dict get $slow core_clk] + [dict get $fast core_clk]}]
      set offset [expr {abs($arrival - $target)}]
      if {$best eq "" || $offset < $best_offset} {
        set best $net
        set best_offset $offset
        set best_distance $distance
        set best_arrival $arrival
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
    utl::info FLW 212 [format "Hung %s/clk on %s, %.1f um from its driver, arriving at %.1f ps for %.1f ps at its %d input registers (ss plus ff)." \
      $name [$best getName] [expr {$best_distance / $dbu}] $best_arrival $target [llength $arrivals]]

    # Delay a pin that no net within reach brings late enough
    if {$best_arrival < $target - 2 * $tolerance} {
      delay_chain [list $iterm] [expr {max(1, int(floor(($target - $best_arrival) / (2.0 * $step_ps))))}]
      continue
    }
  }

  # Drive the pin from a buffer of its own beside it, because a leaf wire
  # of 70 um gave an SRAM clock pin 175 ps of slew at SS
  delay_pins [list $iterm]
}
update_arrivals

set port_pins [lmap iterm $::port_clock_pins {sta_pin $iterm}]
set cone_pins [lmap iterm $::port_cone_pins {sta_pin $iterm}]
set cone_set [dict create]
foreach pin $cone_pins {
  dict set cone_set $pin 1
}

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
# one net together. The registers behind a port's logic are taken the same
# way when they arrive early by more than the tolerance at either corner.
set port_reach [expr {$::env(CTS_PORT_REACH_UM) * $dbu}]
for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
  set means [dict create]
  set pin_offsets [dict create]
  foreach corner {ss ff} {
    foreach clock {core_clk ring_clk} {
      dict set means $clock $corner [mean_clock_arrival $clock $corner]
    }
    foreach {pin offset} [port_offsets [concat $port_pins $cone_pins] $corner] {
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
    if {[dict exists $cone_set $pin]
        && min([dict get $offsets ss], [dict get $offsets ff]) >= -$tolerance} {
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
  set earliest 0.0
  set outside 0
  foreach {pin offset} [port_offsets $cone_pins $corner] {
    set earliest [expr {min($earliest, $offset)}]
    if {$offset < -$tolerance} {
      incr outside
    }
  }
  utl::info FLW 217 [format "%d registers behind port logic at %s: earliest %.1f ps before their clock's mean, %d more than %.0f ps early." \
    [llength $cone_pins] $corner [expr {-$earliest}] $outside $tolerance]
}
