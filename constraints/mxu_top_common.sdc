# mxu_top ports, derates and crossings

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because the kit gives them typical Liberty views only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Measure port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Command and status ports, west edge
set command_inputs [get_ports {cmd_valid cmd_data[*] cmd_sts_ready}]
set command_outputs [get_ports {cmd_ready cmd_sts_valid cmd_sts_data[*]}]
set_input_delay {*}$core_outside -max 650 $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs
set_output_delay {*}$core_outside -max 650 $command_outputs
set_output_delay {*}$core_outside -min 0 $command_outputs

# Load and drain streams, north edge
set stream_inputs [get_ports {ld_valid ld_data[*] ld_last dr_ready}]
set stream_outputs [get_ports {ld_ready dr_valid dr_data[*] dr_last}]
set_input_delay {*}$core_outside -max 450 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 500 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Fault output, south edge
set_output_delay {*}$core_outside -max 400 [get_ports fault]
set_output_delay {*}$core_outside -min 0 [get_ports fault]

# Register ring, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports by chain domain. The ring chain is the highest bit.
set ring_scan_bit [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_names {}
for {set bit 0} {$bit < $ring_scan_bit} {incr bit} {
  lappend core_scan_names "scan_in\[$bit\]"
}
set core_scan_inputs [get_ports [concat scan_en $core_scan_names]]
set core_scan_outputs [get_ports [string map {scan_in scan_out} $core_scan_names]]
set ring_scan_inputs [get_ports "scan_in\[$ring_scan_bit\]"]
set ring_scan_outputs [get_ports "scan_out\[$ring_scan_bit\]"]

# Bound the ring and core crossings to one core period. Every one is a
# two-flop synchronizer or data held stable behind a synchronized handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Leave hold between the clocks unchecked, because the synchronizers take any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Reset inputs, west and south edges. Each is asynchronous and has no budget
# outside the macro, so its external delay is zero on the clock of its
# synchronizer, and the bound below covers the whole way from the pin.
set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# Bound the asynchronous reset inputs to one core period. Each reaches only
# first stages of two-flop synchronizers: core_rst_n its own, ring_rst_n its
# own and the ring crossing's on core_clk.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs

# Leave hold from the reset inputs unchecked, because their synchronizers take any arrival.
set_false_path -hold -from $reset_inputs
