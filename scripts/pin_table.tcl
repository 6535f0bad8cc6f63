# Pin table of the top

foreach name {TABLE_DB TABLE_OUT TABLE_SOURCE} {
  if {![info exists ::env($name)]} {
    puts "pin table: FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(TABLE_DB)]} {
  puts "pin table: FAIL: $::env(TABLE_DB) does not exist"
  exit 1
}
read_db $::env(TABLE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
puts "pin table: [$block getName] from $::env(TABLE_DB)"

# Find the edge of a pin box and its centre along that edge
proc edge_of {box} {
  global die_x0 die_y0 die_x1 die_y1 dbu
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == $die_x0} {
    return [list west $y]
  } elseif {[$box xMax] == $die_x1} {
    return [list east $y]
  } elseif {[$box yMax] == $die_y1} {
    return [list north $x]
  } elseif {[$box yMin] == $die_y0} {
    return [list south $x]
  }
  return [list inside $x]
}

# Find the tile column that a scan port reaches through port buffers and
# inverters, or the top's own chains. An input is followed to its loads,
# an output back to its driver.
proc scan_group {bterm index last} {
  if {$index == $last} {
    return "ring chain"
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "mxu_tile" && [regexp {_r(\d+)_c\d+$} [$inst getName] -> row]
            && [string match scan_* [[$iterm getMTerm] getName]]} {
          return "tile column $row"
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other isOutputSignal] == $forward && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return "core chains"
}

# Collect the signal pins by port and, for scan, by what each chain reaches
set last_scan [expr {[llength [get_ports -quiet {scan_in[*]}]] - 1}]
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set index ""
  set bus $name
  regexp {^(.*)\[(\d+)\]$} $name -> bus index
  set group ""
  if {$bus in {scan_in scan_out}} {
    set group [scan_group $bterm $index $last_scan]
  }
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [edge_of $box] edge position
      set layer [[$box getTechLayer] getName]
      set key [list $bus $group $direction $edge $layer]
      dict lappend groups $key [list $index $position]
    }
  }
}

# Order rows by edge, then along the edge
set rows {}
foreach key [dict keys $groups] {
  set pins [dict get $groups $key]
  set positions [lsort -real [lmap pin $pins {lindex $pin 1}]]
  set indices [lmap pin $pins {lindex $pin 0}]
  set port [lindex $key 0]
  if {[lindex $indices 0] ne ""} {
    set indices [lsort -integer $indices]
    if {[llength $indices] > 1} {
      set port "$port\[[lindex $indices end]:[lindex $indices 0]\]"
    } else {
      set port "$port\[[lindex $indices 0]\]"
    }
  }
  set pitch ""
  if {[llength $positions] > 1} {
    set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
    foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
      set pitch [expr {min($pitch, $high - $low)}]
    }
    set pitch [format %.3f $pitch]
  }
  set edge_rank [lsearch {west north south east inside} [lindex $key 3]]
  lappend rows [list $edge_rank [lindex $positions 0] $port [lindex $key 1] [lindex $key 2] [lindex $key 3] \
    [lindex $key 4] [llength $positions] [format %.3f [lindex $positions 0]] [format %.3f [lindex $positions end]] $pitch]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# Collect the supply straps by net and layer
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set boxes [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend boxes [[$box getTechLayer] getName] \
        [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  dict for {layer shapes} $boxes {
    set shapes [lsort -real -index 0 $shapes]
    lassign [lindex $shapes 0] x0 y0 x1 y1
    set pitch [expr {[llength $shapes] > 1 ? [lindex $shapes 1 0] - $x0 : 0}]
    lappend supplies [list [$bterm getName] $layer [llength $shapes] [format %.3f [expr {$x1 - $x0}]] \
      [format %.3f $x0] [format %.3f $pitch] [format "%.3f to %.3f" $y0 $y1]]
  }
}

# Write both tables as reStructuredText
proc table {channel header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  puts $channel $rule
  puts $channel [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] " "]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] " "]]
  }
  puts $channel $rule
}

set channel [open $::env(TABLE_OUT) w]
puts $channel ".. Generated by scripts/pin_table.tcl from $::env(TABLE_SOURCE). Do not edit."
puts $channel ""
table $channel {Port Group Dir Edge Layer Pins {From (um)} {To (um)} {Pitch (um)}} \
  [lmap row $rows {lrange $row 2 end}]
puts $channel ""
table $channel {Net Layer Straps {Width (um)} {First x (um)} {Pitch (um)} {y (um)}} $supplies
close $channel
puts "pin table: [llength $rows] groups of signal pins and [llength $supplies] supply layers written to $::env(TABLE_OUT)"
