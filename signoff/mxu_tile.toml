# mxu_tile sign-off

include = ["signoff/mxu_tile.limits.toml", "signoff/mxu_tile.coverage.toml", "flow/mxu_top/tile_power_sources.toml"]
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/1_synth.v"
odb = "build/mxu_tile/7_eco.odb"
gds = "build/mxu_tile/7_eco.gds"

# The project's own deck: M2 and M3 gaps under 18 nm at every edge length,
# which the flow's deck judges only between edges longer than 36 nm
[decks]
own = ["signoff/decks/metal_gaps.drc"]

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile_shift.sdc"]

# Port budgets, derived in Constraints (Tile budgets)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Tile bench on the tile's own pins, for mutants that the top cannot see
[[extra_bench]]
top = "mxu_tile_tb"
files = ["tb/mxu_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3 +withhold_early"]

# SRAMs of the top, which the bench simulates around the tile
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops after synthesis and stitches the chains after global placement"

# Frozen outline
[[goal]]
figure = "die_width_um"
min = 104.05
max = 104.07

[[goal]]
figure = "die_height_um"
min = 126.35
max = 126.37
