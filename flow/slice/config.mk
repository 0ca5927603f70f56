# siena_slice: ORFS settings for synthesis and the later stages

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = siena_slice
export DESIGN_NICKNAME = siena_slice
export LEVEL_DIR = flow/slice

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/siena_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
export SDC_FILE ?= constraints/siena_slice.sdc

# macros and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SLICE_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SLICE_SRAM).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SLICE_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SLICE_SRAM)_fast_1p32V_m55C.lib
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
export CORE_UTILIZATION_TARGET = 52
export SRAM_HALO = 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# clock tree
# The Liberty's fanout limit of 8 holds on clock nets, so leaves take eight
# sinks at most and the trunk is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100

# routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO on the routed database (flow/tcl/reroute.tcl)
# Sign-off's DRC found a Metal2 notch (M2.b, 0.205 um at 293.28, 121.63 um)
# where the router had left a 5 nm jog in _07958_ beside its via at a cell pin,
# which the router's own checker does not report (run slice-signoff-5). Routed
# again alone, the net takes a clean path.
export REROUTE_NETS = _07958_
