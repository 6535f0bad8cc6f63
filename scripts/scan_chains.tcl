# Scan chain trace

source [file dirname [info script]]/checks_design.tcl
suppress_message ORD 2011

set check "scan check"
set level $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)
set max_length [expr {[info exists ::env(CHECK_MAX_LENGTH)] ? $::env(CHECK_MAX_LENGTH) : 600}]
set macro_lefs [expr {[info exists ::env(CHECK_MACRO_LEFS)] ? $::env(CHECK_MACRO_LEFS) : {}}]
set block [open_design $check $design $level $macro_lefs]

# Read the tile's own chains, which a chain of the top passes whole
set tile_chains [dict create]
if {[info exists ::env(CHECK_TILE_CHAINS)]} {
  set tile_file $::env(CHECK_TILE_CHAINS)
  if {![file exists $tile_file]} {
    check_fail $check "the tile's chains $tile_file do not exist, so run the tile first"
  }
  if {[file mtime $tile_file] < [file mtime $::env(CHECK_TILE_DESIGN)]} {
    check_fail $check "$tile_file is older than $::env(CHECK_TILE_DESIGN), so run the tile again"
  }
  set channel [open $tile_file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
      dict set tile_chains [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $channel
  puts "$check: read [dict size $tile_chains] tile chains from $tile_file"
}

# Find where a net leads along the chain: scan inputs of scan flops and
# tiles and scan output ports, through buffers and inverters, counting the
# inverters. Functional loads of a flop's output are left aside.
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverters
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst $inverters]
      } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*} $pin]} {
        lappend found [list tile $iterm $inverters]
      } elseif {[regexp {^(BUF|HB)} $master_name] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverters]
      } elseif {[regexp {^INV} $master_name] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
      }
    }
  }
  return $found
}

# Count the level's flops
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master_name]} {
    incr plain_flops
  }
}
puts "$check: $level has $scan_flops scan flops and $plain_flops flops without scan"

# Follow each chain from its scan input to the port it ends on
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
if {[llength $inputs] == 0} {
  check_fail $check "$level has no scan_in port"
}
set chains {}
set problems {}
set on_chains 0
foreach entry [lsort -integer -index 0 $inputs] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set length 0
  set own_flops 0
  set inverters 0
  set end ""
  set passed {}
  set faulted 0
  while {$net ne "NULL" && $own_flops <= $scan_flops} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] kind object path_inverters
    incr inverters $path_inverters
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "tile"} {
      set tile [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> tile_index
      if {![dict exists $tile_chains $tile_index]} {
        lappend problems "scan_in\[$index\] reaches chain $tile_index of [$tile getName], which the tile's chains do not list"
        set faulted 1
        break
      }
      # Take the tile chain's length and sense as the tile run traced them
      lassign [dict get $tile_chains $tile_index] tile_length tile_parity
      incr length $tile_length
      incr inverters $tile_parity
      lappend passed "[$tile getName] chain $tile_index"
      set net [[$tile findITerm "scan_out\[$tile_index\]"] getNet]
      continue
    }
    incr length
    incr own_flops
    set net [[$object findITerm QN] getNet]
  }
  if {$faulted} {
    continue
  }
  if {$end eq ""} {
    set where [expr {$net eq "NULL" ? "an unconnected output" : "net [$net getName] with [llength [chain_loads $net]] chain loads"}]
    lappend problems "scan_in\[$index\] stops after $length flops at $where"
    continue
  }
  # Each flop inverts, because the scan flop has QN only
  set parity [expr {($own_flops + $inverters) % 2}]
  lappend chains [list $index $length $inverters $parity $end [join $passed {, }]]
  incr on_chains $own_flops
  if {$length > $max_length} {
    lappend problems "chain $index has $length flops, above $max_length"
  }
}

# Report the chains
puts [format "%s: %-6s %-14s %-15s %7s %10s  %-8s  %s" $check chain input output length inverters sense through]
foreach chain $chains {
  lassign $chain index length inverters parity end through
  puts [format "%s: %-6d %-14s %-15s %7d %10d  %-8s  %s" $check $index "scan_in\[$index\]" $end \
    $length $inverters [expr {$parity ? "inverted" : "true"}] $through]
}
puts "$check: $on_chains of the $scan_flops scan flops of $level are on the [llength $chains] chains"

# Write the netlist for the shift simulation, then the chains, which the
# top's run must find newer than the tile netlist
if {[info exists ::env(CHECK_NETLIST_OUT)]} {
  write_verilog $::env(CHECK_NETLIST_OUT)
  puts "$check: wrote $::env(CHECK_NETLIST_OUT)"
}
if {[info exists ::env(CHECK_CHAINS_OUT)]} {
  set channel [open $::env(CHECK_CHAINS_OUT) w]
  foreach chain $chains {
    lassign $chain index length inverters parity
    puts $channel "$index $length $parity"
  }
  close $channel
}

foreach problem $problems {
  puts "$check: $problem"
}
if {[llength $problems] > 0 || [llength $chains] == 0} {
  check_fail $check "[llength $problems] chain faults in $level"
}
set lengths [lsort -integer [lmap chain $chains {lindex $chain 1}]]
puts [format "%s: traced %d chains of %d to %d flops (at most %d)" $check [llength $chains] \
  [lindex $lengths 0] [lindex $lengths end] $max_length]

# Find the synchronizers of each reset pin. Every flop whose D pin the pin
# reaches through buffers and inverters is a first stage, and a stage's QN
# leads the same way to the next stages, the flops of the same instance
# (the name up to its last /). The shift bench watches the QN net of every
# stage through the capture edge after the load.
proc data_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Name of an object as the written netlist declares it. A netlist read back
# from Verilog keeps the escape of each hierarchy separator.
proc plain_name {object} {
  return [string map {\\/ /} [$object getName]]
}

proc instance_path {inst} {
  set name [plain_name $inst]
  set cut [string last / $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

if {[info exists ::env(CHECK_RESET_PORTS)]} {
  set stages {}
  foreach port_name $::env(CHECK_RESET_PORTS) {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
      check_fail $check "$level has no port $port_name"
    }
    set firsts [data_loads [$bterm getNet]]
    if {[llength $firsts] == 0} {
      check_fail $check "$port_name reaches no flop"
    }
    foreach first $firsts {
      set path [instance_path $first]
      if {$path eq ""} {
        check_fail $check "the first stage [$first getName] of $port_name lies in no instance"
      }
      set chain [list $first]
      set current $first
      while {1} {
        if {[[$current findITerm QN] getNet] eq "NULL"} {
          check_fail $check "the stage [$current getName] of $port_name drives nothing"
        }
        set next [lsearch -all -inline -not -exact [lmap inst [data_loads [[$current findITerm QN] getNet]] {
          expr {[instance_path $inst] eq $path ? $inst : ""}
        }] ""]
        if {[llength $next] == 0} {
          break
        }
        if {[llength $next] > 1 || [llength $chain] >= 8} {
          check_fail $check "the stage [$current getName] of $port_name drives [llength $next] further stages"
        }
        set current [lindex $next 0]
        lappend chain $current
      }
      if {[llength $chain] < 2} {
        check_fail $check "$port_name reaches [$first getName], which drives no second stage"
      }
      puts "$check: $port_name is synchronized in $path by [join [lmap inst $chain {plain_name $inst}] {, }]"
      foreach inst $chain {
        lappend stages [list $port_name [plain_name $inst] [plain_name [[$inst findITerm QN] getNet]]]
      }
    }
  }
  set channel [open $::env(CHECK_RESETS_OUT) w]
  foreach stage $stages {
    puts $channel [join $stage " "]
  }
  close $channel
}
