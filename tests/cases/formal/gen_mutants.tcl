# Mutant copies for the control proofs

# Write one copy of an RTL file with a single change, and stop when the
# line to change is not found exactly once
proc write_mutant {source target pattern replacement} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set count [regsub -all -- $pattern $text $replacement text]
  if {$count != 1} {
    puts "gen_mutants: '$pattern' found $count times in $source"
    exit 1
  }
  file mkdir [file dirname $target]
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  puts "gen_mutants: wrote $target"
}

set rtl_dir [lindex $argv 0]
set out_dir [lindex $argv 1]

# Load a status into the port before its result has drained
write_mutant $rtl_dir/mxu_status_fifo.sv $out_dir/early_pop/mxu_status_fifo.sv \
  {assign pop_due = \(count != 4'd0\) && done\[read_pointer\];} \
  {assign pop_due = (count != 4'd0);}

# Give the rerun the first free set instead of the failed result's set
write_mutant $rtl_dir/mxu_sequencer.sv $out_dir/free_slot/mxu_sequencer.sv \
  {rerun_slot <= rerun_set;} \
  {rerun_slot <= free_set;}
