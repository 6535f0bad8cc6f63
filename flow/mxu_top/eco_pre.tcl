# mxu_top clock balance on the routed layout

# The balance at global routing aligned the register groups on the routes'
# estimate. Extracted, the north trunk's nets in the crowded north strip
# carry about 10 fF more each and reach the north groups some 50 ps later
# at FF than the west groups (run L's last routing snapshot), which made
# the top's worst hold paths. Bring every group and clock gate back to the
# latest by the sum of its SS and FF arrivals, as the tree stage does, and
# each tile to it less the tile's insertion delay, but by moving the
# buffers above each that drive nothing else (its alignment chain and the
# branch buffer above that) to another flavor, which needs no new wire.

set block [ord::get_db_block]
set tolerance $::env(ECO_CLOCK_TOLERANCE_PS)

# Read the port budgets again on the extracted parasitics. The stage reads
# the SDC when it opens the database, before the parasitics, and the SDC
# measures the budgets from the register nearest the mean clock arrival on
# the parasitics present at that reading; sign-off measures them on the
# extracted layout.
proc read_budgets {} {
  set before [array names ::clock_arrival::chosen]
  read_constraints
  set_propagated_clock [all_clocks]
  foreach name [array names ::clock_arrival::chosen] {
    if {$name ni $before} {
      lassign [split $name ,] clock pin
      utl::info FLW 294 "Port budgets of $clock now measured from $pin."
    }
  }
}
read_budgets

# Group roots with the copies that the tree builder cloned from them
set clock_group_roots [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clone_\d+_)?(clock_group_[a-z0-9_]+)$} [$inst getName] -> clone group]} {
    dict lappend clock_group_roots $group $inst
  }
}
if {![dict size $clock_group_roots]} {
  utl::error FLW 280 "The routed top has no clock group roots."
}

# Clock arrival at a pin at a corner, midway between early and late, in ps
proc eco_clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]
          && $path_corner eq $corner} {
        lappend values [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

# Clock pins of the registers below a net, through buffers, and the clock
# gates met on the way
proc eco_tree_sinks {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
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

# Sum of the SS and FF mean arrivals over at most 64 of the clock pins
proc eco_unit_arrival {iterms} {
  set step [expr {max(1, [llength $iterms] / 64)}]
  set sum 0.0
  foreach corner {ss ff} {
    set values {}
    for {set index 0} {$index < [llength $iterms]} {incr index $step} {
      set iterm [lindex $iterms $index]
      set value [eco_clock_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      return ""
    }
    set sum [expr {$sum + [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $sum
}

# Buffers straight above a clock input that drive nothing else
proc eco_chain_above {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set loads 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || [llength [$net getBTerms]]} {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# Insertion delay of the tile's timing view at a corner, in ps
proc eco_tile_insertion {corner} {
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
        utl::error FLW 283 "$file gives no ${type}_clock_tree_path for the tile clock pin."
      }
      lappend paths $value
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  }
  utl::error FLW 283 "No mxu_tile view for the $corner corner among the macro views."
}
set tile_insertion [expr {[eco_tile_insertion ss] + [eco_tile_insertion ff]}]

# Units: the registers that a group root clocks directly, those behind each
# of its clock gates and each tile, each with the chain that only it sits
# below and the chain of its group
proc eco_units {} {
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} {
      continue
    }
    set clock_pin [$inst findITerm core_clk]
    set mean [eco_unit_arrival [list $clock_pin]]
    if {$mean eq ""} {
      utl::error FLW 284 "No clock arrival at [$inst getName]/core_clk."
    }
    lappend units [list [$inst getName] tile [expr {$mean + $::tile_insertion}] [eco_chain_above $clock_pin] {}]
  }
  dict for {name roots} $::clock_group_roots {
    set registers {}
    set gates {}
    set chain {}
    foreach root $roots {
      lassign [eco_tree_sinks [[$root findITerm Y] getNet]] root_registers root_gates
      lappend registers {*}$root_registers
      lappend gates {*}$root_gates
      lappend chain {*}[eco_chain_above [$root findITerm A]]
    }
    set unit_list {}
    if {[llength $registers]} {
      lappend unit_list [list free $registers]
    }
    foreach gate $gates {
      set gate_registers [lindex [eco_tree_sinks [[$gate findITerm GCLK] getNet]] 0]
      if {[llength $gate_registers]} {
        lappend unit_list [list $gate $gate_registers]
      }
    }
    foreach unit $unit_list {
      lassign $unit part unit_registers
      set own {}
      if {$part ne "free" && $part ne "tile"} {
        set own [eco_chain_above [$part findITerm CLK]]
      }
      set mean [eco_unit_arrival $unit_registers]
      if {$mean ne ""} {
        lappend units [list $name $part $mean $own $chain]
      }
    }
  }
  return $units
}

# Move one buffer of a chain by a flavor, slower or faster, or report that
# none is left to move
proc eco_shift_one {chain direction} {
  set order {R L SL}
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base tag]} {
      continue
    }
    set index [expr {[lsearch -exact $order $tag] + ($direction eq "slower" ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $order]} {
      continue
    }
    set other [[ord::get_db] findMaster ${base}[lindex $order $index]]
    if {$other ne "NULL"} {
      $inst swapMaster $other
      return 1
    }
  }
  return 0
}

# Move each group's chain by its unit nearest the target, then each gate's
# and tile's own chain by what is left, at about step ps (SS plus FF) a
# swap, so that a round stops short of the target
proc eco_shift_units {units target direction step} {
  set sign [expr {$direction eq "slower" ? 1.0 : -1.0}]
  set group_distance [dict create]
  foreach unit $units {
    lassign $unit name part mean
    set distance [expr {$sign * ($target - $mean)}]
    if {![dict exists $group_distance $name] || $distance < [dict get $group_distance $name]} {
      dict set group_distance $name $distance
    }
  }
  set swaps 0
  set group_shift [dict create]
  dict for {name distance} $group_distance {
    set chain [lindex [lsearch -inline -index 0 $units $name] 4]
    set done 0
    for {set index 0} {$index < int($distance / $step)} {incr index} {
      if {![eco_shift_one $chain $direction]} {
        break
      }
      incr done
    }
    dict set group_shift $name [expr {$done * $step}]
    incr swaps $done
  }
  foreach unit $units {
    lassign $unit name part mean own
    if {$part eq "free" || ![llength $own]} {
      continue
    }
    set left [expr {$sign * ($target - $mean) - [dict get $group_shift $name]}]
    for {set index 0} {$index < int($left / $step)} {incr index} {
      if {![eco_shift_one $own $direction]} {
        break
      }
      incr swaps
    }
  }
  return $swaps
}

# Rounds: the units later than the median sped up by faster flavors, then
# every unit slowed to the latest by slower ones
set swaps 0
for {set round 0} {$round < $::env(ECO_CLOCK_ROUNDS)} {incr round} {
  sta::worst_slack -max
  set units [eco_units]
  set means [lsort -real [lmap unit $units {lindex $unit 2}]]
  set target [lindex $means end]
  set earliest [lindex $means 0]
  utl::info FLW 281 [format "Clock balance round %d (ss plus ff): %d units from %.1f to %.1f ps." \
    $round [llength $units] $earliest $target]
  if {$round == 0} {
    foreach unit [lsort -real -index 2 $units] {
      lassign $unit name part mean
      utl::info FLW 285 [format "Unit %s %s at %.1f ps." $name \
        [expr {$part in {free tile} ? $part : [$part getName]}] $mean]
    }
    set round_swaps [eco_shift_units $units [lindex $means [expr {[llength $means] / 2}]] faster \
      $::env(ECO_CLOCK_FAST_STEP_PS)]
  } elseif {$target - $earliest <= $tolerance} {
    break
  } else {
    set round_swaps [eco_shift_units $units $target slower $::env(ECO_CLOCK_SLOW_STEP_PS)]
  }
  incr swaps $round_swaps
  if {$round > 0 && !$round_swaps} {
    break
  }
}
utl::info FLW 282 "Moved $swaps clock buffers by a flavor to balance the routed clock."

# Drivers of the pins over the slew limit at SS go to a faster flavor of
# the same footprint, which leaves every wire as it is. Run M's routed top
# had 160 such pins (worst 409 ps against 320 ps), on nets that global
# routing's estimate had given about a fifth less capacitance. Flops, clock
# gates and latches keep their flavor, as in the swaps that follow. A swap on
# a hold path under the hold floor (zero, or the worst hold slack before
# these swaps if that is lower) is given back.
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner ss
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc eco_faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base tag]} {
    return ""
  }
  set order {R L SL}
  set allowed [lmap vt $::flow_vts {dict get $::vt_tag $vt}]
  foreach next [lrange $order [expr {[lsearch -exact $order $tag] + 1}] end] {
    if {$next in $allowed} {
      set other [[ord::get_db] findMaster ${base}${next}]
      if {$other ne "NULL"} {
        return $other
      }
    }
  }
  return ""
}
set hold_floor [expr {min(0.0, [sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]
set slew_swaps 0
for {set round 0} {$round < $::env(ECO_SLEW_ROUNDS)} {incr round} {
  set pins [eco_slew_pins]
  set changes [dict create]
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      # The timer's name of a cell whose database name holds escaped
      # brackets is not that name, so the cell is found through the timer
      set sta_inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $sta_inst]
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || $inst eq "" || [dict exists $changes $inst_name]} {
        continue
      }
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] || [$master isBlock]} {
        continue
      }
      set faster [eco_faster [$master getName]]
      if {$faster ne ""} {
        dict set changes $inst_name [list $master $faster $inst]
        $inst swapMaster $faster
      }
    }
  }
  if {![dict size $changes]} {
    break
  }
  set restored 0
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $hold_floor] {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $changes $name]} {
          [lindex [dict get $changes $name] 2] swapMaster [lindex [dict get $changes $name] 0]
          dict unset changes $name
          incr restored
        }
      }
    }
  }
  incr slew_swaps [dict size $changes]
  utl::info FLW 286 [format "Slew round %d: %d pins over the limit at SS, %d drivers to a faster flavor (%d given back for hold), SS setup WNS %.1f ps, hold WNS %.1f ps (SS and FF)." \
    $round [llength $pins] [dict size $changes] $restored [sta::worst_slack -corner ss -max] \
    [expr {min([sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]]
  if {![dict size $changes]} {
    break
  }
}
utl::info FLW 287 "Swapped $slew_swaps slew drivers to a faster flavor; [llength [eco_slew_pins]] pins over the limit at SS remain."

# Launch registers of the setup paths under ECO_LAUNCH_SLACK_PS at SS to a
# faster flavor. The stage's setup rounds below take only combinational
# cells, since a faster clock-to-output can break scan shift hold; here a
# register keeps its swap only where no hold path at either corner falls
# under the hold floor (zero, or the worst hold slack before the swaps if
# that is lower). A long path whose cells are all SLVT already, such as
# the check unit's column vectors into the checksum SRAM's write data,
# then still gains its launch register's clock-to-output.
set launch_swaps 0
for {set round 0} {$round < $::env(ECO_LAUNCH_ROUNDS)} {incr round} {
  set hold_floor [expr {min(0.0, [sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]
  set changes [dict create]
  foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $::env(ECO_LAUNCH_SLACK_PS)] {
    # The path's pins run from the endpoint back to the launch point
    # (names from the timer escape brackets, so take the database's)
    set db_inst NULL
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [get_property $pin direction] eq "output"
          && [regexp {^(SDF|DFF|ICG|DHL|DLL)} [get_property $inst ref_name]]} {
        set db_inst [sta::sta_to_db_inst $inst]
        break
      }
    }
    if {$db_inst eq "NULL" || $db_inst eq ""} {
      continue
    }
    set name [$db_inst getName]
    if {[dict exists $changes $name]} {
      continue
    }
    set master [$db_inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} {
      continue
    }
    set faster [eco_faster [$master getName]]
    if {$faster ne ""} {
      dict set changes $name [list $master $faster]
      $db_inst swapMaster $faster
    }
  }
  if {![dict size $changes]} {
    break
  }
  set restored 0
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max [expr {$hold_floor - 0.05}]] {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || $db_inst eq ""} {
          continue
        }
        set name [$db_inst getName]
        if {[dict exists $changes $name]} {
          $db_inst swapMaster [lindex [dict get $changes $name] 0]
          dict unset changes $name
          incr restored
        }
      }
    }
  }
  incr launch_swaps [dict size $changes]
  utl::info FLW 299 [format "Launch round %d: %d registers to a faster flavor (%d given back for hold), SS setup WNS %.1f ps, hold WNS %.1f ps (SS and FF)." \
    $round [dict size $changes] $restored [sta::worst_slack -corner ss -max] \
    [expr {min([sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]]
  if {![dict size $changes]} {
    break
  }
}
utl::info FLW 299 "Swapped $launch_swaps launch registers to a faster flavor."

# Launch registers of the hold paths under zero at SS or FF to a slower
# flavor, where the register's setup paths at SS keep ECO_SETUP_MARGIN_PS.
# A scan stitch from one clock unit into another has no gate between the
# registers, so the stage's hold rounds below find nothing to slow on it.
proc eco_slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base tag]} {
    return ""
  }
  set order {R L SL}
  set allowed [lmap vt $::flow_vts {dict get $::vt_tag $vt}]
  for {set index [expr {[lsearch -exact $order $tag] - 1}]} {$index >= 0} {incr index -1} {
    set next [lindex $order $index]
    if {$next in $allowed} {
      set other [[ord::get_db] findMaster ${base}${next}]
      if {$other ne "NULL"} {
        return $other
      }
    }
  }
  return ""
}
set hold_launch_swaps 0
for {set round 0} {$round < $::env(ECO_LAUNCH_ROUNDS)} {incr round} {
  set changes [dict create]
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max 0] {
      set db_inst NULL
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [get_property $pin direction] eq "output"
            && [regexp {^(SDF|DFF|ICG|DHL|DLL)} [get_property $inst ref_name]]} {
          set db_inst [sta::sta_to_db_inst $inst]
          break
        }
      }
      if {$db_inst eq "NULL" || $db_inst eq ""} {
        continue
      }
      set name [$db_inst getName]
      set master [$db_inst getMaster]
      if {[dict exists $changes $name] || ![regexp {^(SDF|DFF)} [$master getName]]} {
        continue
      }
      set slower [eco_slower [$master getName]]
      if {$slower ne ""} {
        dict set changes $name [list $master $slower $inst]
        $db_inst swapMaster $slower
      }
    }
  }
  if {![dict size $changes]} {
    break
  }
  # Give back a swap whose register now launches a setup path under the margin
  set restored 0
  dict for {name masters} $changes {
    set db_inst [$block findInst $name]
    set pins [get_pins -quiet -of_objects [lindex $masters 2] -filter "direction == output"]
    if {![llength $pins]} {
      continue
    }
    set worst [lindex [find_timing_paths -path_delay max -corner ss -through $pins -group_path_count 1 -endpoint_path_count 1] 0]
    if {$worst ne "" && [$worst slack] * 1e12 < $::env(ECO_SETUP_MARGIN_PS)} {
      $db_inst swapMaster [lindex $masters 0]
      dict unset changes $name
      incr restored
    }
  }
  incr hold_launch_swaps [dict size $changes]
  utl::info FLW 299 [format "Hold launch round %d: %d registers to a slower flavor (%d given back for setup), hold WNS %.1f ps at SS and %.1f ps at FF, SS setup WNS %.1f ps." \
    $round [dict size $changes] $restored [sta::worst_slack -corner ss -min] [sta::worst_slack -corner ff -min] \
    [sta::worst_slack -corner ss -max]]
  if {![dict size $changes]} {
    break
  }
}
utl::info FLW 299 "Swapped $hold_launch_swaps launch registers to a slower flavor for hold."

# Read the budgets again from the arrivals that the swaps above left, and
# report the layout as the ECO's repair starts from it
read_budgets
report_stage 7_eco_budgets
report_checks -path_delay max -corner ss -through [get_ports {cmd_sts_ready dr_ready}] \
  -group_path_count 100 -endpoint_path_count 1 -format end > $::reports/7_eco_budgets_ports.rpt

# Keep the ECO's hold rounds off the gates that paths from the two ready
# inputs share: the input buffers and any gate whose fan-out reaches more
# than one register or clock gate. Slowing one of them for the hold of one
# register takes the setup of every path through it, and a swap is given
# back only when setup falls under the stage's worst slack, which another
# path may hold lower. Gates that lead to one register alone may be slowed.
proc eco_sequential {master} {
  return [expr {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || ![regexp {_ASAP7_75t_} $master]}]
}
# Registers, clock gates and macros that a gate's outputs reach through
# combinational cells, memoized in ::eco_reach
proc eco_reached {inst} {
  set name [$inst getName]
  if {[info exists ::eco_reach($name)]} {
    return $::eco_reach($name)
  }
  set ::eco_reach($name) {}
  set ends [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set next [$sink getInst]
      if {[eco_sequential [[$next getMaster] getName]]} {
        dict set ends [$next getName] 1
      } else {
        foreach end [eco_reached $next] {
          dict set ends $end 1
        }
      }
    }
  }
  set ::eco_reach($name) [dict keys $ends]
  return $::eco_reach($name)
}
set ::eco_hold_kept_cells [dict create]
foreach port {cmd_sts_ready dr_ready} {
  set nets [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[dict exists $seen [$inst getName]] || [eco_sequential [[$inst getMaster] getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[llength [eco_reached $inst]] > 1} {
        dict set ::eco_hold_kept_cells [$inst getName] 1
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
}
if {![dict size $::eco_hold_kept_cells]} {
  utl::error FLW 298 "No gate is shared by the paths from cmd_sts_ready and dr_ready."
}
utl::info FLW 298 "The hold rounds keep the flavor of [dict size $::eco_hold_kept_cells] gates that paths from the ready inputs share: [lsort [dict keys $::eco_hold_kept_cells]]"
