# Stream the final layout to GDS

include flow/$(BLOCK)/setup.mk

KIT_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS := $(subst SLVT,SL,$(subst RVT,R,$(subst LVT,L,$(FLOW_VTS))))
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
BLOCK_BUILD ?= $(abspath build/$(BLOCK))
LAYER_TECH := $(BLOCK_BUILD)/klayout.lyt
GDS_STAGE ?= 6_final

.PHONY: gds
gds:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(LAYER_TECH) --reference-dir $(BLOCK_BUILD) \
	  --lef-files $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEF_FILES)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BLOCK_BUILD)/$(GDS_STAGE).def -rd in_files="$(CELL_GDS) $(MACRO_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(BLOCK_BUILD)/$(GDS_STAGE).gds -rd tech_file=$(LAYER_TECH) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BLOCK_BUILD)/logs/$(GDS_STAGE)_gds.log 2>&1 \
	  || { tail -20 $(BLOCK_BUILD)/logs/$(GDS_STAGE)_gds.log; exit 1; }
	grep -i "error\|warning" $(BLOCK_BUILD)/logs/$(GDS_STAGE)_gds.log | head -20 || true
