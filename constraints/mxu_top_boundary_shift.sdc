# mxu_top boundary, scan shift mode

# Clocks at the macro pins
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [get_clocks {core_clk ring_clk}]

# Clocks of the logic outside. Each is late by the mean clock arrival of
# the macro's registers, from which every port budget counts, so that a
# tree that balances the macro against its neighbours sees the budgets.
create_clock -name core_clk_outside -period 10000
create_clock -name ring_clk_outside -period 10000
set_clock_latency $core_clk_insertion [get_clocks core_clk_outside]
set_clock_latency $ring_clk_insertion [get_clocks ring_clk_outside]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift
set_case_analysis 1 [get_ports scan_en]

# Command and status ports, west edge
set_input_delay -clock core_clk_outside -max 650 [get_ports {cmd_valid cmd_data[*] cmd_sts_ready}]
set_input_delay -clock core_clk_outside -min 0 [get_ports {cmd_valid cmd_data[*] cmd_sts_ready}]
set_output_delay -clock core_clk_outside -max 650 [get_ports {cmd_ready cmd_sts_valid cmd_sts_data[*]}]
set_output_delay -clock core_clk_outside -min 0 [get_ports {cmd_ready cmd_sts_valid cmd_sts_data[*]}]

# Load and drain streams, north edge
set_input_delay -clock core_clk_outside -max 450 [get_ports {ld_valid ld_data[*] ld_last dr_ready}]
set_input_delay -clock core_clk_outside -min 0 [get_ports {ld_valid ld_data[*] ld_last dr_ready}]
set_output_delay -clock core_clk_outside -max 500 [get_ports {ld_ready dr_valid dr_data[*] dr_last}]
set_output_delay -clock core_clk_outside -min 0 [get_ports {ld_ready dr_valid dr_data[*] dr_last}]

# Fault output, south edge
set_output_delay -clock core_clk_outside -max 400 [get_ports fault]
set_output_delay -clock core_clk_outside -min 0 [get_ports fault]

# Register ring, south edge
set_input_delay -clock ring_clk_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay -clock ring_clk_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay -clock ring_clk_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -clock ring_clk_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains, south edge. The ring chain is the highest bit, and every
# other chain is on core_clk.
set ring_scan_bit [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < $ring_scan_bit} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set_input_delay -clock core_clk_outside -max 4000 [get_ports $core_scan_inputs]
set_input_delay -clock core_clk_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay -clock core_clk_outside -max 4000 [get_ports $core_scan_outputs]
set_output_delay -clock core_clk_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay -clock ring_clk_outside -max 4000 [get_ports "scan_in\[$ring_scan_bit\]"]
set_input_delay -clock ring_clk_outside -min 0 [get_ports "scan_in\[$ring_scan_bit\]"]
set_output_delay -clock ring_clk_outside -max 4000 [get_ports "scan_out\[$ring_scan_bit\]"]
set_output_delay -clock ring_clk_outside -min 0 [get_ports "scan_out\[$ring_scan_bit\]"]

# Leave the reset inputs untimed. Each is asynchronous and reaches only
# first stages of synchronizers, whose wires inside the macro are bounded by
# the macro's own constraints.
set_false_path -from [get_ports {core_rst_n ring_rst_n}]
