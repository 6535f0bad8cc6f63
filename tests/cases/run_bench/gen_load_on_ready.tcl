# Output register loaded only on ready

# Write a copy of the status FIFO or the drain collector whose output register
# takes a new word only at an edge with ready high, so that an empty port never
# raises valid while its sink holds ready low.
set source [lindex $argv 0]
set target [lindex $argv 1]
set channel [open $source]
set text [read $channel]
close $channel
set count [regsub {assign advance_idle = !cmd_sts_valid;} $text {assign advance_idle = 1'b0;} text]
incr count [regsub {assign pop = \(!dr_valid \|\| dr_ready\) && } $text {assign pop = dr_ready \&\& } text]
if {$count != 1} {
  puts "gen_load_on_ready: neither the status FIFO's idle advance nor the drain pop term was found once in $source"
  exit 1
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "gen_load_on_ready: wrote $target, whose output register loads only at an edge with ready high"
