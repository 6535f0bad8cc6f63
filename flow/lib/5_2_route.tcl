# Detailed routing stage

source $::env(FLOW_DIR)/lib/setup.tcl
# A level may pin a thread count of its own for detailed routing, which its
# stage key holds, so that the router takes the machine's cores while the
# other stages keep theirs
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
  utl::info FLW 248 "Detailed routing on $::env(ROUTE_THREADS) threads."
}
open_stage 5_1_grt
source_hook route_pre

# Route on the global guides, with the seed fixed for repeatable runs
detailed_route -output_drc $::reports/5_2_route_drc.rpt -or_seed 42 -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION)
source_hook route_post

save_stage 5_2_route
