# Hardened block views for the level above

include flow/$(BLOCK)/setup.mk

VIEW_STAGE ?= 3_place
VIEWS_DIR ?= build/$(BLOCK)/views

export DESIGN
export SDC_FILE
export FLOW_VTS
export FLOW_DIR := $(abspath flow)
export FLOW_HOME
export THREADS
export TMPDIR := /tmp
export VIEW_STAGE
export FLOORPLAN_UTILIZATION
export VIEW_DB := $(abspath build/$(BLOCK)/$(VIEW_STAGE).odb)
export VIEWS_DIR := $(abspath $(VIEWS_DIR))
export VIEW_PROPAGATED_CLOCK := $(if $(filter 1_% 2_% 3_%,$(VIEW_STAGE)),0,1)
export VIEW_SPEF := $(if $(filter 6_% 7_%,$(VIEW_STAGE)),$(abspath build/$(BLOCK)/$(VIEW_STAGE).spef))

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAMPS := $(VIEWS_DIR)/stamps
LOGS := $(VIEWS_DIR)/logs
$(shell mkdir -p $(STAMPS) $(LOGS))

ifeq ($(wildcard $(VIEW_DB)),)
$(error $(VIEW_DB) does not exist: run the $(BLOCK) flow to $(VIEW_STAGE) first)
endif

# The key hashes the block's database, its constraints and this script
VIEWS_KEY := $(firstword $(shell cat $(VIEW_DB) $(VIEW_SPEF) $(wildcard constraints/$(DESIGN)_*.sdc) \
  flow/lib/asap7.tcl flow/lib/views.tcl flow/lib/views.mk | sha256sum))

.PHONY: views
views: $(STAMPS)/views.$(VIEWS_KEY)

$(STAMPS)/views.$(VIEWS_KEY):
	rm -f $(STAMPS)/views.*
	@echo "Writing the $(BLOCK) views from $(VIEW_STAGE)"
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/lib/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	  grep FLW- $(LOGS)/views_$$corner.log; \
	done
	touch $@
