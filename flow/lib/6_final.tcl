# Final stage

source $::env(FLOW_DIR)/lib/setup.tcl
open_stage 5_2_route
source_hook final_pre

# Fill the empty sites in every Vt flavor, since a gap takes the implant of
# its neighbours, then join the new cells to the grid
set fillers {}
foreach vt $::flow_vts {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${base}_ASAP7_75t_[dict get $::vt_tag $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the layout, netlist and abstract files before extraction
save_stage 6_final
write_def $::block_build/6_final.def
write_verilog $::block_build/6_final.v
write_verilog -include_pwr_gnd $::block_build/6_final_pg.v
write_sdc -no_timestamp $::block_build/6_final.sdc

# Extract parasitics and report the routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::block_build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::block_build/6_final.spef
}
report_stage 6_final
report_clock_skew > $::reports/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/6_final_electrical.rpt
