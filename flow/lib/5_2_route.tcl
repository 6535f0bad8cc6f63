# Detailed routing stage

source $::env(FLOW_DIR)/lib/setup.tcl
open_stage 5_1_grt
source_hook route_pre

# Route on the global guides, with the seed fixed for repeatable runs
detailed_route -output_drc $::reports/5_2_route_drc.rpt -or_seed 42 -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION)
source_hook route_post

save_stage 5_2_route
