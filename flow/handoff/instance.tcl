# Netlist that places one mxu_top

lassign $argv netlist_file out_file

# Read the port declarations of the macro's netlist
set channel [open $netlist_file]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $channel
if {[llength $declarations] == 0} {
  puts stderr "$netlist_file declares no ports"
  exit 1
}

# Write a module with the same ports around one instance
set names [lmap declaration $declarations {lindex $declaration 2}]
set channel [open $out_file w]
puts $channel "module mxu_top_instance ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $channel "  $direction [string trim "$range $name"];"
}
puts $channel "  mxu_top u_mxu_top ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
puts "Wrote $out_file with [llength $names] ports."
