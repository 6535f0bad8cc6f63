# mxu_top sign-off

include = ["signoff/mxu_top.limits.toml", "signoff/mxu_top.coverage.toml", "flow/mxu_top/power_sources.toml"]
design = "design.json"

# The level's build folder; -D build=FOLDER judges a layout built elsewhere
[vars]
build = "build/mxu_top"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_eco.odb"
gds = "$build/7_eco.gds"

# The project's own deck: M2 and M3 gaps under 18 nm at every edge length,
# which the flow's deck judges only between edges longer than 36 nm
[decks]
own = ["signoff/decks/metal_gaps.drc"]

[[mode]]
name = "func"
sdc = ["constraints/mxu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_top_shift.sdc"]

# Scan ports in func, at the budget of the south edge; the ring chain has 4 ns on ring_clk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Functional ports in shift, at their func budgets
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "dr_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "fault"
modes = ["shift"]
output_ns = [0.0, 0.40]

# Operand banks
[[macro]]
name = "fakeram_256x128"

# Checksum store and retry log, which the kit ships without a model
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Hardened tile, placed eight times
[[macro]]
name = "mxu_tile"
lef = "build/mxu_top/views/mxu_tile.lef"
gds = "build/mxu_tile/7_eco.gds"
lib = { slow = "build/mxu_top/views/mxu_tile_ss.lib", typical = "build/mxu_top/views/mxu_tile_tt.lib", fast = "build/mxu_top/views/mxu_tile_ff.lib" }

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each sampled by its own two-flop synchronizer in its domain"

# Register ring handshake, four-phase with the data held in both directions
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.request"]
reason = "request level of the ring side, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.acknowledge"]
reason = "acknowledge level of the core side, into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.held_write", "u_ring_crossing.held_address", "u_ring_crossing.held_data"]
reason = "request held by the ring side while the request is high, captured on core_clk only when the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.answer_code", "u_ring_crossing.answer_data"]
reason = "answer held by the core side while the acknowledge is high, captured on ring_clk only when the synchronized acknowledge arrives"

# Reserved bits of the status word, driven low by the interface's definition
[[allow]]
what = "constant_output"
names = ["cmd_sts_data[13]", "cmd_sts_data[14]", "cmd_sts_data[15]"]
reason = "bits 15:13 of the status word are reserved and 0 (Interface, Status word)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops after synthesis and stitches the chains after global placement"

[power]
mode = "func"
