# Electrical repair, timing repair and legal placement

source flow/tcl/open.tcl
open_stage 3_3_place_gp
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
save_stage 3_4_place_resized

# legal placement
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# setup
# Repaired here at the slow corner, so that the clock tree starts from a
# placement within reach of the period.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer" -verbose

# Timing repair leaves some SRAM inputs over their 0.38 to 0.6 ns slew limits,
# so the electrical repair runs once more on the legal placement.
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
detailed_placement
check_placement -verbose

# supplies of the new cells
global_connect
save_stage 3_5_place_dp
save_stage 3_place
