# mxu_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0
fakeram7_64x28 = 3.0

[timing]
max_delay_ns = 1.0             # crossings between ring_clk and core_clk, and the reset inputs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "dr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "fault"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ring_in*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_result_cycles"
max = 256

# Outline fixed at RTL freeze: 480.762 x 300.780 um, 1.60:1
[[goal]]
figure = "die_area_um2"
min = 144602.0
max = 144606.0
