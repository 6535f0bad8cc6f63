# mxu_top: place the cells on the tile pins in the north strip
#
# Every tile signal pin is on the tile's north edge, and the lower row is
# reached over the upper tiles on M7. Global placement left the lower row's
# feeder copies beside the SRAMs, and their wires then ran along the row
# channel over the first tile column, where the tiles leave no horizontal
# layer. This step puts each cell that sits on one tile's signal pins (the
# feeder copies, the control copies, the reset copy and the drain
# collector's first gates) in the north strip above its pins, in the order
# of the pins: the upper row's in a band at the foot of the strip, the lower
# row's in a band above it, so that the lower row's wires drop straight
# over their upper tile. The cells are FIRM through global placement, so
# that the rest of the top is placed around them, and are released to
# PLACED after it (global_place_post.tcl, which finds them by their
# pin_band property), so that legalization and repair may still move them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The share of the rows that each band's cells fill: one value for both
# bands, or the upper row's and the lower row's
set band_densities $::env(FLOORPLAN_PIN_BAND_DENSITY)
if {[llength $band_densities] == 1} {
  lappend band_densities [lindex $band_densities 0]
}
if {[llength $band_densities] != 2} {
  utl::error FLW 305 "FLOORPLAN_PIN_BAND_DENSITY ($::env(FLOORPLAN_PIN_BAND_DENSITY)) needs one or two values."
}
set band_gap_rows $::env(FLOORPLAN_PIN_BAND_GAP_ROWS)

# Tiles and the top of the array
set tiles {}
set array_top 0
set array_x0 {}
set array_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxu_tile"} {
    lappend tiles $inst
    set box [$inst getBBox]
    set array_top [expr {max($array_top, [$box yMax])}]
    set array_x0 [expr {$array_x0 eq {} ? [$box xMin] : min($array_x0, [$box xMin])}]
    set array_x1 [expr {max($array_x1, [$box xMax])}]
  }
}

# Each cell on the signal pins of exactly one tile, with the mean x of those pins
set owner [dict create]
set pin_x [dict create]
set shared [dict create]
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* $pin] || $pin eq "core_clk"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      if {[dict exists $owner $inst] && [dict get $owner $inst] ne $tile} {
        dict set shared $inst 1
      }
      dict set owner $inst $tile
      dict lappend pin_x $inst $x
    }
  }
}
# A cell on the pins of the two tiles of one column (the drain collector
# joins their words) goes in the upper row's band; one on the pins of tiles
# in more than one column is left to the placer
set column_shared 0
foreach inst [dict keys $shared] {
  set columns [dict create]
  foreach x [dict get $pin_x $inst] {
    dict set columns [expr {int(($x - $array_x0) / ($array_x1 - $array_x0) * 4)}] 1
  }
  if {[dict size $columns] == 1} {
    dict set owner $inst upper
    incr column_shared
    dict unset shared $inst
  } else {
    dict unset owner $inst
  }
}

# The feeder copies drive their pins through an inverter (the scan flops
# have only QN): a flop that drives nothing but such an inverter goes with it
set drivers 0
dict for {inst tile} $owner {
  if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$input getNet]
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver ne {} && $loads == 1 && ![dict exists $owner $driver] && ![$driver isFixed] \
      && [[$driver getMaster] isSequential]} {
    dict set owner $driver $tile
    dict set pin_x $driver [dict get $pin_x $inst]
    incr drivers
  }
}

# Rows of the north strip that span the array, lowest first (the rows in
# the macros' halo are cut), and the fixed cells already in them
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $array_top && [$box xMin] <= $array_x0 && [$box xMax] >= $array_x1} {
    lappend strip_rows [list [$box yMin] $row]
  }
}
set strip_rows [lmap entry [lsort -integer -index 0 $strip_rows] {lindex $entry 1}]
if {[llength $strip_rows] == 0} {
  utl::error FLW 170 "The north strip has no rows."
}
set site_width [[[lindex $strip_rows 0] getSite] getWidth]
set row_height [[[lindex $strip_rows 0] getSite] getHeight]
set obstacles [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Lay one band: its cells in pin order, dealt in turn over its rows so that
# each row holds every n-th cell, each at its pin or as close right of the
# cell before it as the row's taps allow
proc lay_band {cells rows} {
  global owner pin_x obstacles site_width
  set entries {}
  foreach inst $cells {
    set xs [dict get $pin_x $inst]
    set mean [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    lappend entries [list $mean $inst]
  }
  set entries [lsort -integer -index 0 $entries]
  set count [llength $rows]
  set cursors [lrepeat $count 0]
  set index 0
  set worst 0
  foreach entry $entries {
    lassign $entry mean inst
    set slot [expr {$index % $count}]
    set row [lindex $rows $slot]
    set row_box [$row getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {max([lindex $cursors $slot], $mean - $width / 2)}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set blocked 1
    while {$blocked} {
      set blocked 0
      if {[dict exists $obstacles [$row_box yMin]]} {
        foreach span [dict get $obstacles [$row_box yMin]] {
          lassign $span x0 x1
          if {$x < $x1 && $x + $width > $x0} {
            set x [expr {[$row_box xMin] + (($x1 - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
            set blocked 1
          }
        }
      }
    }
    if {$x + $width > [$row_box xMax]} {
      utl::error FLW 171 "The pin band ran out of row at [$inst getName]: give it more rows."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    odb::dbBoolProperty_create $inst pin_band 1
    set worst [expr {max($worst, abs($x + $width / 2 - $mean))}]
    # one free site between cells
    lset cursors $slot [expr {$x + $width + $site_width}]
    incr index
  }
  return $worst
}

# The bands, upper row first, each with rows enough for its density
set next_row 0
set ::pin_band_cells {}
foreach {label column} {upper 0 lower 1} {
  set strip_density [lindex $band_densities $column]
  set cells {}
  set area 0
  dict for {inst tile} $owner {
    if {$tile eq $label || ($tile ne "upper" && [string match *_c$column [$tile getName]])} {
      lappend cells $inst
      set area [expr {$area + [[$inst getMaster] getWidth]}]
    }
  }
  set row_count [expr {int(ceil(double($area) / ($strip_density * ($array_x1 - $array_x0))))}]
  set rows [lrange $strip_rows $next_row [expr {$next_row + $row_count - 1}]]
  if {[llength $rows] < $row_count} {
    utl::error FLW 172 "The north strip has too few rows for the $label pin band."
  }
  set worst [lay_band $cells $rows]
  utl::info FLW 173 [format "Placed %d cells on the %s row's tile pins in %d rows from %.3f um, at most %.3f um from their pins." \
    [llength $cells] $label $row_count [expr {[[[lindex $rows 0] getBBox] yMin] / double($dbu)}] [expr {$worst / double($dbu)}]]
  set next_row [expr {$next_row + $row_count + $band_gap_rows}]
  lappend ::pin_band_cells {*}$cells
}
utl::info FLW 174 "$column_shared cells on both tiles of a column went in the upper band with $drivers flops behind the copies' inverters;\
  [dict size $shared] cells on tiles of more than one column were left to the placer."

# Fence the check unit with the drain's check word registers when the
# level asks for it. In the strip above the bands (x 100 to 260 um) the
# fence brought the words next to the residue adders, but it pushed the
# drain collector east and left 5,474 overflows at the fence's east edge.
if {[info exists ::env(FLOORPLAN_CHECK_REGION_UM)]} {
  set region [odb::dbRegion_create $block check_region]
  $region setRegionType EXCLUSIVE
  set region_area 0.0
  foreach {x0 y0 x1 y1} $::env(FLOORPLAN_CHECK_REGION_UM) {
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region check_group]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $::env(FLOORPLAN_CHECK_REGION_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        break
      }
    }
  }

  # Add the gates in the fan-in of each fenced register and in its fan-out,
  # up to the next register, port or macro, when the level names its
  # registers alone
  if {[info exists ::env(FLOORPLAN_CHECK_REGION_CONES)] && $::env(FLOORPLAN_CHECK_REGION_CONES)} {
    set pending {}
    foreach inst [dict keys $members] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [$iterm getSigType] ne "CLOCK"} {
          lappend pending [list [$iterm getNet] [expr {[$iterm isOutputSignal] ? "out" : "in"}]]
        }
      }
    }
    set seen [dict create]
    while {[llength $pending] > 0} {
      set pending [lassign $pending entry]
      lassign $entry net direction
      if {[dict exists $seen $net $direction]} {
        continue
      }
      dict set seen $net $direction 1
      foreach other [$net getITerms] {
        if {($direction eq "in") != [$other isOutputSignal]} {
          continue
        }
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[dict exists $members $inst] || [$master isBlock] || [$inst isFixed] || [$master isSequential]
            || [string match ICG* [$master getName]]} {
          continue
        }
        dict set members $inst 1
        foreach next [$inst getITerms] {
          set next_net [$next getNet]
          if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
            continue
          }
          if {$direction eq "in" && [$next isInputSignal]} {
            lappend pending [list $next_net in]
          } elseif {$direction eq "out" && [$next isOutputSignal]} {
            lappend pending [list $next_net out]
          }
        }
      }
    }
  }
  set fenced 0
  set fenced_area 0.0
  dict for {inst flag} $members {
    $group addInst $inst
    incr fenced
    set master [$inst getMaster]
    set fenced_area [expr {$fenced_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  utl::info FLW 175 [format "Fenced %d cells of %.0f um2 into %.0f um2 of %d boxes." $fenced $fenced_area \
    $region_area [expr {[llength $::env(FLOORPLAN_CHECK_REGION_UM)] / 4}]]
}
