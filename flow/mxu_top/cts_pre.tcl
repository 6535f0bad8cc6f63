# mxu_top clock trunk

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Take the SRAM and tile clock pins off the clock net. The tree builder puts
# macros on a tree of their own and pads the registers to match it, which
# clocked the SRAMs apart from the registers that talk to them. The trunk
# below reaches the tile pins, and cts_post.tcl hangs each SRAM where the
# tree arrives with its input registers.
set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach inst [macro_insts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [$inst getName]
  } elseif {$master eq "mxu_tile"} {
    set iterm [$inst findITerm core_clk]
    lappend ::tile_clock_pins [$inst getName]
  } else {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    utl::error FLW 210 "[$inst getName] is not clocked by core_clk."
  }
  $iterm disconnect
}
utl::info FLW 211 "Took [llength $::sram_clock_pins] SRAM and [llength $::tile_clock_pins] tile clock pins off core_clk for the tree."

source $::env(FLOW_DIR)/mxu_top/clock.tcl

# Find the array and its channels from the tiles
set upper_pins {}
set lower_pins {}
set tile_boxes {}
foreach name $::tile_clock_pins {
  set inst [$block findInst $name]
  lappend tile_boxes [$inst getBBox]
}
set array_x0 [expr {[tcl::mathfunc::min {*}[lmap box $tile_boxes {$box xMin}]] / $dbu}]
set array_x1 [expr {[tcl::mathfunc::max {*}[lmap box $tile_boxes {$box xMax}]] / $dbu}]
set array_y0 [expr {[tcl::mathfunc::min {*}[lmap box $tile_boxes {$box yMin}]] / $dbu}]
set array_y1 [expr {[tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMax}]] / $dbu}]
set middle_y [expr {($array_y0 + $array_y1) / 2.0}]
foreach name $::tile_clock_pins {
  set iterm [[$block findInst $name] findITerm core_clk]
  lassign [iterm_xy $iterm] x y
  if {$y / $dbu > $middle_y} {
    lappend upper_pins [list [expr {$x / $dbu}] $iterm]
  } else {
    lappend lower_pins [list [expr {$x / $dbu}] $iterm]
  }
}
set upper_pins [lsort -real -index 0 $upper_pins]
set lower_pins [lsort -real -index 0 $lower_pins]
if {[llength $upper_pins] != 4 || [llength $lower_pins] != 4} {
  utl::error FLW 219 "Expected four upper and four lower tile clock pins."
}
set upper_y0 [tcl::mathfunc::min {*}[lmap box $tile_boxes {
  expr {[$box yMin] / $dbu > $middle_y ? [$box yMin] / $dbu : 1e9}}]]
set lower_y1 [tcl::mathfunc::max {*}[lmap box $tile_boxes {
  expr {[$box yMax] / $dbu < $middle_y ? [$box yMax] / $dbu : -1e9}}]]
set strip_y [expr {$array_y1 + 1.0}]
set channel_y [expr {($lower_y1 + $upper_y0) / 2.0 - 0.5}]
set west_x [expr {$array_x0 - 3.0}]

# Root of the trunk beside the clock port
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set core_clk [$block findNet core_clk]
set root [add_clock_buffer clock_trunk_root BUFx16f 2.0 $root_y $core_clk]

# Build an H-tree along a channel: from its west end to the middle of the
# four tile pins, to the middle of each pair and to each pin's column, so
# that the four columns are reached through equal wire
proc channel_tree {name y feed pins} {
  set xs [lmap pin $pins {lindex $pin 0}]
  set west [add_clock_buffer clock_trunk_${name} BUFx16f $::west_x $y $feed]
  set middle [add_clock_buffer clock_trunk_${name}_middle BUFx16f \
    [expr {([lindex $xs 1] + [lindex $xs 2]) / 2.0}] $y $west]
  set columns {}
  foreach pair {0 1} {
    set left [lindex $xs [expr {2 * $pair}]]
    set right [lindex $xs [expr {2 * $pair + 1}]]
    set branch [add_clock_buffer clock_trunk_${name}_pair_$pair BUFx16f [expr {($left + $right) / 2.0}] $y $middle]
    foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      lappend columns [add_clock_buffer clock_trunk_${name}_column_$column BUFx12f [lindex $xs $column] $y $branch]
    }
  }
  return $columns
}

# Reach the upper tiles along the north strip and the lower tiles along the
# row channel. On the first pass the lower tiles hung from the strip over the
# upper tiles, where M7 is full of the lower tiles' signals, and the router
# took that net round the array on M4 and M5 (7.2 kohm, 520 ps of slew).
set north_columns [channel_tree north $strip_y $root $upper_pins]
set row_columns [channel_tree row $channel_y $root $lower_pins]
foreach column {0 1 2 3} {
  lassign [lindex $upper_pins $column] x iterm
  $iterm connect [add_clock_buffer tile_clock_upper_$column BUFx4f $x $strip_y [lindex $north_columns $column]]
  lassign [lindex $lower_pins $column] x iterm
  $iterm connect [add_clock_buffer tile_clock_lower_$column BUFx4f $x $channel_y [lindex $row_columns $column]]
}

# Sort the other sinks into register groups: the port registers with the
# clock gates that clock them by their nearest edge, the north strip by
# column, the west block and the south strip. One port group for every edge
# put its root at (154, 281) um, between the command ports on the west edge
# and the stream ports on the north edge, and its wires to both read 350 ps
# at global routing against 200 ps on the placement's estimate. The port
# groups also take the registers and clock gates that an input port reaches
# through logic (port_cone_registers), such as those behind a ready input,
# since they capture within the same budget.
set port_pins [lsort -unique [concat [port_registers] [port_cone_registers 1]]]
set ::port_clock_pins $port_pins
set port_gates [dict create]
foreach iterm $port_pins {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict set port_gates [$driver getInst] 1
  }
}
set column_edges [lmap pin [lrange $upper_pins 1 end] {
  expr {[lindex $pin 0] - ([lindex $upper_pins 1 0] - [lindex $upper_pins 0 0]) / 2.0}
}]
set groups [dict create]
foreach iterm [$core_clk getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq [$block findInst clock_trunk_root]} {
    continue
  }
  lassign [iterm_xy $iterm] x y

  # Move each clock gate to the centre of its registers, which the placer
  # left near its enable: a gate in the strip over registers in the west
  # block put 766 ps on the clock of the checksum vectors
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clocked [lmap sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      iterm_xy $sink
    }]
    if {[llength $clocked] > 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $clocked {lindex $point 0}]] / [llength $clocked]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $clocked {lindex $point 1}]] / [llength $clocked]}]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
  }
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  if {$iterm in $port_pins || [dict exists $port_gates $inst]} {
    set die [$block getDieArea]
    set edges [dict create west $x east [expr {[$die xMax] / $dbu - $x}] \
      south $y north [expr {[$die yMax] / $dbu - $y}]]
    set group port_[lindex [lsort -real -stride 2 -index 1 $edges] 0]
  } elseif {$y >= $array_y1 - 1.0 && $x >= $array_x0} {
    set group north_[llength [lmap edge $column_edges {if {$x > $edge} {set edge} else continue}]]
  } elseif {$y < $array_y0} {
    set group south
  } else {
    set group west
  }
  dict lappend groups $group $iterm
}

# Split each port group where its sinks, in order along its edge, leave a
# gap wider than CTS_PORT_GROUP_GAP_UM, so that each part has a root of its
# own among its sinks. The north port group holds the status FIFO's
# registers in the west and the drain collector's in the east; from one
# root between them its tree would run along the north strip, the top's most
# crowded routing area.
set gap [expr {$::env(CTS_PORT_GROUP_GAP_UM) * $dbu}]
foreach group [dict keys $groups] {
  if {![regexp {^port_(north|south|west|east)$} $group -> edge]} {
    continue
  }
  set axis [expr {$edge in {north south} ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap iterm [dict get $groups $group] {
    list [lindex [iterm_xy $iterm] $axis] $iterm
  }]]
  set parts {}
  set part {}
  set last ""
  foreach item $ordered {
    lassign $item position iterm
    if {$last ne "" && $position - $last > $gap} {
      lappend parts $part
      set part {}
    }
    lappend part $iterm
    set last $position
  }
  lappend parts $part
  if {[llength $parts] > 1} {
    dict unset groups $group
    set index 0
    foreach part $parts {
      dict set groups ${group}_$index $part
      incr index
    }
    utl::info FLW 297 [format "Port group %s split into %d at gaps over %.0f um along its edge." \
      $group [llength $parts] $::env(CTS_PORT_GROUP_GAP_UM)]
  }
}

# Drive each group from a root at its centre, fed from the trunk: the strip's
# column groups from their column, each port group from the trunk buffer
# nearest its centre, the west block and the south strip from the root
set trunk_buffers [lmap inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} continue
  set inst
}]
set ::clock_group_roots {}
set ::clock_nets {}
dict for {group iterms} $groups {
  set xs [lmap iterm $iterms {lindex [iterm_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_xy $iterm] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
  if {[regexp {^north_(\d)$} $group -> column]} {
    set feed [lindex $north_columns $column]
  } elseif {[string match port_* $group]} {
    set nearest ""
    foreach inst $trunk_buffers {
      lassign [$inst getLocation] trunk_x trunk_y
      set distance [expr {abs($trunk_x / $dbu - $x) + abs($trunk_y / $dbu - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    set feed [[$nearest findITerm Y] getNet]
  } else {
    set feed $root
  }
  set net [add_clock_buffer clock_group_$group BUFx12f $x $y $feed]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_group_roots clock_group_$group
  lappend ::clock_nets [$net getName]
  utl::info FLW 218 [format "Clock group %s: %d sinks, root at (%.1f, %.1f)." $group [llength $iterms] $x $y]
}

# Let the tree builder work below the group roots, every clock gate and the
# ring clock
set ring_clk [[$block findBTerm ring_clk] getNet]
lappend ::clock_nets [$ring_clk getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend ::clock_nets [$net getName]
    }
  }
}
utl::info FLW 220 "Trunk placed; the tree builder works below [llength $::clock_nets] nets."
