# mxu_tile pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pin_layer [$tech findLayer M5]
set pin_width 0.024
set pin_length 0.24
set die [$block getDieArea]

# Ports of a bus, lowest bit first
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports -quiet "${name}\[*\]"] {
    set bit [get_full_name $port]
    regexp {\[(\d+)\]$} $bit -> index
    lappend bits [list $index $bit]
  }
  if {$bits eq {}} {
    return [get_full_name [get_ports $name]]
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Free M5 tracks along an edge, clear of the supply straps and the corners
proc edge_tracks {y} {
  global block pin_layer pin_width dbu die
  set keep_out {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $pin_layer || [$box yMin] > $y || [$box yMax] < $y} {
          continue
        }
        set clearance [expr {[$pin_layer getSpacing] + round($pin_width * $dbu / 2)}]
        lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
  set corner [expr {round(1.0 * $dbu)}]
  set tracks {}
  foreach x [[$block findTrackGrid $pin_layer] getGridX] {
    if {$x < [$die xMin] + $corner || $x > [$die xMax] - $corner} {
      continue
    }
    set free 1
    foreach range $keep_out {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Spread an ordered list of pins evenly over the free tracks of an edge
proc place_edge {names y} {
  global pin_width pin_length dbu
  set tracks [edge_tracks $y]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    utl::error FLW 120 "$count pins do not fit on [llength $tracks] free tracks."
  }
  set step [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {round($index * $step)}]]
    place_pin -pin_name [lindex $names $index] -layer M5 -force_to_die_boundary \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list $pin_width $pin_length]
  }
}

# Order the north edge as the feeder copies and the drain collector
set north [concat \
  [bus_bits step_a] [bus_bits step_b] \
  step_active_early step_valid step_first [bus_bits step_set] \
  [bus_bits step_row_en] [bus_bits step_col_en] \
  step_inject [bus_bits inject_position] [bus_bits inject_bit] \
  rst_n core_clk \
  drain_req [bus_bits drain_set] [bus_bits drain_word] \
  drain_valid [bus_bits drain_data]]

# Pair each chain's input and output on the south edge, the enable in the middle
set inputs [bus_bits scan_in]
set outputs [bus_bits scan_out]
set south {}
foreach scan_input $inputs scan_output $outputs {
  lappend south $scan_input $scan_output
}
set south [linsert $south [expr {[llength $south] / 2}] scan_en]

# Check that every port has its place
set placed [concat $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 121 "Port [$bterm getName] has no place on an edge."
  }
}

place_edge $north [$die yMax]
place_edge $south [$die yMin]
utl::info FLW 122 "Placed [llength $north] pins on the north edge and [llength $south] on the south edge."
