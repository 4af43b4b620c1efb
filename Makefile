# Physical flow of sdiv_bank and sdiv_engine: make synth|floorplan|gplace|place|cts|grt|route|eco|touch|final|gds|views|report BLOCK=...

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
BLOCK_CLOCKS :=
STREAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
BLOCK_GDS :=
FINAL_FROM := 5_eco
else ifeq ($(BLOCK),sdiv_engine)
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/common/*.sv)) $(sort $(wildcard $(RTL_DIR)/spine/*.sv)) $(RTL_DIR)/sdiv_engine.sv
SYNTH_HIERARCHY := keep
SYNTH_BLOCK_LIBS := build/sdiv_bank/views/sdiv_bank_SS.lib
BLOCK_VIEWS := $(foreach view,sdiv_bank.lef sdiv_bank_SS.lib sdiv_bank_TT.lib sdiv_bank_FF.lib,build/sdiv_bank/views/$(view))
STREAM_LEFS := build/sdiv_bank/views/sdiv_bank.lef
# The bank's mean clock arrival from its clk pin, to which the tree brings the stations that face it
BLOCK_CLOCKS := build/sdiv_bank/views/sdiv_bank_SS_clock.csv build/sdiv_bank/views/sdiv_bank_FF_clock.csv
BLOCK_GDS := build/sdiv_bank/6_final.gds
# The top's last routed round may route every net again, so touch-up rounds on their own extraction follow.
FINAL_FROM := 5_touch
# The touch-up rounds hold the bank outputs to their budgets as the flat budget check reads them.
TOUCH_FLAT_INPUTS := build/sdiv_bank/6_final.v build/sdiv_bank/6_final.spef constraints/sdiv_bank.budgets.csv \
  scripts/check_bank_budgets.tcl scripts/flat_session.tcl
else
$(error BLOCK must be sdiv_bank or sdiv_engine)
endif
SYNTH_PERIOD := 1000
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds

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

.PHONY: synth floorplan gplace place cts grt route eco touch final gds views report check ci signoff floorplan-record clean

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
	  $(COMMON) $(LIB)/run_place.tcl $(LIB)/scan.tcl $(LIB)/checks.tcl $(OWN)/place.tcl $(wildcard $(OWN)/budgets.tcl) $(SDC) $(BLOCK_VIEWS),\
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_place.tcl)

cts: place
	$(call stage,4_cts,$(BUILD_DIR)/4_cts.odb,$(BUILD_DIR)/3_place.odb \
	  $(COMMON) $(LIB)/run_cts.tcl $(LIB)/clock.tcl $(OWN)/place.tcl $(OWN)/clock.tcl $(SDC) $(BLOCK_VIEWS) $(BLOCK_CLOCKS),\
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_cts.tcl)

grt: cts
	$(call stage,5_1_grt,$(BUILD_DIR)/5_1_grt.odb,$(BUILD_DIR)/4_cts.odb \
	  $(COMMON) $(LIB)/run_grt.tcl $(OWN)/place.tcl $(OWN)/clock.tcl $(OWN)/route.tcl $(SDC) $(BLOCK_VIEWS),\
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_grt.tcl)

route: grt
	$(call stage,5_route,$(BUILD_DIR)/5_route.odb,$(BUILD_DIR)/5_1_grt.odb \
	  $(COMMON) $(LIB)/run_route.tcl $(OWN)/route.tcl $(BLOCK_VIEWS),\
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_route.tcl)

# Repair round on the routed database, with the edits in flow/BLOCK/eco.tcl
eco: route
	$(call stage,5_eco,$(BUILD_DIR)/5_eco.odb,$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef \
	  $(COMMON) $(LIB)/run_eco.tcl $(LIB)/eco_loop.sh $(OWN)/place.tcl $(OWN)/clock.tcl $(OWN)/route.tcl $(OWN)/eco.tcl $(SDC) $(BLOCK_VIEWS),\
	  $(LIB)/eco_loop.sh timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_eco.tcl)

# Touch-up rounds on the extraction of the repaired database, with the edits in flow/BLOCK/touch.tcl, timed
# at the three corners of sign-off and of the final report (the input and output delays count from the
# register nearest the mean at every corner that the session holds). Each round first runs the bank
# budget check's SS session on its input, and a second round repairs what the first one's routes moved.
TOUCH_INPUTS := $(COMMON) $(LIB)/extract.tcl $(LIB)/run_touch.tcl $(LIB)/eco_loop.sh $(OWN)/place.tcl $(OWN)/clock.tcl \
  $(OWN)/route.tcl $(OWN)/touch.tcl $(SDC) $(BLOCK_VIEWS) $(TOUCH_FLAT_INPUTS)
define touch_round
	STAGE=$(1) timeout 1h $(OPENROAD) $(LIB)/extract.tcl && \
	  mkdir -p $(BUILD_DIR)/$(1)_flat && ln -sf ../$(1).v $(BUILD_DIR)/$(1)_flat/6_final.v && \
	  ln -sf ../$(1).spef $(BUILD_DIR)/$(1)_flat/6_final.spef && rm -f $(BUILD_DIR)/$(1)_flat/func_SS.pins.csv && \
	  PART=timing MODE=func CORNER=SS BUDGETS=constraints/sdiv_bank.budgets.csv BANK_DIR=build/sdiv_bank \
	    TOP_DIR=$(BUILD_DIR)/$(1)_flat OUT_DIR=$(BUILD_DIR)/$(1)_flat timeout 30m sta -no_init -no_splash -exit \
	    -threads $(THREADS) scripts/check_bank_budgets.tcl && \
	  test -s $(BUILD_DIR)/$(1)_flat/func_SS.pins.csv && \
	  TOUCH_FROM=$(1) TOUCH_TO=$(2) CORNERS="SS TT FF" $(LIB)/eco_loop.sh timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_touch.tcl
endef

touch: eco
	$(call stage,5_touch_1,$(BUILD_DIR)/5_touch_1.odb,$(BUILD_DIR)/5_eco.odb $(TOUCH_INPUTS),$(call touch_round,5_eco,5_touch_1))
	$(call stage,5_touch,$(BUILD_DIR)/5_touch.odb,$(BUILD_DIR)/5_touch_1.odb $(TOUCH_INPUTS),$(call touch_round,5_touch_1,5_touch))

# Final database, DEF, netlist and SPEF, then timing of each mode at SS, TT and FF and the worst clock
# slew at each corner
final: $(if $(filter 5_touch,$(FINAL_FROM)),touch,eco)
	$(call stage,6_final,$(BUILD_DIR)/6_final.odb,$(BUILD_DIR)/$(FINAL_FROM).odb $(COMMON) $(LIB)/run_final.tcl $(LIB)/checks.tcl $(OWN)/place.tcl $(BLOCK_VIEWS),\
	  FINAL_FROM=$(FINAL_FROM) timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/run_final.tcl)
	$(call stage,report_final,$(BUILD_DIR)/reports/final_shift.rpt,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef \
	  $(COMMON) $(LIB)/report_final.tcl $(LIB)/clock.tcl $(LIB)/report_clock_slew.tcl $(SDC) $(BLOCK_VIEWS),\
	  for mode in func shift; do MODE=$$mode CORNERS="SS TT FF" timeout 1h $(OPENROAD) $(LIB)/report_final.tcl || exit 1; done && \
	  for corner in SS TT FF; do MODE=func CORNERS=$$corner timeout 30m $(OPENROAD) $(LIB)/report_clock_slew.tcl || exit 1; done && \
	  cat $(BUILD_DIR)/reports/clock_slew_func_*.rpt > $(BUILD_DIR)/reports/clock_slew.rpt)

# GDS from the final DEF with the kit's cells and the hardened blocks merged in, and a picture of it
gds: final
	$(call stage,gds,$(BUILD_DIR)/6_final.gds,$(BUILD_DIR)/6_final.def $(LIB)/stream.py $(LIB)/layout_picture.py \
	  $(KIT_LEFS) $(STREAM_LEFS) $(KIT_GDS) $(BLOCK_GDS),\
	  timeout 1h python3 $(LIB)/stream.py $(BLOCK) $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.gds \
	    --lef $(KIT_LEFS) $(STREAM_LEFS) --gds $(KIT_GDS) $(BLOCK_GDS) --empty 'fakeram.*' && \
	  timeout 30m python3 $(LIB)/layout_picture.py $(BUILD_DIR)/6_final.gds $(BLOCK) $(BUILD_DIR)/reports/6_final.png)

# Placed-stage figures: timing at SS and FF, utilization, congestion and a picture
report: place
	$(call stage,report_place,$(BUILD_DIR)/reports/place_timing.rpt,$(BUILD_DIR)/3_place.odb \
	  $(COMMON) $(LIB)/report_place.tcl $(LIB)/boxes.tcl $(LIB)/picture.py $(OWN)/place.tcl $(SDC) $(BLOCK_VIEWS),\
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) $(LIB)/report_place.tcl && \
	  awk '/Final congestion report/ {on = 1} on {print} /^Total/ {on = 0}' $(BUILD_DIR)/logs/report_place.log \
	    > $(BUILD_DIR)/reports/place_congestion.rpt && \
	  timeout 10m python3 $(LIB)/picture.py $(BUILD_DIR)/reports/3_place.boxes $(BUILD_DIR)/reports/3_place.png)

# Abstract LEF and one timing view per corner from the routed database, each corner in a session of its
# own, and the signal pin order
views: final
	$(call stage,views,$(BUILD_DIR)/views/$(BLOCK)_FF.lib,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef \
	  $(COMMON) $(LIB)/write_views.tcl $(SDC),\
	  for corner in SS TT FF; do CORNERS=$$corner timeout 1h $(OPENROAD) $(LIB)/write_views.tcl || exit 1; done)
	$(call stage,pin_order,$(BUILD_DIR)/views/$(BLOCK)_pins.csv,$(BUILD_DIR)/6_final.odb $(COMMON) $(LIB)/write_pin_order.tcl,\
	  timeout 10m $(OPENROAD) $(LIB)/write_pin_order.tcl)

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

# Every level from its RTL to GDS, the whole sign-off run of each and the project's own checks. Every
# step runs even when one before it fails, and the verdict is the last line.
SIGNOFF_STEPS := \
  "bank layout|$(MAKE) gds views report BLOCK=sdiv_bank BUILD_DIR=build/sdiv_bank" \
  "bank sign-off|signoff run signoff/sdiv_bank.toml -j $(THREADS) && scripts/verdict.py build/signoff/sdiv_bank/report.json" \
  "top layout|$(MAKE) gds views report BLOCK=sdiv_engine BUILD_DIR=build/sdiv_engine" \
  "top sign-off|signoff run signoff/sdiv_engine.toml -j $(THREADS) && scripts/verdict.py build/signoff/sdiv_engine/report.json" \
  "pin order|scripts/check_pin_order.py" \
  "flat timing|scripts/flat_timing.sh build/sdiv_engine build/sdiv_bank build/flat_timing" \
  "bank budgets|scripts/check_bank_budgets.sh build/sdiv_engine build/sdiv_bank build/bank_budgets" \
  "bank budgets bad case|tests/cases/bank_budgets_bad/run.sh build/sdiv_engine build/sdiv_bank" \
  "scan shift bank|scripts/check_scan_shift.sh sdiv_bank build/sdiv_bank/6_final.v" \
  "scan shift top|scripts/check_scan_shift.sh sdiv_engine build/sdiv_engine/6_final.v build/sdiv_bank/6_final.v" \
  "reset X|scripts/check_reset_x.sh --netlist build/sdiv_engine/6_final.v --netlist build/sdiv_bank/6_final.v" \
  "SLVT share|scripts/check_slvt.py build/sdiv_bank/6_final.v build/sdiv_engine/6_final.v" \
  "IR split|scripts/check_ir_split.py build/signoff/sdiv_bank/report.json build/signoff/sdiv_engine/report.json" \
  "floorplan|scripts/check_floorplan.sh"

signoff:
	@mkdir -p build/signoff; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  name=$${step%%|*}; command=$${step#*|}; \
	  echo "== $$name: $$command"; \
	  if ! bash -c "$$command"; then failed="$$failed, $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: NOT SIGNED OFF, failed: $${failed#, }"; exit 1; fi; \
	echo "make signoff: SIGNED OFF, SIGNOFF PASS at both levels and every own check passed"

# The generated part of the floorplan record, from the routed databases of both levels (RUN names the run)
floorplan-record:
	$(if $(RUN),,$(error name the run: make floorplan-record RUN=route-N))
	scripts/floorplan_record.sh $(RUN) --bank-run $(or $(BANK_RUN),$(RUN))

clean:
	rm -rf $(BUILD_DIR)
include ci.mk
