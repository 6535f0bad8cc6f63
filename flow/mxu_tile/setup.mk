# mxu_tile settings

export DESIGN = mxu_tile
export RTL_FILES = rtl/mxu_pkg.sv rtl/mxu_residue_pkg.sv rtl/mxu_clock_gate.sv \
  $(sort $(wildcard rtl/mxu_tile*.sv))
export SDC_FILE ?= constraints/mxu_tile_func.sdc
export FLOW_VTS = LVT RVT SLVT
export OCV_DERATE = 0.05
export ROUTING_LAYERS = M2-M6
export CLOCK_ROUTING_LAYERS = M4-M6

# synthesis, with SLVT left to timing repair
export SYNTH_VTS = LVT RVT
export SYNTH_CLOCK_PS = 1000
export SYNTH_ABC_SCRIPT = abc_speed.script
export SYNTH_ABC_LOAD_FF = 3.898
export SYNTH_ADDER_MAP =
export SYNTH_KEEP_HIERARCHY = 1
export SYNTH_FLATTEN_MODULES = mxu_clock_gate mxu_tile_compressor

# floorplan: the outline frozen at RTL freeze, first sized for 58% utilization
# with the growth from scan netlist to the routed tile allowed for
export FLOORPLAN_DIE_UM = 104.058 126.360
export FLOORPLAN_UTILIZATION = 0.58
export FLOORPLAN_REPAIR_ALLOWANCE = 0.04
export FLOORPLAN_MARGIN_UM = 1.08

# power grid
export PDN_M5_PITCH_UM = 5.4
export PDN_M5_OFFSET_UM = 0.3
export PDN_M6_PITCH_UM = 5.4
export PDN_M6_OFFSET_UM = 0.513

# scan, with the enable left free in the flow
export FLOW_FREE_INPUTS = scan_en
export FLOW_FREE_CLOCK = core_clk
export SCAN_ENABLE_PORT = scan_en
export SCAN_INPUT_PORT = scan_in
export SCAN_OUTPUT_PORT = scan_out
export SCAN_MAX_LENGTH = 600

# global placement, just above the uniform density of the padded cells
export GLOBAL_PLACE_DENSITY = 0.73

# repair and detailed placement, with margin for the clock tree and legalization
export PLACE_SETUP_MARGIN_PS = 20
export PLACE_MAX_UTILIZATION = 70

# clock tree
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER_UM = 40
export CTS_SETUP_MARGIN_PS = 10
export CTS_HOLD_MARGIN_PS = 12

# global and detailed routing
export GRT_LAYER_ADJUSTMENTS = M2-M3 0.3 M4-M6 0.2
export GRT_CONGESTION_ITERATIONS = 50
export GRT_SETUP_MARGIN_PS = 5
export GRT_HOLD_MARGIN_PS = 10
export ROUTE_END_ITERATION = 64

# routed ECO: Vt swaps on the setup paths under the margin at SS, and to
# slower flavors on the hold paths under zero
export ECO_SETUP_MARGIN_PS = 5
export ECO_ROUNDS = 10
export ECO_PATHS = 50
export ECO_HOLD_ROUNDS = 10
export ECO_HOLD_PATHS = 500
