# Floorplan stage

source $::env(FLOW_DIR)/lib/setup.tcl
set block_dir $::env(FLOW_DIR)/$::env(BLOCK)

# Read the synthesized netlist
read_libraries 1
read_verilog $::block_build/1_synth.v
link_design $::env(DESIGN)
read_constraints

# Make the outline, rows and taps
source $block_dir/floorplan.tcl
set_layers

# Swap the flops for scan flops before anything is placed
swap_scan_flops $::env(SCAN_ENABLE_PORT)

# Give every load of a constant its own tie cell
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[cell_name TIELOx1]/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[cell_name TIEHIx1]/H] 0]

# Build the power grid, then the pins clear of it
source $block_dir/pdn.tcl
source $block_dir/pins.tcl
source_hook floorplan_post

save_stage 2_floorplan
