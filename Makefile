# Physical flow of sdiv_bank and sdiv_engine: make synth|floorplan|gplace|place|report|views|cts BLOCK=...

BLOCK ?= sdiv_bank
THREADS ?= 8
RTL_DIR ?= rtl
BUILD_DIR ?= build/$(BLOCK)
STAGE_TIMEOUT ?= 3h
FLOW_HOME ?= /opt/orfs/flow
export BLOCK THREADS BUILD_DIR FLOW_HOME

SHELL := /bin/bash
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
LIB := flow/lib
OWN := flow/$(BLOCK)
SDC := $(wildcard constraints/$(BLOCK).*.sdc)
TOOLS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# sources by level
ifeq ($(BLOCK),sdiv_bank)
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/common/*.sv)) $(sort $(wildcard $(RTL_DIR)/bank/*.sv))
SYNTH_HIERARCHY := flat
SYNTH_BLOCK_LIBS :=
BLOCK_VIEWS :=
else ifeq ($(BLOCK),sdiv_engine)
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/common/*.sv)) $(sort $(wildcard $(RTL_DIR)/spine/*.sv)) $(RTL_DIR)/sdiv_engine.sv
SYNTH_HIERARCHY := keep
SYNTH_BLOCK_LIBS := build/sdiv_bank/views/sdiv_bank_SS.lib
BLOCK_VIEWS := $(foreach view,sdiv_bank.lef sdiv_bank_SS.lib sdiv_bank_TT.lib sdiv_bank_FF.lib,build/sdiv_bank/views/$(view))
else
$(error BLOCK must be sdiv_bank or sdiv_engine)
endif
SYNTH_PERIOD := 1000

# Stage NAME OUTPUT INPUTS COMMAND: runs COMMAND unless OUTPUT exists and the content hash of INPUTS,
# settings and tools equals the one stored when OUTPUT was made.
define stage
	@mkdir -p $(BUILD_DIR)/stamps $(BUILD_DIR)/logs
	@for file in $(3); do test -f $$file || { echo "$(1): missing input $$file"; exit 1; }; done
	@want=$$( { for file in $(3); do echo "$$file $$(sha256sum < $$file)"; done; \
	    echo "$(BLOCK) $(THREADS) $(RTL_DIR) $(SYNTH_PERIOD) $(TOOLS)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(2) ] && [ "$$want" = "$$(cat $(BUILD_DIR)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "$(BLOCK) $(1): up to date"; \
	else \
	  rm -f $(BUILD_DIR)/stamps/$(1); \
	  echo "$(BLOCK) $(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	  if ! ( $(4) ) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	    grep -E "ERROR|Error" $(BUILD_DIR)/logs/$(1).log | head -20; tail -5 $(BUILD_DIR)/logs/$(1).log; \
	    echo "$(BLOCK) $(1): FAILED"; exit 1; \
	  fi; \
	  echo "$$want" > $(BUILD_DIR)/stamps/$(1); \
	fi
endef

COMMON := $(LIB)/setup.tcl $(OWN)/setup.tcl

.PHONY: synth floorplan gplace place cts eco views report check ci clean

synth:
	$(if $(strip $(RTL_FILES)),,$(error no RTL for $(BLOCK) under $(RTL_DIR)))
	$(call stage,1_synth,$(BUILD_DIR)/1_synth.v,$(RTL_FILES) flow/synth/synth.tcl flow/synth/clock_gate_map.v \
	  $(COMMON) $(LIB)/synth_stat.tcl $(BLOCK_VIEWS),\
	  env OUT_DIR=$(BUILD_DIR) SYNTH_PERIOD=$(SYNTH_PERIOD) SYNTH_HIERARCHY=$(SYNTH_HIERARCHY) \
	    SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS)" SYNTH_FILES="$(RTL_FILES)" \
	    timeout $(STAGE_TIMEOUT) yosys -q -c flow/synth/synth.tcl && \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/synth_stat.tcl)

floorplan: synth
	$(call stage,2_floorplan,$(BUILD_DIR)/2_floorplan.odb,$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.plain \
	  $(COMMON) $(LIB)/run_floorplan.tcl $(LIB)/scan.tcl $(LIB)/checks.tcl $(LIB)/pins.tcl $(LIB)/tracks.tcl $(OWN)/floorplan.tcl $(OWN)/taps.tcl \
	  $(OWN)/pdn.tcl $(OWN)/pins.tcl $(SDC) $(BLOCK_VIEWS),\
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_floorplan.tcl)

gplace: floorplan
	$(call stage,3_1_place_gp,$(BUILD_DIR)/3_1_place_gp.odb,$(BUILD_DIR)/2_floorplan.odb \
	  $(COMMON) $(LIB)/run_gplace.tcl $(OWN)/place.tcl $(wildcard $(OWN)/budgets.tcl) $(SDC) $(BLOCK_VIEWS),\
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_gplace.tcl)

place: gplace
	$(call stage,3_place,$(BUILD_DIR)/3_place.odb,$(BUILD_DIR)/3_1_place_gp.odb \
	  $(COMMON) $(LIB)/run_place.tcl $(OWN)/place.tcl $(wildcard $(OWN)/budgets.tcl) $(SDC) $(BLOCK_VIEWS),\
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_place.tcl)

cts: place
	$(call stage,4_cts,$(BUILD_DIR)/4_cts.odb,$(BUILD_DIR)/3_place.odb \
	  $(COMMON) $(LIB)/run_cts.tcl $(OWN)/place.tcl $(OWN)/clock.tcl $(SDC) $(BLOCK_VIEWS),\
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_cts.tcl)

# One repair round on a saved stage: make eco ECO_STAGE=3_place
ECO_STAGE ?= 3_place
eco:
	$(call stage,eco_$(ECO_STAGE),$(BUILD_DIR)/$(ECO_STAGE)_eco.odb,$(BUILD_DIR)/$(ECO_STAGE).odb \
	  $(COMMON) $(LIB)/run_eco.tcl $(OWN)/place.tcl $(OWN)/eco.tcl $(SDC) $(BLOCK_VIEWS),\
	  ECO_STAGE=$(ECO_STAGE) timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_eco.tcl)

# Placed-stage figures: timing at SS and FF, utilization, congestion and a picture
report: place
	$(call stage,report_place,$(BUILD_DIR)/reports/place_timing.rpt,$(BUILD_DIR)/3_place.odb \
	  $(COMMON) $(LIB)/report_place.tcl $(LIB)/boxes.tcl $(LIB)/picture.py $(OWN)/place.tcl $(SDC) $(BLOCK_VIEWS),\
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/report_place.tcl && \
	  awk '/Final congestion report/ {on = 1} on {print} /^Total/ {on = 0}' $(BUILD_DIR)/logs/report_place.log \
	    > $(BUILD_DIR)/reports/place_congestion.rpt && \
	  timeout 10m python3 $(LIB)/picture.py $(BUILD_DIR)/reports/3_place.boxes $(BUILD_DIR)/reports/3_place.png)

# Abstract LEF and one timing view per corner, each corner in a session of its own
views: place
	$(call stage,views,$(BUILD_DIR)/views/$(BLOCK)_FF.lib,$(BUILD_DIR)/3_place.odb $(COMMON) $(LIB)/write_views.tcl $(SDC),\
	  for corner in SS TT FF; do CORNERS=$$corner timeout 1h $(OPENROAD) $(LIB)/write_views.tcl || exit 1; done)

# Constraint, macro and supply checks on the placed database, in every mode
check:
	@test -n "$(SDC)" || { echo "check: no constraints for $(BLOCK)"; exit 1; }
	@test -f $(BUILD_DIR)/3_1_place_gp.odb || { echo "check: no $(BUILD_DIR)/3_1_place_gp.odb"; exit 1; }
	@for mode in $(patsubst constraints/$(BLOCK).%.sdc,%,$(SDC)); do \
	  MODE=$$mode timeout 30m $(OPENROAD) $(LIB)/run_checks.tcl > $(BUILD_DIR)/logs/check_$$mode.log 2>&1 \
	    || { grep -E "ERROR|WARNING FLW|Error" $(BUILD_DIR)/logs/check_$$mode.log | head -30; echo "check $$mode: FAILED"; exit 1; }; \
	  grep "check:" $(BUILD_DIR)/logs/check_$$mode.log; \
	done

# What CI runs on every change: the bank through global placement, then the checks
ci:
	$(MAKE) gplace check BLOCK=sdiv_bank BUILD_DIR=build/sdiv_bank

clean:
	rm -rf $(BUILD_DIR)
