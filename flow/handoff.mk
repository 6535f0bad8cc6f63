# Hand-off views of mxu_top

HANDOFF_TOP_DIR ?= build/mxu_top
HANDOFF_TILE_DIR ?= build/mxu_tile
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift

FLOW_HOME ?= /opt/orfs/flow
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_ENV := env FLOW_DIR=$(abspath flow) FLOW_HOME=$(FLOW_HOME) FLOW_VTS="LVT RVT SLVT" THREADS=$(HANDOFF_THREADS)
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA := sta -no_init -no_splash -exit -threads 1
HANDOFF_POWER_SOURCES := flow/mxu_top/power_sources.toml
HANDOFF_TOP_OUTLINE := $(shell sed -n 's/^export FLOORPLAN_DIE_UM = //p' flow/mxu_top/setup.mk)
HANDOFF_TILE_OUTLINE := $(shell sed -n 's/^export FLOORPLAN_DIE_UM = //p' flow/mxu_tile/setup.mk)
HANDOFF_GDS_ALLOW_EMPTY := fakeram.*

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mxu_top_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mxu_top_$(mode)_$(corner).sdc))
HANDOFF_NETLISTS := $(HANDOFF_DIR)/mxu_top.v $(HANDOFF_DIR)/mxu_tile.v
HANDOFF_SPEFS := $(HANDOFF_DIR)/mxu_top.spef $(HANDOFF_DIR)/mxu_tile.spef
HANDOFF_VIEWS := $(HANDOFF_DIR)/mxu_top.gds $(HANDOFF_DIR)/mxu_top.lef $(HANDOFF_LIBS) $(HANDOFF_NETLISTS) \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_INSTANCE := $(HANDOFF_WORK)/mxu_top_instance.v
HANDOFF_CHECKS ?= abstract sdc netlist gds

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-compare \
  handoff-check handoff-check-views handoff-cases handoff-inputs

handoff: $(HANDOFF_VIEWS)
handoff-gds: $(HANDOFF_DIR)/mxu_top.gds
handoff-lef: $(HANDOFF_DIR)/mxu_top.lef
handoff-lib: $(HANDOFF_LIBS)
handoff-netlist: $(HANDOFF_NETLISTS)
handoff-spef: $(HANDOFF_SPEFS)
handoff-sdc: $(HANDOFF_SDCS)

# Note every input by size and time, and rewrite the note only when it
# changes, so that the views follow a change of input folder even to
# older files
HANDOFF_INPUTS := $(addprefix $(HANDOFF_TOP_DIR)/,7_eco.odb 7_eco.v 7_eco.spef 7_eco.gds \
  views/mxu_tile_ss.lib views/mxu_tile_ff.lib) $(addprefix $(HANDOFF_TILE_DIR)/,7_eco.v 7_eco.spef 7_eco.gds)
HANDOFF_STAMP := $(HANDOFF_WORK)/inputs.txt

handoff-inputs:
	@mkdir -p $(HANDOFF_LOGS)
	@ls -lL --time-style=+%s $(HANDOFF_INPUTS) | awk '{print $$5, $$6, $$7}' > $(HANDOFF_STAMP).new
	@if cmp -s $(HANDOFF_STAMP).new $(HANDOFF_STAMP); then rm $(HANDOFF_STAMP).new; \
	  else mv $(HANDOFF_STAMP).new $(HANDOFF_STAMP); echo "Hand-off inputs from $(HANDOFF_TOP_DIR) and $(HANDOFF_TILE_DIR)"; fi

$(HANDOFF_STAMP): handoff-inputs ;

# Layout of the top with the routed tile
$(HANDOFF_DIR)/mxu_top.gds: $(HANDOFF_STAMP) flow/handoff/merge_gds.py
	$(PYTHON_EXE) flow/handoff/merge_gds.py $(HANDOFF_TOP_DIR)/7_eco.gds $(HANDOFF_TILE_DIR)/7_eco.gds $@ \
	  > $(HANDOFF_LOGS)/gds.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/gds.log; rm -f $@; exit 1; }
	grep '^gds merge' $(HANDOFF_LOGS)/gds.log

# Abstract with the supply pins at the bumps of the IR run
$(HANDOFF_DIR)/mxu_top.lef: $(HANDOFF_STAMP) flow/handoff/lef.tcl $(HANDOFF_POWER_SOURCES)
	HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) HANDOFF_LEF=$@ HANDOFF_POWER_SOURCES=$(HANDOFF_POWER_SOURCES) \
	  POWER_POINT_STEP_UM=$(POWER_POINT_STEP_UM) $(HANDOFF_OPENROAD) flow/handoff/lef.tcl \
	  > $(HANDOFF_LOGS)/lef.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/lef.log; rm -f $@; exit 1; }
	grep FLW- $(HANDOFF_LOGS)/lef.log

# Timing model of one corner in a session of its own, with the mean
# register clock arrivals that the boundary constraints take
$(HANDOFF_DIR)/mxu_top_%.lib: $(HANDOFF_STAMP) flow/handoff/model.tcl flow/lib/asap7.tcl \
  constraints/mxu_top_func.sdc constraints/mxu_top_common.sdc
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) HANDOFF_SDC=constraints/mxu_top_func.sdc \
	  HANDOFF_LIB=$@ HANDOFF_INSERTION=$(HANDOFF_WORK)/mxu_top_$*_insertion.sdc $(HANDOFF_OPENROAD) flow/handoff/model.tcl \
	  > $(HANDOFF_LOGS)/lib_$*.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/lib_$*.log; rm -f $@; exit 1; }
	grep FLW- $(HANDOFF_LOGS)/lib_$*.log

$(HANDOFF_WORK)/mxu_top_%_insertion.sdc: $(HANDOFF_DIR)/mxu_top_%.lib ;
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/mxu_top_$(corner)_insertion.sdc)

# Boundary constraints of each mode at each corner
define handoff_sdc_rule
$(HANDOFF_DIR)/mxu_top_$(1)_%.sdc: $(HANDOFF_WORK)/mxu_top_%_insertion.sdc constraints/mxu_top_boundary_$(1).sdc
	{ echo "# Written by flow/handoff.mk from constraints/mxu_top_boundary_$(1).sdc, with the mean register"; \
	  echo "# clock arrivals of the routed mxu_top at the $$* corner, in ps"; \
	  cat $$^; } > $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# Netlists with scan and extracted parasitics of both levels. ASAP7 has
# one set of extraction rules, so one SPEF of each level serves SS and FF.
$(HANDOFF_DIR)/mxu_top.v: $(HANDOFF_STAMP)
	cp $(HANDOFF_TOP_DIR)/7_eco.v $@
$(HANDOFF_DIR)/mxu_tile.v: $(HANDOFF_STAMP)
	cp $(HANDOFF_TILE_DIR)/7_eco.v $@
$(HANDOFF_DIR)/mxu_top.spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_TOP_DIR)/7_eco.spef $@
$(HANDOFF_DIR)/mxu_tile.spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_TILE_DIR)/7_eco.spef $@

# Netlist that places one mxu_top, for reading the model and the abstract
$(HANDOFF_INSTANCE): $(HANDOFF_DIR)/mxu_top.v flow/handoff/instance.tcl
	tclsh flow/handoff/instance.tcl $< $@

# Port timing of each model against the flat top at its corner
handoff-compare: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare_$(corner).txt)
	cat $^

$(HANDOFF_WORK)/compare_%.txt: $(HANDOFF_DIR)/mxu_top_%.lib $(HANDOFF_DIR)/mxu_top_func_%.sdc $(HANDOFF_INSTANCE) \
  $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) flow/handoff/port_timing.tcl flow/handoff/compare.py
	for side in model flat; do \
	  $(HANDOFF_ENV) HANDOFF_SIDE=$$side HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_INSTANCE=$(HANDOFF_INSTANCE) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/mxu_top_func_$*.sdc HANDOFF_OUT=$(HANDOFF_WORK)/ports_$${side}_$*.txt \
	    $(HANDOFF_STA) flow/handoff/port_timing.tcl > $(HANDOFF_LOGS)/ports_$${side}_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/ports_$${side}_$*.log; exit 1; }; \
	  grep '^port timing' $(HANDOFF_LOGS)/ports_$${side}_$*.log; \
	done
	$(PYTHON_EXE) flow/handoff/compare.py $* $(HANDOFF_WORK)/ports_model_$*.txt $(HANDOFF_WORK)/ports_flat_$*.txt > $@.new
	mv $@.new $@

# Read every view back with the tool that takes it, on the views in
# HANDOFF_DIR as they stand. Every check runs, and the target fails when
# any of them failed.
handoff-check: handoff
	$(MAKE) --no-print-directory handoff-check-views

handoff-check-views:
	mkdir -p $(HANDOFF_LOGS)
	tclsh flow/handoff/instance.tcl $(HANDOFF_DIR)/mxu_top.v $(HANDOFF_INSTANCE)
	status=0; \
	for check in $(HANDOFF_CHECKS); do \
	  case $$check in \
	    abstract) scripts/run_check.sh $(HANDOFF_LOGS)/check_abstract.log $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_DIR) \
	      HANDOFF_INSTANCE=$(HANDOFF_INSTANCE) HANDOFF_OUTLINE_UM="$(HANDOFF_TOP_OUTLINE)" \
	      HANDOFF_POWER_SOURCES=$(HANDOFF_POWER_SOURCES) $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl || status=1 ;; \
	    sdc) for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	      scripts/run_check.sh $(HANDOFF_LOGS)/check_sdc_$${mode}_$${corner}.log $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_DIR) \
	        HANDOFF_INSTANCE=$(HANDOFF_INSTANCE) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        $(HANDOFF_OPENROAD) flow/handoff/check_sdc.tcl || status=1; done; done ;; \
	    netlist) scripts/run_check.sh $(HANDOFF_LOGS)/check_netlist.log $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_DIR) \
	      HANDOFF_ANNOTATION_REPORT=$(HANDOFF_LOGS)/annotation.rpt $(HANDOFF_STA) flow/handoff/check_netlist.tcl || status=1 ;; \
	    gds) scripts/run_check.sh $(HANDOFF_LOGS)/check_gds.log env HANDOFF_DIR=$(HANDOFF_DIR) \
	      HANDOFF_TILE_OUTLINE_UM="$(HANDOFF_TILE_OUTLINE)" HANDOFF_GDS_ALLOW_EMPTY='$(HANDOFF_GDS_ALLOW_EMPTY)' \
	      $(PYTHON_EXE) flow/handoff/check_gds.py || status=1 ;; \
	    *) echo "handoff check: unknown check $$check"; status=1 ;; \
	  esac; \
	done; \
	exit $$status

# The check's failing cases, each on a damaged copy of the views
HANDOFF_CASES_DIR ?= build/handoff_cases
handoff-cases:
	tests/cases/handoff/run.sh $(HANDOFF_DIR) $(HANDOFF_CASES_DIR)
