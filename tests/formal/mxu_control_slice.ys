# Control slice of the top

# Read the SRAM wrappers as black boxes, because the kit holds their macros
read_verilog -sv -lib mxu_sram_operand.sv mxu_sram_checksum.sv mxu_sram_log.sv

# Elaborate the top under the properties, with the cut modules as black boxes
read_slang --top mxu_control_props \
  --blackboxed-module mxu_tile \
  --blackboxed-module mxu_load_writer \
  --blackboxed-module mxu_buffer_manager \
  --blackboxed-module mxu_drain_column \
  --blackboxed-module mxu_reg_file \
  --blackboxed-module mxu_ring_node \
  --blackboxed-module mxu_ring_crossing \
  mxu_pkg.sv mxu_residue_pkg.sv \
  mxu_top.sv mxu_command_unit.sv mxu_status_fifo.sv mxu_status_select.sv mxu_sequencer.sv mxu_feeder.sv \
  mxu_check_unit.sv mxu_drain_collector.sv mxu_drain_column.sv \
  mxu_clock_gate.sv mxu_reset_sync.sv mxu_sync.sv \
  mxu_tile.sv mxu_tile_step.sv mxu_tile_mac.sv mxu_tile_multiplier.sv mxu_tile_shadow.sv \
  mxu_tile_residue_multiplier.sv mxu_tile_check.sv mxu_tile_compressor.sv mxu_tile_drain.sv \
  mxu_load_writer.sv mxu_buffer_manager.sv mxu_reg_file.sv mxu_ring_node.sv mxu_ring_crossing.sv \
  icg_model.sv mxu_control_props.sv
hierarchy -check -top mxu_control_props

# Cut the modules outside the slice, so that their outputs become free inputs
delete mxu_control_props/t:mxu_tile
delete mxu_control_props/t:mxu_load_writer
delete mxu_control_props/t:mxu_buffer_manager
delete mxu_control_props/t:mxu_drain_column
delete mxu_control_props/t:mxu_sram_operand
delete mxu_control_props/t:mxu_sram_checksum
delete mxu_control_props/t:mxu_sram_log
delete mxu_control_props/t:mxu_reg_file
delete mxu_control_props/t:mxu_ring_node
delete mxu_control_props/t:mxu_ring_crossing
select -assert-none mxu_control_props/t:mxu_* mxu_control_props/t:fakeram*

# Drop the collector's own check of the tile answers, because the tiles are cut
chformal -remove mxu_control_props/a:src=*mxu_drain_collector.sv*

# Flatten, and free the inputs before any constant folding
proc
flatten
setundef -undriven -anyseq
memory_collect
memory_map
opt_clean

# Move every register behind a clock gate onto core_clk with the gate's
# enable, and check that no register is left on a gated clock
formalff -declockgate
select -assert-none t:$*dff* t:$ff %% w:core_clk %co:+[CLK] %d

# Hold core_clk low, which opens the gate latches, so that each enable acts
# at the edge it was formed for. Then clock every register by the solver step.
delete -port mxu_control_props/core_clk
cd mxu_control_props
connect -set core_clk 1'0
cd
formalff -clk2ff
setattr -unset replaced_by_gclk mxu_control_props/w:*
async2sync
select -assert-none t:$dlatch
opt -fast
