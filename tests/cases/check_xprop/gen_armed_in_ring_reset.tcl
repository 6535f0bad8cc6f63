# Crossing armed during the ring reset

# Write a copy of the ring crossing whose core side arms itself while the
# ring reset pin is low, so that it can take the unknown request level of a
# ring node that its own reset has not yet cleared
set source [lindex $argv 0]
set target [lindex $argv 1]
set channel [open $source]
set text [read $channel]
close $channel
set count [regsub {if \(!ring_running\) begin\s*\n\s*armed <= 1'b0;\s*\n\s*end else (if \(!request_synced\))} $text {\1} text]
if {$count != 1} {
  puts "gen_armed_in_ring_reset: the ring reset hold of armed in $source was not found"
  exit 1
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "gen_armed_in_ring_reset: wrote $target, whose armed register ignores the ring reset pin"
