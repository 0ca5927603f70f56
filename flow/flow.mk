# Implementation flow: ORFS synthesis, then the project's own OpenROAD stages

NUM_CORES ?= 8
PLATFORM_NAME = ihp-sg13g2

# level setup
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
SLICE_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=flow/slice/config.mk WORK_HOME=build/slice
TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top
SLICE_RESULTS = build/slice/results/$(PLATFORM_NAME)/siena_slice/base
TOP_RESULTS = build/top/results/$(PLATFORM_NAME)/siena_acq/base
SLICE_LOGS = build/slice/logs/$(PLATFORM_NAME)/siena_slice/base
TOP_LOGS = build/top/logs/$(PLATFORM_NAME)/siena_acq/base

# Each stage is one OpenROAD session in ORFS's environment, so later ORFS steps
# (clock tree, routing) can start from the databases written here.
stage = $(1) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

.PHONY: synth-slice floorplan-slice place-slice abstract-slice
.PHONY: synth-top floorplan-top place-top
.PHONY: synth floorplan place check-floorplan ci-slice

synth: synth-slice synth-top
floorplan: floorplan-slice floorplan-top
place: place-slice place-top

# slice
synth-slice:
	$(SLICE_ORFS) $(SLICE_RESULTS)/1_2_yosys.v
	@grep -E "cells$$|Chip area" build/slice/reports/$(PLATFORM_NAME)/siena_slice/base/synth_stat.txt | tail -2

floorplan-slice: synth-slice
	$(call stage,$(SLICE_ORFS),floorplan)
	$(call stage,$(SLICE_ORFS),macro_place)
	$(call stage,$(SLICE_ORFS),pdn)

place-slice: floorplan-slice
	$(call stage,$(SLICE_ORFS),global_place)
	$(call stage,$(SLICE_ORFS),detail_place)
	$(call stage,$(SLICE_ORFS),place_report)

# Timing views of the placed slice, one corner a session.
abstract-slice: place-slice
	for corner in slow fast typ; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=flow/tcl/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner VIEW_CORNER=$$corner || exit 1; \
	done

# top
synth-top: abstract-slice
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	@grep -E "cells$$|Chip area" build/top/reports/$(PLATFORM_NAME)/siena_acq/base/synth_stat.txt | tail -2

floorplan-top: synth-top
	$(call stage,$(TOP_ORFS),floorplan)
	$(call stage,$(TOP_ORFS),macro_place)
	$(call stage,$(TOP_ORFS),pdn)

place-top: floorplan-top
	$(call stage,$(TOP_ORFS),global_place)
	$(call stage,$(TOP_ORFS),detail_place)
	$(call stage,$(TOP_ORFS),place_report)
