# Heavy tile parasitics generator

# Run from the project's root:
#   tclsh tests/cases/check_timing/gen_heavy_spef.tcl IN.spef OUT.spef
# It copies the tile's parasitics with every capacitance twenty times as
# large, so that the flat top misses setup at the slow corner. The copy is
# written on every run into build/, because the tile's parasitics change
# with each layout.

if {[llength $argv] != 2} {
  puts "usage: tclsh tests/cases/check_timing/gen_heavy_spef.tcl IN.spef OUT.spef"
  exit 2
}
lassign $argv in_path out_path
file mkdir [file dirname $out_path]
set input [open $in_path]
set output [open $out_path w]
set scale 20.0
set section ""
set scaled 0

# Scale the total of each net and every entry of its *CAP section
while {[gets $input line] >= 0} {
  if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line -> section]} {
    if {$section eq "D_NET" && [regexp {^(\*D_NET\s+\S+\s+)(\S+)(.*)$} $line -> head value tail]} {
      set line "$head[expr {$value * $scale}]$tail"
      incr scaled
    }
  } elseif {$section eq "CAP" && [regexp {^(.*\s)(\S+)\s*$} $line -> head value] && [string is double -strict $value]} {
    set line "$head[expr {$value * $scale}]"
  }
  puts $output $line
}
close $input
close $output
puts "Wrote $out_path with the capacitance of $scaled nets scaled by $scale"
