# Detailed routing stage
#
# A level may route in two passes, each its own process. The first pass
# runs the router's early iterations, which carry most of the work, on
# ROUTE_THREADS threads up to iteration ROUTE_FIRST_END_ITERATION and writes
# 5_2_route_first.odb. The second pass reads that database, on which the
# router keeps every routed net and repairs only the markers left, on
# ROUTE_LATE_THREADS threads: the late iterations route a few large windows
# each, whose memory grows with the thread count (the top's first
# single-pass run at 14 threads used 45 GB in its first stubborn-tiles
# iteration and was stopped by the kernel). Each iteration of a pass also
# writes its marker report and a snapshot of the routed database under
# route_snapshots/, from which a stopped run can be read.

source $::env(FLOW_DIR)/lib/setup.tcl
set pass $::env(ROUTE_PASS)
set two_pass [expr {[info exists ::env(ROUTE_FIRST_END_ITERATION)] && $::env(ROUTE_FIRST_END_ITERATION) ne ""}]
if {$pass eq "late" && !$two_pass} {
  utl::error FLW 256 "ROUTE_PASS late needs ROUTE_FIRST_END_ITERATION."
}
if {$pass eq "late"} {
  set threads $::env(ROUTE_LATE_THREADS)
  set input 5_2_route_first
  set end_iteration $::env(ROUTE_END_ITERATION)
  set output 5_2_route
} elseif {$pass eq "first"} {
  # A level may pin a thread count of its own for detailed routing, which
  # its stage key holds, so that the router takes the machine's cores while
  # the other stages keep theirs
  set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : ""}]
  set input 5_1_grt
  if {$two_pass} {
    set end_iteration $::env(ROUTE_FIRST_END_ITERATION)
    set output 5_2_route_first
  } else {
    set end_iteration $::env(ROUTE_END_ITERATION)
    set output 5_2_route
  }
} else {
  utl::error FLW 257 "ROUTE_PASS must be first or late, not '$pass'."
}
if {$threads ne ""} {
  set_thread_count $threads
  utl::info FLW 248 "Detailed routing ($pass pass) on $threads threads, up to iteration $end_iteration."
}
open_stage $input
if {$pass eq "first"} {
  source_hook route_pre
}

set snapshots $::block_build/route_snapshots/$pass
file delete -force $snapshots
file mkdir $snapshots
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1
# Route on the global guides, with the seed fixed for repeatable runs
detailed_route -output_drc $::reports/5_2_route_drc_$pass.rpt -drc_report_iter_step 1 \
  -or_seed 42 -verbose 1 -droute_end_iter $end_iteration
set_debug_level DRT snapshot 0
if {$output eq "5_2_route"} {
  source_hook route_post
}
save_stage $output
