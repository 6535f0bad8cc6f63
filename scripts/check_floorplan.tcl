# Floorplan and scan check

# Targets of each level
set targets {
  mxu_tile {
    utilization 58.0
    top_layer M6
    supply_layer M6
    pin_sides {
      {scan_* south {}}
      {* north M5}
    }
  }
  mxu_top {
    utilization 52.0
    top_layer M7
    supply_layer M9
    pin_sides {
      {cmd_* west {}}
      {core_* west {}}
      {ld_* north {}}
      {dr_* north {}}
      {fault south {}}
      {ring_* south {}}
      {scan_* south {}}
    }
  }
}
set tolerance_points 3.0
set sram_orients {R0 MX MY}
set tile_orients {R0 MY}
set chain_limit 600
set channel_limit_um 10.0

set passed 0
set failed 0

proc report_item {ok name detail} {
  global passed failed
  set detail [string trimright $detail]
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Name the first few offenders in parentheses
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set shown [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} {
    append shown ", ..."
  }
  return " ($shown)"
}

proc fail_now {detail} {
  puts "FAIL floorplan check: $detail"
  puts "floorplan check: 0 passed, 1 failed"
  exit 1
}

proc wanted {group} {
  if {![info exists ::env(CHECK_ONLY)] || $::env(CHECK_ONLY) eq ""} {
    return 1
  }
  return [expr {$group in [split $::env(CHECK_ONLY) ,]}]
}

# Read the flow settings, one 'export NAME = value' a line
proc read_settings {path} {
  set settings [dict create]
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    return ""
  }
  return [dict get $::settings $name]
}

# Open the database or DEF
foreach name {CHECK_DB CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail_now "$name must name an existing file"
  }
}
set db_path $::env(CHECK_DB)
set settings [read_settings $::env(CHECK_SETTINGS)]
puts "Reading $db_path with the settings of $::env(CHECK_SETTINGS)"
if {[file extension $db_path] eq ".def"} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_def $db_path
} else {
  read_db $db_path
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]
if {![dict exists $targets $level]} {
  fail_now "$level is neither mxu_tile nor mxu_top"
}
set target [dict get $targets $level]
puts "Checking $level"

# Sort the instances
set cells {}
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    if {$master_name eq "mxu_tile"} {
      lappend tiles $inst
    } else {
      lappend srams $inst
    }
  } elseif {![string match FILLER* $master_name] && ![string match DECAP* $master_name]} {
    lappend cells $inst
  }
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# Utilization as the architecture defines it. Before placement repair the
# flow leaves room for repair and the clock tree, so the level's own cells
# are then projected by the flow's repair allowance.
if {[wanted utilization]} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set own [cell_area $cells]
  set others 0.0
  set detail ""
  if {$level eq "mxu_top"} {
    set sram_area [cell_area $srams]
    set tile_area 0.0
    if {[llength $tiles] > 0} {
      if {![info exists ::env(CHECK_TILE_DB)] || ![file exists $::env(CHECK_TILE_DB)]} {
        fail_now "the top holds tiles, so CHECK_TILE_DB must name the placed tile's database"
      }
      set tile_db [odb::dbDatabase_create]
      odb::read_db $tile_db $::env(CHECK_TILE_DB)
      set tile_cells {}
      foreach inst [[[$tile_db getChip] getBlock] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match FILLER* $name] && ![string match DECAP* $name]} {
          lappend tile_cells $inst
        }
      }
      set tile_area [expr {[llength $tiles] * [cell_area $tile_cells]}]
    }
    set others [expr {$tile_area + $sram_area}]
    set detail [format ", %d tiles %.0f and SRAMs %.0f um2" [llength $tiles] $tile_area $sram_area]
  }
  set goal [dict get $target utilization]
  set flow_utilization [setting FLOORPLAN_UTILIZATION]
  set allowance [setting FLOORPLAN_REPAIR_ALLOWANCE]
  report_item [expr {$flow_utilization ne "" && abs(100.0 * $flow_utilization - $goal) < 0.01}] \
    utilization/setting "FLOORPLAN_UTILIZATION is '$flow_utilization', the target is [format %.0f $goal]%"
  set measured [expr {100.0 * ($own + $others) / $core_area}]
  set projected $measured
  set stage [file tail $db_path]
  if {[regexp {^(2_|3_1_)} $stage]} {
    if {$allowance eq ""} {
      fail_now "$stage is from before repair, and the settings give no FLOORPLAN_REPAIR_ALLOWANCE"
    }
    set projected [expr {100.0 * ($own * (1.0 + $allowance) + $others) / $core_area}]
    append detail [format ", before repair: own cells projected by 1 + %s" $allowance]
  }
  report_item [expr {abs($projected - $goal) <= $tolerance_points}] utilization \
    [format "%.1f%% (measured %.1f%%) of a %.0f um2 core, target %.0f%% +/- %.0f points, own cells %.0f um2%s" \
      $projected $measured $core_area $goal $tolerance_points $own $detail]
}

# Keep-outs around macros, from the flow's halo, and the tile channels
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}]
}

if {[wanted keepouts]} {
  set macros [concat $srams $tiles]
  if {[llength $macros] == 0} {
    report_item 1 keepouts "no macros, so nothing to keep out"
  } else {
    set halo [setting FLOORPLAN_MACRO_HALO_UM]
    if {$halo eq ""} {
      report_item 0 keepouts "the settings give no FLOORPLAN_MACRO_HALO_UM"
    } else {
      set zones {}
      foreach macro $macros {
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        lappend zones [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] [$macro getName]]
      }
      set intruders {}
      foreach inst $cells {
        if {![$inst isPlaced]} {
          continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        foreach zone $zones {
          lassign $zone zx0 zy0 zx1 zy1 macro_name
          if {$x1 > $zx0 && $x0 < $zx1 && $y1 > $zy0 && $y0 < $zy1} {
            lappend intruders "[$inst getName] near $macro_name"
            break
          }
        }
      }
      report_item [expr {[llength $intruders] == 0}] keepouts \
        "[llength $intruders] cells within $halo um of a macro[examples $intruders]"
    }
  }
  if {[llength $tiles] > 1} {
    set wide {}
    foreach left $tiles {
      lassign [box_um [$left getBBox]] ax0 ay0 ax1 ay1
      foreach right $tiles {
        lassign [box_um [$right getBBox]] bx0 by0 bx1 by1
        if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} {
          set gap [expr {$bx0 - $ax1}]
        } elseif {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} {
          set gap [expr {$by0 - $ay1}]
        } else {
          continue
        }
        set nearest 1
        foreach other $tiles {
          lassign [box_um [$other getBBox]] cx0 cy0 cx1 cy1
          if {$other ne $left && $other ne $right && $cx0 >= $ax1 && $cx1 <= $bx0 && $cy0 < $ay1 && $cy1 > $ay0} {
            set nearest 0
          }
        }
        if {$nearest && $gap > $channel_limit_um} {
          lappend wide [format "%s to %s %.2f um" [$left getName] [$right getName] $gap]
        }
      }
    }
    report_item [expr {[llength $wide] == 0}] channels \
      "[llength $wide] channels between tiles wider than $channel_limit_um um[examples $wide]"
  }
}

# Pin sides and layers
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set distances [list \
        [list north [expr {[$die yMax] - [$box yMax]}]] \
        [list south [expr {[$box yMin] - [$die yMin]}]] \
        [list west [expr {[$box xMin] - [$die xMin]}]] \
        [list east [expr {[$die xMax] - [$box xMax]}]]]
      lassign [lindex [lsort -integer -index 1 $distances] 0] side distance
      if {$distance > 0.5 * $::dbu} {
        set side inside
      }
      lappend sides [list $side [[$box getTechLayer] getName]]
    }
  }
  return $sides
}

if {[wanted pins]} {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set rule ""
    foreach candidate [dict get $target pin_sides] {
      if {[string match [lindex $candidate 0] $name]} {
        set rule $candidate
        break
      }
    }
    if {$rule eq ""} {
      lappend wrong "$name has no edge in the architecture"
      continue
    }
    lassign $rule pattern side layer
    set placed [pin_side $bterm]
    if {$placed eq {}} {
      lappend wrong "$name is not placed"
    }
    foreach shape $placed {
      lassign $shape placed_side placed_layer
      if {$placed_side ne $side} {
        lappend wrong "$name is on the $placed_side edge, not $side"
      } elseif {$layer ne "" && $placed_layer ne $layer} {
        lappend wrong "$name is on $placed_layer, not $layer"
      }
    }
  }
  report_item [expr {$count > 0 && [llength $wrong] == 0}] pins \
    "[llength $wrong] of $count pins off their edge or layer[examples $wrong]"
}

# Macro orientation: SRAMs never rotated, tiles with their pins north
if {[wanted orientation]} {
  if {[llength $srams] + [llength $tiles] == 0} {
    report_item 1 orientation "no macros, so no orientation to judge"
  } else {
    set wrong {}
    foreach inst $srams {
      if {[$inst getOrient] ni $sram_orients} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
    foreach inst $tiles {
      if {[$inst getOrient] ni $tile_orients} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
    report_item [expr {[llength $wrong] == 0}] orientation \
      "[llength $wrong] macros outside $sram_orients (SRAMs) or $tile_orients (tiles)[examples $wrong]"
  }
}

# Scan chains, traced from each scan input through buffers to its output
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_plain_flop {inst} {
  return [regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [expr {[is_scan_flop $inst] || [is_plain_flop $inst]}]
}

# Flops whose D pin a flop's output reaches through repeaters
proc driven_flops {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  set found {}
  set nets [list [$output getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[is_repeater $load]} {
        lappend nets [[output_iterm $load] getNet]
      }
    }
  }
  return $found
}

# Find the synchronizer stages: each first stage by the name that mxu_sync
# gives it, each second stage as the flop that a first stage drives, and
# each further stage as a flop of the same instance (the name up to its last
# /) that a second stage drives, as the core reset's delay register is
proc synchronizer_stages {cells} {
  set stages [dict create]
  foreach inst $cells {
    if {![is_flop $inst] || ![string match *stage1* [$inst getName]]} {
      continue
    }
    dict set stages $inst 1
    set path [file dirname [$inst getName]]
    foreach second [driven_flops $inst] {
      dict set stages $second 1
      foreach further [driven_flops $second] {
        if {$path ne "." && [file dirname [$further getName]] eq $path} {
          dict set stages $further 1
        }
      }
    }
  }
  return $stages
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return "[[$inst getMaster] getName]"
    }
    set net [$input getNet]
  }
  return "unknown"
}

# The next link of a chain from a net: a scan input pin, a tile's scan
# input or a scan output port, found through repeaters
proc chain_sinks {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[is_repeater $inst]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $found
}

if {[wanted scan]} {
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match {scan_in\[*\]} [$bterm getName]]} {
      lappend inputs $bterm
    }
  }
  set on_chain [dict create]
  set broken {}
  set long {}
  set mixed {}
  set lengths {}
  foreach input $inputs {
    set name [$input getName]
    set net [$input getNet]
    set length 0
    set domains [dict create]
    set ended 0
    for {set step 0} {$step <= 100000} {incr step} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        lappend broken "$name forks or stops after $length flops ([llength $sinks] next links)"
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        set ended 1
        break
      }
      if {$kind eq "block"} {
        set block_name [[$object getInst] getName]
        set output_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set next [[$object getInst] findITerm $output_pin]
        if {$next eq "NULL" || $length > 0} {
          lappend broken "$name passes $block_name with top flops on it"
          break
        }
        dict set domains "$block_name (judged at its own level)" 1
        set net [$next getNet]
        continue
      }
      if {[dict exists $on_chain $object]} {
        lappend broken "$name reaches [$object getName] a second time"
        break
      }
      dict set on_chain $object $name
      incr length
      dict set domains [clock_root [$object findITerm CLK]] 1
      set output [$object findITerm QN]
      if {$output eq "NULL"} {
        set output [$object findITerm Q]
      }
      set net [$output getNet]
    }
    if {!$ended} {
      continue
    }
    lappend lengths $length
    if {$length > $chain_limit} {
      lappend long "$name $length"
    }
    if {[dict size $domains] > 1} {
      lappend mixed "$name [dict keys $domains]"
    }
  }
  set stages [synchronizer_stages $cells]
  set loose {}
  set plain {}
  set chained_stages {}
  set scan_count 0
  foreach inst $cells {
    if {![is_flop $inst]} {
      continue
    }
    if {[dict exists $stages $inst]} {
      if {[dict exists $on_chain $inst]} {
        lappend chained_stages [$inst getName]
      }
    } elseif {![is_scan_flop $inst]} {
      lappend plain [$inst getName]
    } else {
      incr scan_count
      if {![dict exists $on_chain $inst]} {
        lappend loose [$inst getName]
      }
    }
  }
  report_item [expr {[llength $inputs] > 0 && [llength $broken] == 0}] scan/chains \
    "[llength $inputs] scan inputs, [llength $lengths] complete chains, [llength $broken] broken[examples $broken]"
  if {[llength $lengths] == 0} {
    report_item 0 scan/length "no complete chain to measure"
    report_item 0 scan/domains "no complete chain to judge"
  } else {
    report_item [expr {[llength $long] == 0}] scan/length \
      "longest chain [tcl::mathfunc::max {*}$lengths] flops, [llength $long] over $chain_limit[examples $long]"
    report_item [expr {[llength $mixed] == 0}] scan/domains \
      "[llength $mixed] chains with more than one clock domain[examples $mixed]"
  }
  report_item [expr {[llength $loose] == 0 && [llength $plain] == 0}] scan/coverage \
    "[expr {$scan_count - [llength $loose]}] of $scan_count flops on a chain[examples $loose],\
     [llength $plain] flops without scan[examples $plain]"
  report_item [expr {[llength $chained_stages] == 0}] scan/synchronizers \
    "[llength $chained_stages] of [dict size $stages] synchronizer stages on a chain[examples $chained_stages]"
}

# Routing layers of the settings and of the pins
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return -1
  }
  return $number
}

if {[wanted layers]} {
  set top_layer [dict get $target top_layer]
  foreach name {ROUTING_LAYERS CLOCK_ROUTING_LAYERS} {
    set value [setting $name]
    set highest [lindex [split $value -] end]
    report_item [expr {$value ne "" && [layer_number $highest] > 0 && [layer_number $highest] <= [layer_number $top_layer]}] \
      layers/[string tolower $name] "$name is '$value', the top layer is $top_layer"
  }
  set supply_layer [dict get $target supply_layer]
  set high {}
  foreach bterm [$block getBTerms] {
    set limit $top_layer
    if {[$bterm getSigType] in {POWER GROUND}} {
      set limit $supply_layer
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[layer_number $layer] > [layer_number $limit]} {
          lappend high "[$bterm getName] $layer"
        }
      }
    }
  }
  report_item [expr {[llength $high] == 0}] layers/pins \
    "[llength $high] signal pins above $top_layer or supply pins above $supply_layer[examples $high]"
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
  exit 1
}
exit 0
