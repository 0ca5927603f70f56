# Implementation flow: ORFS synthesis, then the project's own OpenROAD stages

NUM_CORES ?= 8
PLATFORM_NAME = ihp-sg13g2

# levels
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
SLICE_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=flow/slice/config.mk WORK_HOME=build/slice
TOP_VARIANT ?= base
TOP_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top FLOW_VARIANT=$(TOP_VARIANT)
SLICE_RESULTS = build/slice/results/$(PLATFORM_NAME)/siena_slice/base
SLICE_REPORTS = build/slice/reports/$(PLATFORM_NAME)/siena_slice/base
SLICE_LOGS = build/slice/logs/$(PLATFORM_NAME)/siena_slice/base
TOP_RESULTS = build/top/results/$(PLATFORM_NAME)/siena_acq/$(TOP_VARIANT)
TOP_REPORTS = build/top/reports/$(PLATFORM_NAME)/siena_acq/$(TOP_VARIANT)
TOP_LOGS = build/top/logs/$(PLATFORM_NAME)/siena_acq/$(TOP_VARIANT)

# Each stage is one OpenROAD session in ORFS's environment, named as ORFS names
# its own, so that ORFS's clock tree and routing steps can start from it.
stage = $(1) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)

# A constraint that matches nothing only warns in OpenSTA: fail on it here.
unmatched = ! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1)

# content stamps
# A stage is redone when the content of one of its inputs changes, not its
# date: each input is hashed into a stamp that is only rewritten on a change.
# The stamps are written even under make -n and -t. Every stage lists its
# level's config.mk, since a stage's output can come out the same while the
# settings of a later stage have changed.
STAMPS = build/stamps
sha = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

.PHONY: FORCE
$(STAMPS)/%.sha: % FORCE
	+@mkdir -p $(@D)
	+@new=$$(mktemp $@.XXXXXX) && sha256sum $< > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

SHARED_SCRIPTS = flow/tcl/open.tcl flow/tcl/geometry.tcl flow/tcl/floorplan_util.tcl flow/tcl/scan.tcl
PLACE_SCRIPTS = flow/tcl/global_place.tcl flow/tcl/detail_place.tcl

.PHONY: synth floorplan place check-floorplan ci-slice
.PHONY: synth-slice floorplan-slice place-slice abstract-slice check-slice
.PHONY: synth-top floorplan-top place-top check-top

synth: synth-slice synth-top
floorplan: floorplan-slice floorplan-top
place: place-slice place-top
check-floorplan: check-slice check-top

# slice
synth-slice: $(SLICE_RESULTS)/1_2_yosys.v
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb
place-slice: $(SLICE_RESULTS)/3_place.odb

SLICE_RTL = rtl/siena_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
TOP_RTL = rtl/siena_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
ADC_VIEWS = views/rx_adc.lef $(wildcard views/rx_adc_*.lib)

$(SLICE_RESULTS)/1_2_yosys.v: $(call sha,$(SLICE_RTL) constraints/siena_slice.sdc flow/slice/config.mk)
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys
	@grep -E "cells$$|Chip area for top" $(SLICE_REPORTS)/synth_stat.txt | tail -2

$(SLICE_RESULTS)/2_floorplan.odb: $(call sha,$(SLICE_RESULTS)/1_2_yosys.v constraints/siena_slice.sdc $(wildcard flow/slice/*.tcl) flow/slice/config.mk $(SHARED_SCRIPTS))
	$(call stage,$(SLICE_ORFS),flow/slice/floorplan.tcl,2_1_floorplan)
	$(call stage,$(SLICE_ORFS),flow/slice/macros.tcl,2_2_floorplan_macro)
	$(call stage,$(SLICE_ORFS),flow/slice/pdn.tcl,2_4_floorplan_pdn)

$(SLICE_RESULTS)/3_place.odb: $(call sha,$(SLICE_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) flow/slice/config.mk)
	$(call stage,$(SLICE_ORFS),flow/tcl/global_place.tcl,3_3_place_gp)
	$(call stage,$(SLICE_ORFS),flow/tcl/detail_place.tcl,3_5_place_dp)
	$(call stage,$(SLICE_ORFS) REPORT_STAGE=3_place,flow/tcl/place_report.tcl,3_place_report)
	$(call unmatched,$(SLICE_LOGS)/3_place_report.log)

# slice: clock tree to GDS
.PHONY: cts-slice route-slice final-slice
cts-slice: $(SLICE_RESULTS)/4_cts.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
final-slice: $(SLICE_RESULTS)/6_final.gds

ROUTE_SCRIPTS = flow/tcl/global_route.tcl flow/tcl/detail_route.tcl flow/tcl/wire_rc.tcl flow/tcl/diodes.tcl

$(SLICE_RESULTS)/4_cts.odb: $(call sha,$(SLICE_RESULTS)/3_place.odb flow/tcl/clock_tree.tcl flow/slice/config.mk)
	$(call stage,$(SLICE_ORFS),flow/tcl/clock_tree.tcl,4_1_cts)

$(SLICE_RESULTS)/5_route.odb: $(call sha,$(SLICE_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS) flow/slice/config.mk)
	$(call stage,$(SLICE_ORFS),flow/tcl/global_route.tcl,5_1_grt)
	$(call stage,$(SLICE_ORFS),flow/tcl/detail_route.tcl,5_2_route)

# scripted ECO on the routed slice: the nets of REROUTE_NETS routed again
$(SLICE_RESULTS)/5_5_reroute.odb: $(call sha,$(SLICE_RESULTS)/5_route.odb flow/tcl/reroute.tcl flow/slice/config.mk)
	$(call stage,$(SLICE_ORFS),flow/tcl/reroute.tcl,5_5_reroute)

$(SLICE_RESULTS)/6_final.gds: $(call sha,$(SLICE_RESULTS)/5_5_reroute.odb flow/tcl/final.tcl flow/tcl/diodes.tcl flow/slice/config.mk)
	$(call stage,$(SLICE_ORFS) FINAL_INPUT=5_5_reroute,flow/tcl/final.tcl,6_final)
	$(SLICE_ORFS) do-gds

# One OpenROAD session for each corner's timing view: with several corners
# loaded, every view gets the slow corner's clock-to-output.
abstract-slice: $(SLICE_RESULTS)/siena_slice.lef

# The top is built against the routed slice's views. CI routes no slice and
# takes them from the placed one (SLICE_ABSTRACT=placed).
SLICE_ABSTRACT ?= routed
ifeq ($(SLICE_ABSTRACT),placed)
SLICE_ABSTRACT_STAGE = 3_place
SLICE_ABSTRACT_INPUT = $(SLICE_RESULTS)/3_place.odb
else
SLICE_ABSTRACT_STAGE = 6_final
SLICE_ABSTRACT_INPUT = $(SLICE_RESULTS)/6_final.gds
endif

# The top's stages from the floorplan on read these views, so each lists them
# among its inputs.
SLICE_VIEWS = $(addprefix $(SLICE_RESULTS)/siena_slice,.lef _slow.lib _fast.lib _typ.lib)

$(SLICE_VIEWS) &: $(call sha,$(SLICE_ABSTRACT_INPUT) flow/tcl/abstract.tcl flow/tcl/wire_rc.tcl)
	for corner in slow fast typ; do \
	  $(call stage,$(SLICE_ORFS) VIEW_CORNER=$$corner ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE),flow/tcl/abstract.tcl,abstract_$$corner) || exit 1; \
	done

check-slice:
	$(call stage,$(SLICE_ORFS) CHECK_STAGE=3_place,flow/check_floorplan.tcl,check_floorplan)

# CI: the slice through global placement, failing on an unconstrained endpoint,
# an unmatched constraint, an illegal macro or an unconnected supply
ci-slice:
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys
	$(call stage,$(SLICE_ORFS),flow/slice/floorplan.tcl,2_1_floorplan)
	$(call stage,$(SLICE_ORFS),flow/slice/macros.tcl,2_2_floorplan_macro)
	$(call stage,$(SLICE_ORFS),flow/slice/pdn.tcl,2_4_floorplan_pdn)
	$(call stage,$(SLICE_ORFS),flow/tcl/global_place.tcl,3_3_place_gp)
	$(call stage,$(SLICE_ORFS) REPORT_STAGE=3_3_place_gp,flow/tcl/place_report.tcl,3_place_report)
	$(call unmatched,$(SLICE_LOGS)/3_place_report.log)
	$(call stage,$(SLICE_ORFS) CHECK_STAGE=3_3_place_gp,flow/check_floorplan.tcl,check_floorplan)

# top
synth-top: $(TOP_RESULTS)/1_2_yosys.v
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/1_2_yosys.v: $(call sha,$(TOP_RTL) $(ADC_VIEWS) $(SLICE_RESULTS)/siena_slice.lef constraints/siena_acq.sdc flow/top/config.mk)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	@grep -E "cells$$|Chip area for top" $(TOP_REPORTS)/synth_stat.txt | tail -2

TOP_FLOORPLAN_SCRIPTS = $(addprefix flow/top/,floorplan.tcl layout.tcl macros.tcl pdn.tcl chains.tcl)

$(TOP_RESULTS)/2_floorplan.odb: $(call sha,$(TOP_RESULTS)/1_2_yosys.v constraints/siena_acq.sdc $(TOP_FLOORPLAN_SCRIPTS) flow/top/config.mk $(SHARED_SCRIPTS) $(SLICE_VIEWS))
	$(call stage,$(TOP_ORFS),flow/top/floorplan.tcl,2_1_floorplan)
	$(call stage,$(TOP_ORFS),flow/top/macros.tcl,2_2_floorplan_macro)
	$(call stage,$(TOP_ORFS),flow/top/pdn.tcl,2_4_floorplan_pdn)

$(TOP_RESULTS)/3_place.odb: $(call sha,$(TOP_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) flow/top/config.mk $(SLICE_VIEWS))
	$(call stage,$(TOP_ORFS),flow/tcl/global_place.tcl,3_3_place_gp)
	$(call stage,$(TOP_ORFS),flow/tcl/detail_place.tcl,3_5_place_dp)
	$(call stage,$(TOP_ORFS) REPORT_STAGE=3_place,flow/tcl/place_report.tcl,3_place_report)
	$(call unmatched,$(TOP_LOGS)/3_place_report.log)

check-top:
	$(call stage,$(TOP_ORFS) CHECK_STAGE=3_place,flow/check_floorplan.tcl,check_floorplan)

# top: clock tree to GDS
.PHONY: cts-top route-top eco-top final-top
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/4_cts.odb: $(call sha,$(TOP_RESULTS)/3_place.odb flow/tcl/clock_tree.tcl flow/top/clock_tree_prepare.tcl flow/top/clock_tree_leaves.tcl flow/top/config.mk $(SLICE_VIEWS))
	$(call stage,$(TOP_ORFS),flow/tcl/clock_tree.tcl,4_1_cts)

$(TOP_RESULTS)/5_route.odb: $(call sha,$(TOP_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS) flow/top/route_prepare.tcl flow/top/config.mk $(SLICE_VIEWS))
	$(call stage,$(TOP_ORFS),flow/tcl/global_route.tcl,5_1_grt)
	$(call stage,$(TOP_ORFS),flow/tcl/detail_route.tcl,5_2_route)

# The ADC is a black box with no layout of its own, so the merge may leave it empty.
TOP_EMPTY_CELLS = RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|rx_adc

# timing ECO on the routed database, in two rounds (flow/tcl/eco.tcl)
# (extraction in a session of its own, flow/tcl/extract.tcl)
# The second round starts from the first one's extraction, where the first
# round's new nets have their routed parasitics.
$(TOP_RESULTS)/5_3_eco.odb: $(call sha,$(TOP_RESULTS)/5_route.odb flow/tcl/extract.tcl flow/tcl/eco.tcl flow/tcl/diodes.tcl flow/tcl/wire_rc.tcl flow/top/config.mk $(SLICE_VIEWS))
	$(call stage,$(TOP_ORFS) EXTRACT_STAGE=5_route,flow/tcl/extract.tcl,5_3_extract)
	$(call stage,$(TOP_ORFS) ECO_INPUT=5_route ECO_OUTPUT=5_3_eco,flow/tcl/eco.tcl,5_3_eco)

$(TOP_RESULTS)/5_3_eco2.odb: $(call sha,$(TOP_RESULTS)/5_3_eco.odb flow/tcl/extract.tcl flow/tcl/eco.tcl flow/tcl/diodes.tcl flow/tcl/wire_rc.tcl flow/top/config.mk $(SLICE_VIEWS))
	$(call stage,$(TOP_ORFS) EXTRACT_STAGE=5_3_eco,flow/tcl/extract.tcl,5_3_extract2)
	$(call stage,$(TOP_ORFS) ECO_INPUT=5_3_eco ECO_OUTPUT=5_3_eco2,flow/tcl/eco.tcl,5_3_eco2)

# TOP_ECO sets the rounds: 0 leaves the ECO out.
TOP_ECO ?= 2
TOP_ROUTED = $(word $(TOP_ECO),5_3_eco 5_3_eco2)
ifeq ($(TOP_ECO),0)
TOP_ROUTED = 5_route
endif
eco-top: $(TOP_RESULTS)/$(TOP_ROUTED).odb

# antenna diodes on the routed database (flow/tcl/antenna.tcl)
.PHONY: antenna-top
antenna-top: $(TOP_RESULTS)/5_4_antenna.odb
$(TOP_RESULTS)/5_4_antenna.odb: $(call sha,$(TOP_RESULTS)/$(TOP_ROUTED).odb flow/tcl/antenna.tcl flow/top/config.mk)
	$(call stage,$(TOP_ORFS) ANTENNA_STAGE=$(TOP_ROUTED),flow/tcl/antenna.tcl,5_4_antenna)

# TOP_ANTENNA=0 streams the routed database without the antenna stage. The
# stage takes about two hours on the top: in the release build its first
# round's router needed 14 rounds (97 minutes) to clear the shorts along the
# top edge of the history banks, and the second 22 minutes.
TOP_ANTENNA ?= 1
TOP_ANTENNA_OUTPUT = $(if $(filter 1,$(TOP_ANTENNA)),5_4_antenna,$(TOP_ROUTED))

# antenna diodes off macros and blockages (flow/tcl/diode_repair.tcl)
$(TOP_RESULTS)/5_5_diodes.odb: $(call sha,$(TOP_RESULTS)/$(TOP_ANTENNA_OUTPUT).odb flow/tcl/diode_repair.tcl flow/tcl/diodes.tcl flow/top/config.mk)
	$(call stage,$(TOP_ORFS) DIODE_REPAIR_INPUT=$(TOP_ANTENNA_OUTPUT),flow/tcl/diode_repair.tcl,5_5_diodes)

TOP_FINAL_INPUT = 5_5_diodes
$(TOP_RESULTS)/6_final.gds: $(call sha,$(TOP_RESULTS)/$(TOP_FINAL_INPUT).odb flow/tcl/final.tcl flow/tcl/diodes.tcl flow/top/config.mk)
	$(call stage,$(TOP_ORFS) FINAL_INPUT=$(TOP_FINAL_INPUT),flow/tcl/final.tcl,6_final)
	$(TOP_ORFS) GDS_ALLOW_EMPTY='$(TOP_EMPTY_CELLS)' do-gds

# clock nets' global routes and hold at one corner, on a routed stage's guides
# (GUIDE_STAGE, GUIDE_CORNER; flow/tcl/clock_guides.tcl)
.PHONY: clock-guides
clock-guides:
	$(call stage,$(TOP_ORFS),flow/tcl/clock_guides.tcl,clock_guides)

# layout pictures for the run records
.PHONY: pictures
pictures:
	$(call stage,$(SLICE_ORFS) PICTURE_STAGE=3_place PICTURE_WIDTH=700 PICTURE_FILE=runs/slice_placed.png,flow/tcl/picture.tcl,picture)
	$(call stage,$(TOP_ORFS) PICTURE_STAGE=2_floorplan PICTURE_WIDTH=1400 PICTURE_FILE=runs/top_floorplan.png,flow/tcl/picture.tcl,picture)
	$(call stage,$(TOP_ORFS) PICTURE_STAGE=3_place PICTURE_WIDTH=1400 PICTURE_FILE=runs/top_placed.png,flow/tcl/picture.tcl,picture)
	$(call stage,$(TOP_ORFS) PICTURE_STAGE=6_final PICTURE_WIDTH=1400 PICTURE_FILE=runs/top_routed.png,flow/tcl/picture.tcl,picture)
