# Global placement stage

source $::env(FLOW_DIR)/lib/setup.tcl
open_stage 2_floorplan

# Place for timing, then chain the scan flops by where they landed. A block
# with chains in more than one domain stitches them in its own scan.tcl.
global_placement -timing_driven -density $::env(GLOBAL_PLACE_DENSITY) -pad_left 1 -pad_right 1
source_hook global_place_post
set block_scan $::env(FLOW_DIR)/$::env(BLOCK)/scan.tcl
if {[file exists $block_scan]} {
  source $block_scan
} else {
  set bit_pattern {\[*\]}
  stitch_scan_chains $::env(SCAN_INPUT_PORT)$bit_pattern $::env(SCAN_OUTPUT_PORT)$bit_pattern \
    $::env(SCAN_MAX_LENGTH)
}
estimate_parasitics -placement

global_connect
save_stage 3_1_place_gp
report_stage 3_1_place_gp
check_integrity 0
