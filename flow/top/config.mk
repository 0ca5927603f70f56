# siena_acq: ORFS settings for synthesis and the later stages

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = siena_acq
export DESIGN_NICKNAME = siena_acq
export LEVEL_DIR = flow/top

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HISTORY_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
ACCUM_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SLICE_VIEWS = build/slice/results/ihp-sg13g2/siena_slice/base

# sources
# The slice and the ADC are black boxes here, known by their Liberty views.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/siena_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
export SDC_FILE ?= constraints/siena_acq.sdc

# macros and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(HISTORY_SRAM).lef $(SRAM_DIR)/lef/$(ACCUM_SRAM).lef \
  views/rx_adc.lef $(SLICE_VIEWS)/siena_slice.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(HISTORY_SRAM).gds $(SRAM_DIR)/gds/$(ACCUM_SRAM).gds \
  $(SLICE_VIEWS)/6_final.gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(ACCUM_SRAM)_typ_1p20V_25C.lib views/rx_adc_typ_1p20V_25C.lib \
  $(SLICE_VIEWS)/siena_slice_typ.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(ACCUM_SRAM)_slow_1p08V_125C.lib views/rx_adc_slow_1p08V_125C.lib \
  $(SLICE_VIEWS)/siena_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/$(ACCUM_SRAM)_fast_1p32V_m55C.lib views/rx_adc_fast_1p32V_m40C.lib \
  $(SLICE_VIEWS)/siena_slice_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# synthesis
# ABC maps against the slow corner, where the 10.016 ns period has to close.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# floorplan and placement, read by the project's own stages
export CORE_UTILIZATION_TARGET = 50
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
# The ECO on the routed top (flow/tcl/eco.tcl) repairs hold to 0.05 ns. On
# the same layout the flow's view read hold 0.03 to 0.09 ns worse than
# sign-off's (tall_e: -0.06 against -0.027 ns), so the margin is kept small.
export ECO_HOLD_MARGIN = 0.05

# clock tree
# The Liberty's fanout limit of 8 holds on clock nets, so leaves take eight
# sinks at most and the trunk along the strip is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# A slice's clock pin is fed at the tree level that its own latency, from its
# view, calls for (flow/tcl/clock_tree.tcl).

# routing
# The top's rows are sparse, so Metal2 keeps only 0.3 for pin access, against
# 0.65 in the slice, and every other layer keeps its full capacity. Metal5 and
# TopMetal1 are the only layers over the SRAMs and the slices: with both at
# 0.15, nets from the accumulator pin channels went round the SRAM columns
# (5,155 um of guides for 320 um) and 393 of overflow was left. With Metal3
# and Metal4 at 0.15, the main channel under slice 1's east end ran out of
# horizontal tracks, and global routing cleared it in 41 rounds by sending
# nine clock nets round the macros (delaynet_18_clk took 4,308 um of guides
# for 730 um of half-perimeter), so history bank 2 was clocked 0.85 ns late
# and 386 endpoints missed hold at the fast corner, down to -1.18 ns. At 0 it
# took 14 rounds, two clock nets stayed long, and 32 endpoints missed hold,
# down to -0.13 ns (run top-tall-grt-adjust-1).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ROUTE_ADJUSTMENTS = Metal2 0.3 Metal3-Metal4 0 Metal5-TopMetal1 0

# variants
# tall: a main channel of 234 um, where the channel experiments pointed, at a
# starting utilization of 26% against the specification's 50%.
ifeq ($(FLOW_VARIANT),tall)
export CORE_UTILIZATION_TARGET = 26
export PLACE_DENSITY = 0.65
# Slew, capacitance and setup are repaired on global-route parasitics, in the
# functional mode as sign-off times it (flow/tcl/global_route.tcl). Hold is
# left to the ECO on the routed database. Repaired here with leave to break
# setup, hold took setup from -0.11 to -2.45 ns (run top-tall-grt-17); without
# it, hold went from -2.23 to -1.52 ns, but legalization moved cells up to
# 155 um and setup fell from 0 to -1.57 ns after rerouting (top-tall-grt-19).
export ROUTE_HOLD_REPAIR = 0
# The detailed-route stage's late antenna round (346 nets) went from 23,911 to
# 333 router violations in 11 rounds of up to 20 minutes and was stopped.
# Diodes are put in at global routing instead, and the antenna stage takes
# what the route leaves. ROUTE_END_ITERATION, set, skips that late round in
# the detailed-route stage and in the ECO, and ends their routes at 31 rounds
# at most; the antenna stage's detailed route ends at 17.
export ROUTE_END_ITERATION = 30
export ANTENNA_END_ITERATION = 16
endif
