# Project checks

FLOW_HOME ?= /opt/orfs/flow
CHECK_STAGE ?= 1_synth
CHECK_LEVELS ?= mxu_tile mxu_top
CHECK_SCAN_STAGE ?= 3_1_place_gp
CHECK_SCAN_LEVELS ?= mxu_tile
CHECK_FINAL_STAGE ?= 6_final
CHECK_FINAL_SPEF ?= 6_final_%c.spef
CHECK_CASE_STAGE ?= 3_place
CHECK_JOBS ?= 3
# Levels' flow folders and the checks' output. Point CHECK_BUILD at a saved
# copy (with mxu_tile/ and mxu_top/ in it) to judge a layout while the flow
# rebuilds build/.
CHECK_BUILD ?= build
CHECKS_DIR ?= build/checks
# RTL and bench of the power check's activity, by default this checkout
CHECK_POWER_SOURCES ?= .
CHECK_RUN := scripts/run_check.sh
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 2
CHECK_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_TOP_LEFS = $(CHECK_BUILD)/mxu_top/views/mxu_tile.lef \
  $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(CHECK_KIT_LEF)/$(sram).lef)

# The synthesized netlist, or the database of a later stage
check_design = $(if $(filter 6_final,$(CHECK_STAGE)),$(CHECK_BUILD)/$(1)/$(call final_stage,$(1)).odb,$(CHECK_BUILD)/$(1)/$(CHECK_STAGE)$(if $(filter 1_synth,$(CHECK_STAGE)),.v,.odb))

# Netlist and parasitics of a level at a stage: the flow's own files at the
# final stage, else a netlist and placement estimate written from the database
CHECK_VIEWS := $(CHECKS_DIR)/views
final_stage = 7_eco
check_netlist = $(if $(filter 6_final,$(2)),$(CHECK_BUILD)/$(1)/$(call final_stage,$(1)).v,$(CHECK_VIEWS)/$(1)/$(2).v)
check_spef = $(if $(filter 6_final,$(2)),$(CHECK_BUILD)/$(1)/$(subst 6_final,$(call final_stage,$(1)),$(subst %c,$(3),$(CHECK_FINAL_SPEF))),$(CHECK_VIEWS)/$(1)/$(2)_$(3).spef)
check_propagated = $(if $(filter 4_% 5_% 6_%,$(1)),1,0)
check_views = $(call check_netlist,mxu_tile,$(1)) $(call check_netlist,mxu_top,$(1))

$(CHECK_VIEWS)/mxu_tile/%.v: $(CHECK_BUILD)/mxu_tile/%.odb
	mkdir -p $(@D)
	CHECK_OUT=$(@D) CHECK_STAGE=$* CHECK_DB=$< FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/check_export.tcl > $(@D)/$*_export.log 2>&1 || { tail -5 $(@D)/$*_export.log; exit 1; }
$(CHECK_VIEWS)/mxu_top/%.v: $(CHECK_BUILD)/mxu_top/%.odb
	mkdir -p $(@D)
	CHECK_OUT=$(@D) CHECK_STAGE=$* CHECK_DB=$< FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) scripts/check_export.tcl > $(@D)/$*_export.log 2>&1 || { tail -5 $(@D)/$*_export.log; exit 1; }

.PHONY: checks checks-final checks-cases checks-cases-ci check-gating check-gating-cases check-slvt check-slvt-cases \
  check-xprop check-xprop-cases check-scan check-scan-cases check-utilization check-utilization-cases \
  check-scan-top-cases check-timing check-timing-cases check-power check-power-cases \
  check-drain check-drain-cases bench-latency-cases bench-ready-cases bench-one-set \
  check-metal-gaps check-metal-gaps-cases

checks: check-gating check-slvt check-xprop check-scan
checks-cases: checks-cases-ci check-scan-top-cases check-timing-cases check-power-cases check-drain-cases \
  bench-latency-cases bench-ready-cases

# The failing cases that need no placed top
checks-cases-ci: check-gating-cases check-slvt-cases check-xprop-cases check-scan-cases check-utilization-cases \
  check-metal-gaps-cases

# Every check on the final layout of both levels, each run even when an
# earlier one fails
checks-final:
	status=0; \
	for check in check-gating check-slvt check-utilization check-timing check-power; do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=$(CHECK_FINAL_STAGE) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-scan CHECK_SCAN_STAGE=$(CHECK_FINAL_STAGE) \
	  CHECK_SCAN_LEVELS="mxu_tile mxu_top" || status=1; \
	$(MAKE) --no-print-directory check-xprop || status=1; \
	$(MAKE) --no-print-directory check-metal-gaps || status=1; \
	exit $$status

# Run a share check on the tile, then on the top with each tile counted.
# CHECK_LEVELS=mxu_tile leaves the top out, for a stage that only the tile has reached.
define level_checks
	$(if $(filter mxu_tile,$(CHECK_LEVELS)),$(CHECK_RUN) $(CHECKS_DIR)/$(1)/mxu_tile_$(CHECK_STAGE).log \
	  env CHECK_LEVEL=mxu_tile CHECK_DESIGN=$(call check_design,mxu_tile) \
	  CHECK_COUNTS_OUT=$(CHECKS_DIR)/$(1)/mxu_tile_$(CHECK_STAGE).counts \
	  $(CHECK_OPENROAD) scripts/check_$(1).tcl)
	$(if $(filter mxu_top,$(CHECK_LEVELS)),$(CHECK_RUN) $(CHECKS_DIR)/$(1)/mxu_top_$(CHECK_STAGE).log \
	  env CHECK_LEVEL=mxu_top CHECK_DESIGN=$(call check_design,mxu_top) CHECK_MACRO_LEFS="$(CHECK_TOP_LEFS)" \
	  CHECK_TILE_COUNTS=$(CHECKS_DIR)/$(1)/mxu_tile_$(CHECK_STAGE).counts \
	  $(CHECK_OPENROAD) scripts/check_$(1).tcl)
endef

# M2 and M3 gaps under 18 nm at every edge length, on the whole final GDS of
# each level (signoff/decks/metal_gaps.drc, which sign-off also runs)
check-metal-gaps:
	status=0; \
	for level in $(CHECK_LEVELS); do \
	  $(CHECK_RUN) $(CHECKS_DIR)/metal_gaps/$$level.log scripts/check_metal_gaps.sh \
	    $(CHECK_BUILD)/$$level/$(call final_stage,$$level).gds $$level $(CHECKS_DIR)/metal_gaps/$$level.lyrdb || status=1; \
	done; \
	exit $$status

check-metal-gaps-cases:
	mkdir -p $(CHECKS_DIR)/cases
	klayout -b -r tests/cases/check_metal_gaps/gen_gaps.py -rd output=$(CHECKS_DIR)/cases/metal_gaps.gds
	$(CHECK_RUN) --expect-fail "FAIL: metal gaps of gaps: 3 markers (M2.space_18nm 1, M3.space_18nm 2)" \
	  $(CHECKS_DIR)/cases/metal_gaps.log scripts/check_metal_gaps.sh $(CHECKS_DIR)/cases/metal_gaps.gds gaps \
	  $(CHECKS_DIR)/cases/metal_gaps.lyrdb

# Gated-flop share
check-gating:
	$(call level_checks,gating)

check-gating-cases:
	$(CHECK_RUN) --expect-fail "FAIL: mxu_tile gated-flop share 60.00%" $(CHECKS_DIR)/cases/ungated_tile.log \
	  env CHECK_LEVEL=mxu_tile CHECK_DESIGN=tests/cases/check_gating/ungated_tile.v \
	  $(CHECK_OPENROAD) scripts/check_gating.tcl

# SLVT share
check-slvt:
	$(call level_checks,slvt)

check-slvt-cases:
	$(CHECK_RUN) --expect-fail "FAIL: SLVT share mxu_tile own 40.00%" $(CHECKS_DIR)/cases/slvt_heavy_tile.log \
	  env CHECK_LEVEL=mxu_tile CHECK_DESIGN=tests/cases/check_slvt/slvt_heavy_tile.v \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl

# Utilization of the tile, and of the top flat with each tile's cells
check-utilization:
	$(if $(filter mxu_tile,$(CHECK_LEVELS)),$(CHECK_RUN) $(CHECKS_DIR)/utilization/mxu_tile_$(CHECK_STAGE).log \
	  env CHECK_DB=$(call check_design,mxu_tile) CHECK_SETTINGS=flow/mxu_tile/setup.mk CHECK_ONLY=utilization \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl)
	$(if $(filter mxu_top,$(CHECK_LEVELS)),$(CHECK_RUN) $(CHECKS_DIR)/utilization/mxu_top_$(CHECK_STAGE).log \
	  env CHECK_DB=$(CHECK_BUILD)/mxu_top/$(CHECK_STAGE).odb CHECK_SETTINGS=flow/mxu_top/setup.mk CHECK_ONLY=utilization \
	  CHECK_TILE_DB=$(call check_design,mxu_tile) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check-utilization-cases:
	$(CHECK_RUN) --expect-fail "FAIL utilization: 30.0%" $(CHECKS_DIR)/cases/sparse_tile.log \
	  env CHECK_DB=tests/cases/check_utilization/sparse_tile.def CHECK_SETTINGS=flow/mxu_tile/setup.mk \
	  CHECK_ONLY=utilization $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# Four-state reset simulation
check-xprop:
	scripts/check_xprop.sh

check-xprop-cases:
	tclsh tests/cases/check_xprop/gen_fault_without_reset.tcl rtl/mxu_check_unit.sv \
	  $(CHECKS_DIR)/cases/fault_without_reset/mxu_check_unit.sv
	$(CHECK_RUN) --expect-fail "FAIL: mxu_top, 1 of 15 control outputs X or Z after reset: fault" \
	  $(CHECKS_DIR)/cases/fault_without_reset.log scripts/check_xprop.sh --level mxu_top \
	  --out $(CHECKS_DIR)/cases/fault_without_reset \
	  --swap rtl/mxu_check_unit.sv=$(CHECKS_DIR)/cases/fault_without_reset/mxu_check_unit.sv
	tclsh tests/cases/check_xprop/gen_armed_in_ring_reset.tcl rtl/mxu_ring_crossing.sv \
	  $(CHECKS_DIR)/cases/armed_in_ring_reset/mxu_ring_crossing.sv
	$(CHECK_RUN) --expect-fail "FAIL: mxu_top with overlapping resets, 14 of 15 control outputs X or Z after reset: cmd_ready cmd_sts_valid ld_ready dr_valid dr_last fault" \
	  $(CHECKS_DIR)/cases/armed_in_ring_reset.log scripts/check_xprop.sh --level mxu_top \
	  --out $(CHECKS_DIR)/cases/armed_in_ring_reset \
	  --swap rtl/mxu_ring_crossing.sv=$(CHECKS_DIR)/cases/armed_in_ring_reset/mxu_ring_crossing.sv

# Scan shift simulation of each level's chains, the tile's in Icarus and the
# top's in Verilator. The flow's final netlist is simulated as it stands; a
# database of an earlier stage is written out first. The top's chains pass the
# tile's, so the tile runs first.
scan_design = $(if $(filter 6_final,$(CHECK_SCAN_STAGE)),$(CHECK_BUILD)/$(1)/$(call final_stage,$(1)).v,$(CHECK_BUILD)/$(1)/$(CHECK_SCAN_STAGE).odb)
scan_tile_netlist = $(if $(filter 6_final,$(CHECK_SCAN_STAGE)),$(CHECK_BUILD)/mxu_tile/7_eco.v,$(CHECKS_DIR)/scan/mxu_tile_$(CHECK_SCAN_STAGE).v)

check-scan:
	$(if $(filter mxu_tile,$(CHECK_SCAN_LEVELS)),scripts/check_scan.sh --level mxu_tile \
	  --design $(call scan_design,mxu_tile) --out $(CHECKS_DIR)/scan)
	$(if $(filter mxu_top,$(CHECK_SCAN_LEVELS)),scripts/check_scan.sh --level mxu_top \
	  --design $(call scan_design,mxu_top) --out $(CHECKS_DIR)/scan \
	  --tile-chains $(CHECKS_DIR)/scan/mxu_tile_$(basename $(notdir $(call scan_design,mxu_tile))).chains \
	  --tile-netlist $(scan_tile_netlist))

check-scan-cases:
	$(CHECK_RUN) --expect-fail "FAIL: 1 of 8 chains do not shift as the netlist predicts" \
	  $(CHECKS_DIR)/cases/scan_enable_tied_low.log scripts/check_scan.sh \
	  --design tests/cases/check_scan/scan_enable_tied_low.v --out $(CHECKS_DIR)/cases/scan_enable_tied_low
	$(CHECK_RUN) --expect-fail "FAIL: 1 of 8 chains do not shift as the netlist predicts" \
	  $(CHECKS_DIR)/cases/scan_enable_tied_low_verilator.log scripts/check_scan.sh --simulator verilator \
	  --design tests/cases/check_scan/scan_enable_tied_low.v --out $(CHECKS_DIR)/cases/scan_enable_tied_low_verilator
	$(CHECK_RUN) --expect-fail "chain 0 has 601 flops, above 600" \
	  $(CHECKS_DIR)/cases/chain_over_limit.log scripts/check_scan.sh \
	  --design tests/cases/check_scan/chain_over_limit.v --out $(CHECKS_DIR)/cases/chain_over_limit

check-scan-top-cases: $(call check_views,$(CHECK_CASE_STAGE))
	mkdir -p $(CHECKS_DIR)/cases/tile_chain_missing
	cp tests/cases/check_scan/tile_chains_without_7.txt $(CHECKS_DIR)/cases/tile_chain_missing/tile.chains
	$(CHECK_RUN) --expect-fail "reaches chain 7 of u_tile_r0_c0, which the tile's chains do not list" \
	  $(CHECKS_DIR)/cases/tile_chain_missing.log scripts/check_scan.sh --level mxu_top \
	  --design $(call check_netlist,mxu_top,$(CHECK_CASE_STAGE)) --out $(CHECKS_DIR)/cases/tile_chain_missing \
	  --tile-chains $(CHECKS_DIR)/cases/tile_chain_missing/tile.chains \
	  --tile-netlist $(call check_netlist,mxu_tile,$(CHECK_CASE_STAGE))
	tclsh tests/cases/check_scan/gen_reset_ties_low.tcl $(call check_netlist,mxu_top,$(CHECK_CASE_STAGE)) \
	  $(CHECKS_DIR)/cases/reset_ties_low/mxu_top.v
	scripts/check_scan.sh --level mxu_tile --design $(call check_netlist,mxu_tile,$(CHECK_CASE_STAGE)) \
	  --out $(CHECKS_DIR)/cases/reset_ties_low
	$(CHECK_RUN) --expect-fail "capture: FAIL: synchronized resets low at a capture edge: core_rst_n ring_rst_n" \
	  $(CHECKS_DIR)/cases/reset_ties_low.log scripts/check_scan.sh --level mxu_top \
	  --design $(CHECKS_DIR)/cases/reset_ties_low/mxu_top.v --out $(CHECKS_DIR)/cases/reset_ties_low \
	  --tile-chains $(CHECKS_DIR)/cases/reset_ties_low/mxu_tile_$(CHECK_CASE_STAGE).chains \
	  --tile-netlist $(call check_netlist,mxu_tile,$(CHECK_CASE_STAGE))

# Flat timing of the top with every tile's netlist and parasitics
check-timing: $(call check_views,$(CHECK_STAGE))
	scripts/check_timing.sh --top-netlist $(call check_netlist,mxu_top,$(CHECK_STAGE)) \
	  --tile-netlist $(call check_netlist,mxu_tile,$(CHECK_STAGE)) \
	  --top-spef $(call check_spef,mxu_top,$(CHECK_STAGE),%c) --tile-spef $(call check_spef,mxu_tile,$(CHECK_STAGE),%c) \
	  --propagated $(call check_propagated,$(CHECK_STAGE)) --jobs $(CHECK_JOBS) --out $(CHECKS_DIR)/timing/$(CHECK_STAGE)

check-timing-cases: $(call check_views,$(CHECK_CASE_STAGE))
	tclsh tests/cases/check_timing/gen_heavy_spef.tcl $(call check_spef,mxu_tile,$(CHECK_CASE_STAGE),ss) \
	  $(CHECKS_DIR)/cases/heavy_tile/mxu_tile_ss.spef
	$(CHECK_RUN) --expect-fail "timing check: func ss: FAIL: setup WNS -" $(CHECKS_DIR)/cases/heavy_tile.log \
	  scripts/check_timing.sh --top-netlist $(call check_netlist,mxu_top,$(CHECK_CASE_STAGE)) \
	  --tile-netlist $(call check_netlist,mxu_tile,$(CHECK_CASE_STAGE)) \
	  --top-spef $(call check_spef,mxu_top,$(CHECK_CASE_STAGE),%c) \
	  --tile-spef $(CHECKS_DIR)/cases/heavy_tile/mxu_tile_%c.spef \
	  --propagated $(call check_propagated,$(CHECK_CASE_STAGE)) --sessions func:ss --out $(CHECKS_DIR)/cases/heavy_tile

# Power of the full, partial and idle workloads from the bench's activity
check-power: $(call check_views,$(CHECK_STAGE))
	scripts/check_power.sh --top-netlist $(call check_netlist,mxu_top,$(CHECK_STAGE)) \
	  --tile-netlist $(call check_netlist,mxu_tile,$(CHECK_STAGE)) \
	  --top-spef $(call check_spef,mxu_top,$(CHECK_STAGE),ss) --tile-spef $(call check_spef,mxu_tile,$(CHECK_STAGE),ss) \
	  --propagated $(call check_propagated,$(CHECK_STAGE)) --jobs $(CHECK_JOBS) --out $(CHECKS_DIR)/power/$(CHECK_STAGE) \
	  --sources $(CHECK_POWER_SOURCES) --bench $(CHECKS_DIR)/power_bench

check-power-cases: $(call check_views,$(CHECK_CASE_STAGE))
	$(CHECK_RUN) --expect-fail "power check: FAIL: idle at" $(CHECKS_DIR)/cases/busy_idle.log \
	  scripts/check_power.sh --top-netlist $(call check_netlist,mxu_top,$(CHECK_CASE_STAGE)) \
	  --tile-netlist $(call check_netlist,mxu_tile,$(CHECK_CASE_STAGE)) \
	  --top-spef $(call check_spef,mxu_top,$(CHECK_CASE_STAGE),ss) \
	  --tile-spef $(call check_spef,mxu_tile,$(CHECK_CASE_STAGE),ss) \
	  --propagated $(call check_propagated,$(CHECK_CASE_STAGE)) --jobs $(CHECK_JOBS) --out $(CHECKS_DIR)/cases/busy_idle \
	  --sources $(CHECK_POWER_SOURCES) --bench $(CHECKS_DIR)/power_bench --activity idle=$(CHECKS_DIR)/cases/busy_idle/full.activity

# Drain requests at the tile pins, over the bench runs with the most drains
CHECK_DRAIN_RUNS ?= test=review test=protocol test=resets test=backpressure
check-drain:
	scripts/run_bench.sh --out $(CHECKS_DIR)/drain --jobs $(CHECK_JOBS) $(foreach run,$(CHECK_DRAIN_RUNS),--run $(run))

check-drain-cases:
	tclsh tests/cases/run_bench/gen_stray_request.tcl rtl/mxu_drain_collector.sv \
	  $(CHECKS_DIR)/cases/stray_request/mxu_drain_collector.sv
	$(CHECK_RUN) --expect-fail "drain requests: ERROR tile 7 asked for word 7 twice in one drain" \
	  $(CHECKS_DIR)/cases/stray_request.log scripts/run_bench.sh --out $(CHECKS_DIR)/cases/stray_request \
	  --jobs $(CHECK_JOBS) --swap rtl/mxu_drain_collector.sv=$(CHECKS_DIR)/cases/stray_request/mxu_drain_collector.sv \
	  --run test=idle

# The bench's own latency and rate checks, on a check unit that decides a cycle late
bench-latency-cases:
	tclsh tests/cases/run_bench/gen_late_decision.tcl rtl/mxu_check_unit.sv \
	  $(CHECKS_DIR)/cases/late_decision/mxu_check_unit.sv
	$(CHECK_RUN) --expect-fail "ERROR K = 256: last drain beat at K+70 after the first panel beat, not K+69" \
	  $(CHECKS_DIR)/cases/late_decision_latency.log scripts/run_bench.sh --out $(CHECKS_DIR)/cases/late_decision \
	  --jobs $(CHECK_JOBS) --swap rtl/mxu_check_unit.sv=$(CHECKS_DIR)/cases/late_decision/mxu_check_unit.sv \
	  --run test=protocol
	$(CHECK_RUN) --expect-fail "ERROR K = 1 on a kept panel: results 63 63 63 63 cycles apart, not 62" \
	  $(CHECKS_DIR)/cases/late_decision_rate.log scripts/run_bench.sh --out $(CHECKS_DIR)/cases/late_decision \
	  --jobs $(CHECK_JOBS) --swap rtl/mxu_check_unit.sv=$(CHECKS_DIR)/cases/late_decision/mxu_check_unit.sv \
	  --run test=protocol

# The bench's sinks that wait for valid, on a status FIFO and a drain collector
# that load their output register only at an edge with ready high
READY_CASE_LINE := ERROR no drain beat or status offered for 200 cycles while both sinks held ready low waiting for valid
bench-ready-cases:
	tclsh tests/cases/run_bench/gen_load_on_ready.tcl rtl/mxu_status_fifo.sv \
	  $(CHECKS_DIR)/cases/load_on_ready/mxu_status_fifo.sv
	tclsh tests/cases/run_bench/gen_load_on_ready.tcl rtl/mxu_drain_collector.sv \
	  $(CHECKS_DIR)/cases/load_on_ready/mxu_drain_collector.sv
	$(CHECK_RUN) --expect-fail "$(READY_CASE_LINE), 96 of 128 beats and 0 of 5 statuses taken" \
	  $(CHECKS_DIR)/cases/status_load_on_ready.log scripts/run_bench.sh --out $(CHECKS_DIR)/cases/status_load_on_ready \
	  --jobs $(CHECK_JOBS) --swap rtl/mxu_status_fifo.sv=$(CHECKS_DIR)/cases/load_on_ready/mxu_status_fifo.sv \
	  --run test=backpressure
	$(CHECK_RUN) --expect-fail "$(READY_CASE_LINE), 0 of 128 beats and 0 of 5 statuses taken" \
	  $(CHECKS_DIR)/cases/drain_load_on_ready.log scripts/run_bench.sh --out $(CHECKS_DIR)/cases/drain_load_on_ready \
	  --jobs $(CHECK_JOBS) --swap rtl/mxu_drain_collector.sv=$(CHECKS_DIR)/cases/load_on_ready/mxu_drain_collector.sv \
	  --run test=backpressure

# Every run of the bench with one accumulator set, for its figures
bench_runs = $(shell python3 -c "import json; print(' '.join(\"--run '%s'\" % run.lstrip('+') for run in json.load(open('design.json'))['bench']['plusargs']))")

bench-one-set:
	tclsh tests/cases/run_bench/gen_one_set.tcl rtl/mxu_pkg.sv $(CHECKS_DIR)/one_set/mxu_pkg.sv
	scripts/run_bench.sh --out $(CHECKS_DIR)/one_set --jobs $(CHECK_JOBS) \
	  --swap rtl/mxu_pkg.sv=$(CHECKS_DIR)/one_set/mxu_pkg.sv $(bench_runs)
