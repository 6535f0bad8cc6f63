# mxu_top settings

export DESIGN = mxu_top
export RTL_FILES = rtl/mxu_pkg.sv rtl/mxu_residue_pkg.sv \
  $(filter-out rtl/mxu_pkg.sv rtl/mxu_residue_pkg.sv rtl/mxu_tile%,$(sort $(wildcard rtl/mxu_*.sv)))
export SDC_FILE ?= constraints/mxu_top_func.sdc
export FLOW_VTS = LVT RVT SLVT
export OCV_DERATE = 0.05
export ROUTING_LAYERS = M2-M7
export CLOCK_ROUTING_LAYERS = M4-M7

# hardened tile and SRAM views
KIT_DIR = $(FLOW_HOME)/platforms/asap7
SRAMS = fakeram_256x128 fakeram7_64x256 fakeram7_64x28
TILE_VIEWS = $(abspath build/mxu_top/views)
# The flow reads the tile's abstract without its M6 obstructions, which the
# floorplan makes routing obstructions of the top over each tile (the global
# router halves M7 over a macro's M6 obstruction)
export MACRO_LEF_FILES = $(TILE_VIEWS)/mxu_tile_route.lef $(foreach sram,$(SRAMS),$(KIT_DIR)/lef/$(sram).lef)
export FLOORPLAN_TILE_M6_OBS = $(TILE_VIEWS)/mxu_tile_m6_obs.txt
export MACRO_LIB_FILES_SS = $(TILE_VIEWS)/mxu_tile_ss.lib $(foreach sram,$(SRAMS),$(KIT_DIR)/lib/NLDM/$(sram).lib)
export MACRO_LIB_FILES_FF = $(TILE_VIEWS)/mxu_tile_ff.lib $(foreach sram,$(SRAMS),$(KIT_DIR)/lib/NLDM/$(sram).lib)

# synthesis, with the tile and the SRAMs as black boxes
export SYNTH_VTS = LVT RVT
export SYNTH_CLOCK_PS = 1000
export SYNTH_ABC_SCRIPT = abc_speed.script
export SYNTH_ABC_LOAD_FF = 3.898
export SYNTH_ADDER_MAP =
export SYNTH_KEEP_HIERARCHY = 1
export SYNTH_FLATTEN_MODULES = mxu_clock_gate mxu_sync mxu_sram_operand mxu_sram_checksum mxu_sram_log
export SYNTH_BLACKBOX_LIBERTY = $(MACRO_LIB_FILES_SS)

# floorplan: the outline frozen at RTL freeze (first sized from the flat
# utilization of 52%), tiles and SRAMs by macros.tcl.
# The top's own cells are sized for 25% of growth from the scan netlist to the
# routed top, for the clock tree and for the hold buffers that the SRAM inputs
# and the scan chains take.
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_REPAIR_ALLOWANCE = 0.25
export FLOORPLAN_DIE_UM = 480.762 300.780
export FLOORPLAN_MARGIN_UM = 1.08
export FLOORPLAN_TILE_CELLS = $(TILE_VIEWS)/mxu_tile_cells.txt
export FLOORPLAN_MACRO_HALO_UM = 1.5
# The channel between the SRAM block and the first tile column carries the
# B banks' and the checksum store's nets north to the strip. At 9.9 um its
# north end, beside the store's pins, left 65 of the global route's 132
# congested gcells in the channel and 59 more over the tile's edge; 14.7 um
# took 4.8 um of the 6.0 um that the east gap had. At 14.7 um, with M7 open
# over the tiles, run I's only 12 overflows were nets from the channel's
# cells stepping onto M7 over the first upper tile beside the full channel
# (y 180 to 252 um), so the SRAM block moves 1.296 um west (three steps of
# its 0.432 um grid) and the channel is 15.952 um to the tiles, which stay
# where they were. The west channel keeps 7.128 um: on run F's routes its
# vertical layers were about two thirds used, against full in the east.
export FLOORPLAN_SRAM_WEST_CHANNEL_UM = 6.7
export FLOORPLAN_SRAM_EAST_CHANNEL_UM = 15.1
export FLOORPLAN_SOUTH_STRIP_UM = 6
# The row channel carries only the lower row's pin drops from M7 and their
# repeaters (the cells on the tile pins stand in the north strip), so it
# keeps five rows between the halos and gives the rest to the north strip,
# whose horizontal tracks the drain collector and the feeder buses fill
export FLOORPLAN_ROW_CHANNEL_UM = 4.5
export FLOORPLAN_BANK_A_EVEN = *bank*0*u_sram_a*
export FLOORPLAN_BANK_A_ODD = *bank*1*u_sram_a*
export FLOORPLAN_BANK_B_EVEN = *bank*0*u_sram_b*
export FLOORPLAN_BANK_B_ODD = *bank*1*u_sram_b*
# Gap between the even and odd banks of a column. Abutted (run N), each even
# bank's first read-data pin (M4, 0.048 um above its south edge) stood within
# M4's wide-metal spacing (0.072 um) of the odd bank's M4 obstruction, and the
# router marked both banks' first pins. Two M4 pitches keep the pins on their
# tracks and leave 0.144 um.
export FLOORPLAN_BANK_GAP_UM = 0.096
export FLOORPLAN_NORTH_STRIP_CELLS = u_load/* u_feeder/* u_drain/*
export FLOORPLAN_NORTH_STRIP_DENSITY = 0.5
# Bands in the north strip for the cells on the tile pins (floorplan_post.tcl):
# the share of each band's rows that its cells fill (upper row's band, lower
# row's band), and rows left between the upper row's band and the lower
# row's. The lower row's band holds the drain column stages' registers of
# the lower tiles' words, under the M7 wires that come down over the upper
# tiles, and global routing's hold repair puts their hold buffers
# (GRT_EXTRA_HOLD_MARGIN_PS) beside them: at 0.3, run V's 11 rows of that
# band held 1,550 hold buffers (130 to 260 a row, against 30 to 60 in the
# strip's other rows) and the first detailed routing pass left 355 markers
# there (y 270.5 to 274.5 um). At 0.15 the band takes twice the rows.
export FLOORPLAN_PIN_BAND_DENSITY = 0.3 0.15
export FLOORPLAN_PIN_BAND_GAP_ROWS = 4
# The check unit is left to the placer. A fence of it and the drain's
# check word registers (FLOORPLAN_CHECK_REGION_UM = x0 y0 x1 y1 in um for
# each box, and FLOORPLAN_CHECK_REGION_CELLS) at x 100 to 260 um above the
# pin bands congested the strip at its east edge. With
# FLOORPLAN_CHECK_REGION_CONES = 1 the fence also takes the gates between
# the named registers and the next registers, ports or macros.

# power grid: pitch for each net of the mesh and of the M7 straps that land
# on the tiles, on the tracks of M5, M7 and M9
export PDN_MESH_PITCH_UM = 9.6
export PDN_M7_PITCH_UM = 4.8
export PDN_TILE_LANDING_UM = 2.416
export PDN_HORIZONTAL_OFFSET_UM = 2.4
export PDN_V6_CUT_PITCH_UM = 0.078
export PDN_V8_CUT_PITCH_UM = 0.114

# scan, with the enable left free in the flow, so that the shift paths get
# hold repair
export FLOW_FREE_INPUTS = scan_en
export FLOW_FREE_CLOCK = core_clk
# Sign-off times no path from scan_en (both modes hold it constant), so the
# flow gives it ten core periods, the shift mode's clock period, rather than
# let repair buffer its paths into the tiles for one
export FLOW_FREE_INPUT_CYCLES = 10
export SCAN_ENABLE_PORT = scan_en
export SCAN_INPUT_PORT = scan_in
export SCAN_OUTPUT_PORT = scan_out
export SCAN_MAX_LENGTH = 600
# scan enable tree: largest group and buffer of each level, from the loads up
export SCAN_ENABLE_TREE = 24 BUFx4f 12 BUFx6f 12 BUFx12f 8 BUFx12f

# global placement
export GLOBAL_PLACE_DENSITY = 0.55

# repair and detailed placement, repairing 20 ps past zero because legalizing
# the buffers that repair drops over the tiles took 17 ps back
export PLACE_SETUP_MARGIN_PS = 20
export PLACE_MAX_UTILIZATION = 95

# Repair places buffers of long nets over the tiles, and legalization moves them
# out to the channels: half a tile in x and in y, in um
export PLACE_MAX_DISPLACEMENT = 60 75

# clock tree. cts_pre.tcl places a trunk from the clock port: H-trees along
# the north strip and the row channel to the tile pins, and a root for each
# register group, below which the tree builder works. cts_post.tcl brings the
# groups and their clock gates to one arrival with chains of the alignment
# buffer (about CTS_ALIGN_STEP_PS each at SS), the tiles to that arrival less
# their insertion delay, and hangs each SRAM clock pin on the net within
# CTS_SRAM_REACH_UM whose arrival is nearest that of its input registers.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER_UM = 20
export CTS_SETUP_MARGIN_PS = 10
# The tree stage repairs hold to 12 ps. Run G tried 45 ps, to cover the 28
# to 38 ps that the global routes took from hold in run F: 16,158 endpoints
# took 16,981 buffers (14,354 more cells) and the repair stopped short of the
# margin (RSZ-0064) with -50.7 ps left on the feeder's inject bits, which
# 12 ps had closed.
export CTS_HOLD_MARGIN_PS = 12
export CTS_SRAM_REACH_UM = 80
export CTS_PORT_REACH_UM = 40
# Port groups split at gaps over this along their edge (cts_pre.tcl)
export CTS_PORT_GROUP_GAP_UM = 40
export CTS_ALIGN_TOLERANCE_PS = 20
export CTS_ALIGN_BUFFER = BUFx2
export CTS_MACRO_BUFFER = BUFx6f
export CTS_MACRO_BUFFER_PS = 25
export CTS_ALIGN_STEP_PS = 40
export CTS_ALIGN_ROUNDS = 10
# The tiles' alignment chains in SLVT, about CTS_TILE_ALIGN_STEP_PS a buffer
# at SS, so that the routed ECO's balance can slow each by two flavors
export CTS_TILE_ALIGN_VT = SLVT
export CTS_TILE_ALIGN_STEP_PS = 30
# The tiles' registers stand this much after the top's at SS (cts_post.tcl).
# At 30 ps (run R) the tree stage's hold repair placed 5,343 buffers against
# run P's 2,622, on the paths from the top's registers into the later tiles,
# and the first detailed routing pass marked 162 places in the north strip
# over the drain collector, whose request outputs are such paths. The drain
# words' hold at the lower tiles is taken by GRT_EXTRA_HOLD_MARGIN_PS instead.
export CTS_TILE_LATE_PS = 0
# Leaf nets of registers wider than this are cut into runs behind a buffer
# each (cts_post.tcl), in um
export CTS_LEAF_SPAN_UM = 60
export CTS_LEAF_BUFFER = BUFx4f

# global and detailed routing
# Global routing reserves 15% of M2 and M3 and 10% above for detailed
# routing. With 30% and 20% a three-round probe of the banded top left
# 44,833 overflows, all in the north strip; with these, 14,179.
export GRT_LAYER_ADJUSTMENTS = M2-M3 0.15 M4-M7 0.1
# The global router's gcell on this die (0.57 um, read from run L's
# database), with which grt_pre.tcl takes from it the M7 tracks over the
# tiles that the detailed router cannot use
export GRT_GCELL_UM = 0.57
# Share of M2 to M5 taken from global routing in the SRAM channel's gcells at
# the first upper tile's north-west corner (grt_pre.tcl), in a window west,
# south and north of the corner (um)
export GRT_CORNER_WINDOW_UM = 3 0.6 2.5
export GRT_CORNER_ADJUSTMENT = 0.5
export GRT_SETUP_MARGIN_PS = 5
# Layer assignment by resistance: the critical nets go to the upper layers.
# On run D's clock tree with four balance rounds it took the SS setup WNS
# before repair from -388.0 to -329.1 ps and FF hold from -129.4 to -38.4 ps,
# with 12 overflows for 15 and the port registers within 36.8 ps (SS) and
# 29.3 ps (FF) of their clock's mean.
export GRT_RESISTANCE_AWARE = 1
export GRT_HOLD_MARGIN_PS = 10
# Slew and load repair after the clock balance and again at the end of the
# stage, with margins (in % of the limits) for the routed wires' extra
# capacitance over global routing's estimate (grt_routed.tcl)
export GRT_SLEW_MARGIN_PERCENT = 25
export GRT_CAP_MARGIN_PERCENT = 10
# A wider hold margin for the stage's hold repair on the drain's column
# stages' registers of the lower tiles' words (grt_routed.tcl): the SDC's
# 8 ps plus this, in ps. Run N's worst such path read +26.5 ps at FF on the
# global routes and -25.2 ps after the routed ECO.
export GRT_EXTRA_HOLD_PINS = u_drain/gen_column*u_column/lower_register*/CLK
export GRT_EXTRA_HOLD_BASE_PS = 8
export GRT_EXTRA_HOLD_MARGIN_PS = 50
# A wider setup margin for the stage's repair on the clock pins of the
# registers and clock gates behind input ports (grt_routed.tcl): the SDC's
# 30 ps plus this, in ps, for what detailed routing adds to those paths
# beyond global routing's estimate.
export GRT_PORT_SETUP_BASE_PS = 30
export GRT_PORT_SETUP_MARGIN_PS = 40
# Hold repair on the routed estimate read back from a SPEF (5_1_grt.tcl).
# On the routes themselves it made no progress in 30 minutes. Read back,
# run F's 2,052 hold buffers left +10.0 ps. The incremental router now
# follows the repair from its start, so that only the changed nets are
# routed again: begun after it, the router did not know the buffers' nets
# and stopped legalization with signal 11, and the whole route that
# replaced it took run F from +6.3 to -82.4 ps setup and -27.6 ps hold (a
# second whole route of run F's final database read -196.7 ps before its
# repair). Setup is repaired once more after the hold buffers are routed.
export GRT_HOLD_ON_SPEF = 1
export GRT_SETUP_AFTER_HOLD = 1
# Rounds of the clock balance on the global routes (grt_routed.tcl), each
# with an incremental global route of the new buffers. Four left run D's
# groups 104 ps apart at SS; eight ended after seven with 69 ps. With the
# store at the north end, three gave 635.0 to 687.6 ps (run E's probe) and
# eight 644.8 to 699.8 ps (run F), so four serve.
export GRT_CLOCK_ROUNDS = 4
# Repair at global routing works on the worst fifth of the violating
# endpoints' TNS, since a pass over all of them had not ended in 25 minutes
export GRT_REPAIR_TNS_PERCENT = 20

# Global routing repairs slew and timing on its routes. It goes on with the
# overflow that ten rounds leave, so that a probe reports where it stands;
# detailed routing starts only from a global route without overflow.
# Thirty rounds in place of ten left 27 overflows for 14 on run F's
# placement (run H), so ten stay.
export GRT_CONGESTION_ITERATIONS = 10
export GRT_ALLOW_CONGESTION = 1
export GRT_SKIP_REPAIR = 0
# Detailed routing takes 14 of the machine's 15 cores. The first pass runs
# the router's iterations 0 to 4, the late pass its iterations 0 to 5 again
# on the first pass's database. The router's stubborn-tiles iterations,
# which follow its eighth, outgrow the machine's 47 GB at this size (45 GB at
# 14 threads and 49 GB at 6), so no pass reaches them. A pass started on a
# routed database sweeps the whole die in each iteration (about 13 min at 14
# threads on run V), and its iteration 0 left the first pass's 517 markers
# as they were.
export ROUTE_THREADS = 14
# The M7 band over the first upper tile's west edge closed to the detailed
# router (route_pre.tcl) took run N's 3 VIA67 landings away, but runs Q and R
# then left 45 and 143 markers at that tile's north-west corner (run N 4),
# where the SRAM channel's nets turn into the north strip. The band stays
# open until it can end short of the corner.
export ROUTE_WEST_BAND = 0
export ROUTE_FIRST_END_ITERATION = 4
export ROUTE_LATE_THREADS = 14
export ROUTE_END_ITERATION = 5
# Repair rounds after the late pass (route_post.tcl): the wires come off the
# signal nets whose guides pass within the radius of a marker not against the
# margin obstructions, and the router runs again up to its iteration, with a
# seed of each round's own. Off: its one trial (run V, with the late pass cut
# to iteration 0) did not finish.
export ROUTE_REPAIR_ROUNDS = 0
export ROUTE_REPAIR_RADIUS_UM = 1.5
export ROUTE_REPAIR_END_ITERATION = 4

# routed ECO: Vt swaps on the setup paths under the margin at SS, and to
# slower flavors on the hold paths under zero
export ECO_SETUP_MARGIN_PS = 5
export ECO_ROUNDS = 10
export ECO_PATHS = 50
export ECO_HOLD_ROUNDS = 10
export ECO_HOLD_PATHS = 500
# Clock balance of the routed top before the swaps (eco_pre.tcl), by
# flavors of the alignment buffers, with the step that a swap makes in the
# sum of SS and FF arrivals (about 9 ps slower, 5 ps faster for BUFx2)
export ECO_CLOCK_ROUNDS = 10
export ECO_CLOCK_TOLERANCE_PS = 10
export ECO_CLOCK_SLOW_STEP_PS = 9
export ECO_CLOCK_FAST_STEP_PS = 5
# Rounds of faster flavors for the drivers of pins over the slew limit at SS
# after the clock balance (eco_pre.tcl)
export ECO_SLEW_ROUNDS = 3
# Rounds and slack (ps) of the launch register swaps in eco_pre.tcl
export ECO_LAUNCH_ROUNDS = 3
export ECO_LAUNCH_SLACK_PS = 0

# final layout, with the routed tile; the fakeram views have no layout
export MACRO_GDS_FILES = $(abspath build/mxu_tile/7_eco.gds)
export GDS_ALLOW_EMPTY = fakeram.*
# The tile's own abstract, whose obstructions that the routing copy leaves out
# the final stage gives the tile's master in the layout (final_pre.tcl)
export FINAL_MACRO_ABSTRACT = $(TILE_VIEWS)/mxu_tile.lef
