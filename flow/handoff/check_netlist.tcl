# Hand-off netlist and parasitics check

source $::env(FLOW_DIR)/handoff/check_common.tcl
set check "handoff check: netlist"
set views $::env(HANDOFF_DIR)
set corners {ss ff}

# Read the kit's cells and the SRAMs at both corners. The kit's FF views
# name some arcs apart from the SS ones, and each SRAM view serves both
# corners, which OpenSTA notes for every such cell and file.
suppress_msg 1111 1140
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
    read_liberty -corner $corner $::platform_dir/lib/NLDM/$sram.lib
  }
}
unsuppress_msg 1111 1140

# List the kit's fill, decap and tap cells, which have a LEF and no Liberty
set physical_cells {}
foreach lef [cell_lefs] {
  set channel [open $lef]
  set macro ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
    } elseif {$macro ne "" && [regexp {^\s+CLASS CORE (SPACER|WELLTAP)} $line]} {
      lappend physical_cells $macro
    }
  }
  close $channel
}

# Link the top over the tile's netlist. Reading them may only black-box the
# kit's physical cells.
set problems [messages_of {
  read_verilog $views/mxu_tile.v
  read_verilog $views/mxu_top.v
  link_design mxu_top
} crashed]
set boxed [dict create]
set other {}
foreach problem $problems {
  if {[regexp {module (\S+) not found\. Creating black box} $problem -> cell] && $cell in $physical_cells} {
    dict incr boxed $cell
  } else {
    lappend other $problem
  }
}
judge [expr {!$crashed && ![llength $other]}] "read mxu_tile.v and mxu_top.v" \
  "[llength $other] warnings or errors[examples $other], [dict size $boxed] physical-only kit cells without a Liberty view"
if {$crashed} {
  finish
}

# Count the tiles, the scan ports of both levels and the scan flops
set tiles [lsort [lmap cell [get_cells -filter "ref_name == mxu_tile" *] {get_full_name $cell}]]
set top_scan_in [llength [get_ports -quiet {scan_in[*]}]]
set top_scan_out [llength [get_ports -quiet {scan_out[*]}]]
set problems {}
if {[llength $tiles] != 8} {
  lappend problems "[llength $tiles] tiles, not 8"
}
if {$top_scan_in == 0 || $top_scan_in != $top_scan_out} {
  lappend problems "$top_scan_in scan inputs and $top_scan_out scan outputs at the top"
}
set tile_chains {}
foreach tile $tiles {
  set chains [llength [get_pins -quiet "$tile/scan_in\[*\]"]]
  if {$chains == 0 || $chains != [llength [get_pins -quiet "$tile/scan_out\[*\]"]]} {
    lappend problems "$tile has $chains scan inputs and [llength [get_pins -quiet "$tile/scan_out\[*\]"]] scan outputs"
  }
  lappend tile_chains $chains
}
set scan_flops [llength [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *]]
if {$scan_flops == 0} {
  lappend problems "no scan flop"
}
judge [expr {![llength $problems]}] scan \
  "$top_scan_in chains at the top ports, [lindex $tile_chains 0] at each of [llength $tiles] tiles, $scan_flops scan flops in all[examples $problems]"

# Read the top's parasitics, then the tile's under every tile
read_view mxu_top.spef {read_spef $views/mxu_top.spef}
read_view "mxu_tile.spef under [llength $tiles] tiles" {
  foreach tile $tiles {
    read_spef -path $tile $views/mxu_tile.spef
  }
}

# Count the nets with a driver and a load that the parasitics leave out,
# whole or in part. A driver with no load has no wire to extract, such as
# the tree builder's dummy clock loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report_file $::env(HANDOFF_ANNOTATION_REPORT)
set channel [open $report_file w]
puts -nonewline $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
    -> drivers whole partly partial]} {
  judge 0 annotation "report_parasitic_annotation gave no count of unannotated drivers ($report_file)"
  finish
}
set unannotated {}
set unloaded 0
set unconnected 0
set unknown {}
set listed 0
foreach {section lines} [list whole $whole partial $partial] {
  foreach line [split $lines \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    incr listed
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      lappend unknown $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "NULL" || ![llength $net]} {
      incr unconnected
    } elseif {$section eq "partial" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated [get_full_name $net]
    } else {
      incr unloaded
    }
  }
}
set nets [llength [get_nets -hierarchical *]]
judge [expr {![llength $unannotated] && ![llength $unknown] && $listed == $drivers + $partly}] \
  annotation "[llength $unannotated] of $nets nets with a load have no parasitics or only some[examples $unannotated],\
  [expr {$unloaded + $unconnected}] drivers without parasitics drive nothing ($unconnected of them no net),\
  [llength $unknown] report lines name no pin or port[examples $unknown]"

finish
