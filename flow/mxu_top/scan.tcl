# mxu_top scan chains

set block [ord::get_db_block]

# Find the synchronizer stages: each first stage by its name, each second
# stage as the flop that the first stage drives through inverters at most,
# with the number of those inverters
proc driven_flops {inst} {
  set found {}
  set nets [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverters
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[string match SDFH* $load_master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [list $load $inverters]
      } elseif {[regexp {^INV} $load_master]} {
        lappend nets [list [[$load findITerm Y] getNet] [expr {$inverters + 1}]]
      } elseif {[regexp {^(BUF|HB)} $load_master]} {
        lappend nets [list [[$load findITerm Y] getNet] $inverters]
      }
    }
  }
  return $found
}

# Follow a pin back through buffers and inverters to an input port, and
# return the port's name and the number of inverters, or nothing
proc source_port {iterm} {
  set inverters 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverters]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
      return {}
    }
    if {$kind eq "INV"} {
      incr inverters
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# A scan flop takes its scan input while scan_en is high and drives the
# inverse on QN. Each stage of a synchronizer that reads a reset port, and
# the core reset's delay register behind its second stage, is tied to the
# value that it holds while the port is high, so that after a scan load both
# domains are out of reset from the first capture edge. A stage shifted to 0
# had held its domain in reset for two capture edges, in which every
# register with a reset took its reset value. Every other stage is tied low.
set sync_stages {}
set tie_values [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match *stage1* [$inst getName]]} {
    continue
  }
  set seconds [driven_flops $inst]
  if {[llength $seconds] != 1} {
    utl::error FLW 192 "The synchronizer stage [$inst getName] drives [llength $seconds] flops, not one second stage."
  }
  lassign [lindex $seconds 0] second between
  lappend sync_stages $inst $second
  set source [source_port [$inst findITerm D]]
  if {[llength $source] == 0 || [lindex $source 0] ni {core_rst_n ring_rst_n}} {
    continue
  }
  lassign $source port before
  set first_value [expr {(1 + $before) % 2}]
  set second_value [expr {(1 - $first_value + $between) % 2}]
  dict set tie_values $inst $first_value
  dict set tie_values $second $second_value
  set held "[$inst getName] $first_value, [$second getName] $second_value"
  foreach entry [driven_flops $second] {
    lassign $entry delay after
    if {[string match *rst_sync_n* [$delay getName]]} {
      lappend sync_stages $delay
      dict set tie_values $delay [expr {(1 - $second_value + $after) % 2}]
      append held ", [$delay getName] [dict get $tie_values $delay]"
    }
  }
  utl::info FLW 181 "Scan inputs of the $port synchronizer tied for a high reset: $held."
}

# Keep the synchronizer stages off the chains, each scan input on a tie cell
# of its own beside the flop. Tying it to the data input would fork the chain
# that drives the synchronizer. A cell never shares its name with a net,
# because the parasitics reader then takes the net's nodes for its pins.
set tie_cells [dict create 0 [list [[ord::get_db] findMaster [cell_name TIELOx1]] L low] \
  1 [list [[ord::get_db] findMaster [cell_name TIEHIx1]] H high]]
foreach inst $sync_stages {
  set value [expr {[dict exists $tie_values $inst] ? [dict get $tie_values $inst] : 0}]
  lassign [dict get $tie_cells $value] tie_master tie_pin level
  set tie [odb::dbInst_create $block $tie_master "[$inst getName]_scan_tie"]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$inst getName]_scan_$level"]
  [$tie findITerm $tie_pin] connect $net
  [$inst findITerm SI] connect $net
}
utl::info FLW 180 "Left [llength $sync_stages] synchronizer stages off the scan chains, [llength [lsearch -all [dict values $tie_values] 1]] of them tied high."

# Sort the other scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $sync_stages $inst] < 0} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# Whether a net reaches a tile pin, through the repeaters that placement added
proc reaches_tile {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "mxu_tile"} {
        return 1
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# The tiles' chains are wired to their ports in the RTL. The ports that reach
# no tile serve the top's own chains, the highest bit the ring domain's.
set inputs {}
set outputs {}
set bit_pattern {\[*\]}
foreach scan_input [scan_port_bits $block $::env(SCAN_INPUT_PORT)$bit_pattern] \
  scan_output [scan_port_bits $block $::env(SCAN_OUTPUT_PORT)$bit_pattern] {
  if {![reaches_tile [$scan_input getNet]]} {
    lappend inputs $scan_input
    lappend outputs $scan_output
  }
}

# Group the flops by the net on their clock pin, the clock gate's output or
# the clock itself, so that chain neighbours share a branch of the tree
set clock_groups [dict create]
dict for {clock members} $domains {
  foreach inst $members {
    dict set clock_groups $inst [[[$inst findITerm CLK] getNet] getName]
  }
}

# End the chains on port registers. Sign-off counts the flops next to the
# scan ports as port registers in func, so they hang on the port registers'
# subtree of the clock, which the clock trunk builds.
source $::env(FLOW_DIR)/mxu_top/clock.tcl
set chain_ends [dict create]
foreach iterm [port_registers {scan_*}] {
  dict set chain_ends [$iterm getInst] 1
}

# Stitch each domain on its own ports
foreach {clock first last} [list core_clk 0 end-1 ring_clk end end] {
  if {![dict exists $domains $clock]} {
    utl::error FLW 181 "No scan flops in the $clock domain."
  }
  set members [dict get $domains $clock]
  set domain_inputs [lrange $inputs $first $last]
  set domain_outputs [lrange $outputs $first $last]
  set limit [expr {[llength $domain_inputs] * $::env(SCAN_MAX_LENGTH)}]
  if {[llength $members] > $limit} {
    utl::warn FLW 182 "[llength $members] $clock scan flops exceed [llength $domain_inputs] chains of $::env(SCAN_MAX_LENGTH)."
  }
  set lengths [stitch_stripes $members $domain_inputs $domain_outputs $clock_groups $chain_ends]
  utl::info FLW 183 "Stitched [llength $members] $clock scan flops into [llength $domain_inputs] chains of $lengths."
  dict unset domains $clock
}
if {[dict size $domains] > 0} {
  utl::error FLW 184 "Scan flops on clocks outside the chains: [dict keys $domains]."
}

# Split items {iterm x y} into groups of at most a size, halving the longer side
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# Buffer the scan enable as a tree. Left to repair, its 7,900 loads became
# one chain of seventy buffers, 1.5 ns long. Take its loads off the buffers
# that placement put on it, and remove those. Each level then groups its
# loads by location and drives each group from a buffer at the load nearest
# the group's centre, until the port drives few enough.
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set loads {}
set buffers {}
set nets [list $enable_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
}
foreach item $loads {
  [lindex $item 0] disconnect
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach item $loads {
  [lindex $item 0] connect $enable_net
}
set level 0
foreach {size base} $::env(SCAN_ENABLE_TREE) {
  if {[llength $loads] <= $size} {
    break
  }
  set master [[ord::get_db] findMaster [cell_name $base]]
  set drivers {}
  set index 0
  foreach group [split_groups $loads $size] {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set site [lindex [lsort -real -index 3 [lmap item $group {
      list {*}$item [expr {abs([lindex $item 1] - $centre_x) + abs([lindex $item 2] - $centre_y)}]
    }]] 0]
    set name scan_enable_${level}_[incr index]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation [lindex $site 1] [lindex $site 2]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    lappend drivers [list [$buffer findITerm A] [lindex $site 1] [lindex $site 2]]
  }
  foreach driver $drivers {
    [lindex $driver 0] connect $enable_net
  }
  utl::info FLW 185 "Scan enable level $level: [llength $loads] loads in [llength $drivers] groups under $base."
  set loads $drivers
  incr level
}
