# Final database, netlist and DEF for streaming

source flow/tcl/open.tcl
set ::clock_tree_built 1
# The top's final stage starts from its antenna stage (FINAL_INPUT=5_4_antenna).
set input 5_route
if {[info exists ::env(FINAL_INPUT)]} {
  set input $::env(FINAL_INPUT)
}
open_stage $input

global_connect
check_placement
set name 6_final
write_db $::env(RESULTS_DIR)/$name.odb
write_verilog $::env(RESULTS_DIR)/$name.v
write_def $::env(RESULTS_DIR)/$name.def
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/$name.sdc

# every guarded pin has a diode beside it (flow/tcl/diodes.tcl); a miss stops
# the build here, before the layout is streamed
source flow/tcl/diodes.tcl
check_guard_diodes $::env(REPORTS_DIR)/6_diodes.rpt

# figures for the run records
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
