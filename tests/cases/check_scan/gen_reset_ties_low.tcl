# Low reset synchronizer ties generator

# Run from the project's root:
#   tclsh tests/cases/check_scan/gen_reset_ties_low.tcl IN.v OUT.v
# It copies the top's netlist with every scan tie cell that holds a
# synchronizer stage high replaced by a low one, so that after a scan load
# both synchronized resets hold their domains in reset at the first capture
# edge. The copy is written on every run into build/, because the netlist
# changes with each layout.

if {[llength $argv] != 2} {
  puts "usage: tclsh tests/cases/check_scan/gen_reset_ties_low.tcl IN.v OUT.v"
  exit 2
}
lassign $argv in_path out_path
file mkdir [file dirname $out_path]
set input [open $in_path]
set output [open $out_path w]
set swapped 0

# Swap each high tie of a stage's scan input for a low one
while {[gets $input line] >= 0} {
  if {[regsub {^(\s*)TIEHIx1_(\S+)(\s+\S+_scan_tie\s+)\(\.H\(} $line {\1TIELOx1_\2\3(.L(} line]} {
    incr swapped
  }
  puts $output $line
}
close $input
close $output

if {$swapped == 0} {
  puts "gen_reset_ties_low: $in_path has no high scan tie"
  file delete $out_path
  exit 1
}
puts "gen_reset_ties_low: wrote $out_path with $swapped high scan ties made low"
