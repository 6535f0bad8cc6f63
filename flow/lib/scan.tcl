# Scan swap and stitch

# Replace every plain flop by its scan twin, keeping its name and nets.
# odb cannot swap masters with different pins, so each flop is rebuilt.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  utl::info FLW 101 "Swapped $count flops for scan flops."
  return $count
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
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
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
}

proc scan_port_bits {block pattern} {
  set bterms {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bterms $bterm
    }
  }
  return [lsort -command compare_port_bits $bterms]
}

proc compare_port_bits {a b} {
  regexp {\[(\d+)\]} [$a getName] -> index_a
  regexp {\[(\d+)\]} [$b getName] -> index_b
  return [expr {$index_a - $index_b}]
}

proc placed_x {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [lindex [$object getLocation] 0]
}

# Detach a scan output from whatever the RTL drove it with, and sweep a
# tie cell that is then left without loads
proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Stitch scan flops into chains by location. The flops of one clock domain
# are cut into vertical stripes of equal count, one a chain, and each stripe
# runs north along its west half and back south along its east half, so that
# every chain starts and ends at its own pins on the south edge.
proc stitch_scan_chains {in_pattern out_pattern max_length} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [clock_root [$inst findITerm CLK]] $inst
    }
  }
  set inputs [scan_port_bits $block $in_pattern]
  set outputs [scan_port_bits $block $out_pattern]
  set chain_count [llength $inputs]
  if {[dict size $flops] != 1} {
    utl::error FLW 102 "Scan stitching expects one clock domain, found [dict keys $flops]."
  }
  set members [lindex [dict values $flops] 0]
  set total [llength $members]
  if {$total > $chain_count * $max_length} {
    utl::error FLW 103 "$total scan flops exceed $chain_count chains of $max_length."
  }

  set lengths [stitch_stripes $members $inputs $outputs]
  utl::info FLW 104 "Stitched $total scan flops into $chain_count chains of $lengths."
  return $lengths
}

# Keep the order of entries {x y inst}, but take the flops of each group
# together, the groups in the order of their first flop. Neighbours on a
# chain then share a clock branch, and their shift paths need no hold
# buffers for the skew between branches.
proc group_runs {entries groups} {
  if {[dict size $groups] == 0} {
    return $entries
  }
  set rank [dict create]
  set next 0
  set keyed {}
  foreach entry $entries {
    set group [dict get $groups [lindex $entry 2]]
    if {![dict exists $rank $group]} {
      dict set rank $group [incr next]
    }
    lappend keyed [list [dict get $rank $group] {*}$entry]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lrange $entry 1 end}]
}

# Stitch one clock domain's flops into stripes, one a chain, between the
# given scan ports, paired by bit from west to east. With groups (a dict of
# flop to group), each half stripe takes its flops group by group. With ends
# (a dict of flops), each chain starts and ends on such a flop, which a
# stripe without two of its own takes from its nearest neighbours.
proc stitch_stripes {members inputs outputs {groups {}} {ends {}}} {
  set block [ord::get_db_block]
  set chain_count [llength $inputs]
  set total [llength $members]

  # Pair the ports by bit, west to east
  set pairs {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set in_port [lindex $inputs $index]
    set out_port [lindex $outputs $index]
    set middle [expr {([placed_x $in_port] + [placed_x $out_port]) / 2}]
    lappend pairs [list $middle $in_port $out_port]
  }
  set pairs [lsort -integer -index 0 $pairs]

  # Cut stripes of equal count
  set by_x {}
  foreach inst $members {
    lappend by_x [list {*}[$inst getLocation] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set stripes {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($total * ($chain + 1)) / $chain_count}]
    lappend stripes [lrange $by_x $start [expr {$end - 1}]]
    set start $end
  }

  # Give a stripe with fewer than two end flops those of its nearest
  # neighbours, in exchange for its own flops nearest to them
  if {[dict size $ends] > 0} {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      for {set step 1} {$step < $chain_count} {incr step} {
        foreach other [list [expr {$chain - $step}] [expr {$chain + $step}]] {
          if {$other < 0 || $other >= $chain_count} {
            continue
          }
          while {[stripe_ends [lindex $stripes $chain] $ends] < 2 && [stripe_ends [lindex $stripes $other] $ends] > 2} {
            set mine [lsort -integer -index 0 [lindex $stripes $chain]]
            set theirs [lsort -integer -index 0 [lindex $stripes $other]]
            if {$other > $chain} {
              set mine [lreverse $mine]
            } else {
              set theirs [lreverse $theirs]
            }
            set given [lsearch -exact [lmap entry $theirs {dict exists $ends [lindex $entry 2]}] 1]
            set taken [lsearch -exact [lmap entry $mine {dict exists $ends [lindex $entry 2]}] 0]
            lset stripes $chain [lreplace $mine $taken $taken [lindex $theirs $given]]
            lset stripes $other [lreplace $theirs $given $given [lindex $mine $taken]]
          }
        }
      }
    }
  }

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lindex $stripes $chain]
    set half [expr {[llength $stripe] / 2}]
    set north [group_runs [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]] $groups]
    set south [group_runs [lsort -integer -decreasing -index 1 [lrange $stripe $half end]] $groups]
    set order [concat $north $south]
    if {[dict size $ends] > 0} {
      set eligible [lsearch -all -exact [lmap entry $order {dict exists $ends [lindex $entry 2]}] 1]
      if {[llength $eligible] >= 2} {
        set first [lindex $order [lindex $eligible 0]]
        set last [lindex $order [lindex $eligible end]]
        set order [lreplace $order [lindex $eligible end] [lindex $eligible end]]
        set order [lreplace $order [lindex $eligible 0] [lindex $eligible 0]]
        set order [list $first {*}$order $last]
      } else {
        utl::warn FLW 186 "Scan chain $chain has [llength $eligible] flops allowed at its ends."
      }
    }
    lassign [lindex $pairs $chain] middle in_port out_port

    # Link scan input, flops and scan output
    set net [$in_port getNet]
    foreach entry $order {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
    }
    release_port $out_port
    $out_port connect $net
    lappend lengths [llength $order]
  }
  return $lengths
}

# Number of end flops in a stripe
proc stripe_ends {stripe ends} {
  return [llength [lsearch -all -exact [lmap entry $stripe {dict exists $ends [lindex $entry 2]}] 1]]
}

# Area that the swap to scan flops will add, in um2
proc scan_area_increase {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set increase 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set delta [expr {[$scan_master getWidth] * [$scan_master getHeight] - [$master getWidth] * [$master getHeight]}]
    set increase [expr {$increase + double($delta) / ($dbu * $dbu)}]
  }
  return $increase
}
