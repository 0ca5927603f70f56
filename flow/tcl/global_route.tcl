# Global route, antenna diodes and repair on routed parasitics

source flow/tcl/open.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
open_stage 4_cts
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

# wire parasitics as the kit's extraction gives them
# With the platform's values the top's global-route estimate read setup
# +0.04 ns where the extraction of the routed layout read -2.97 ns: its wire
# capacitance came out at 0.66 of the extracted one over 27,205 nets, mainly
# from Metal5 (0.086 fF/um against 0.218). flow/tcl/wire_rc.tcl holds values
# fitted to the extraction, scaled by corner as sign-off scales it.
source flow/tcl/wire_rc.tcl
set_fitted_wire_rc

# layer adjustments
# By default Metal2 is left mostly to pin access. ROUTE_ADJUSTMENTS (layer and
# value pairs) replaces that where a level needs the capacity.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustments [list Metal2 0.65 Metal3 0.5 Metal4-$::env(MAX_ROUTING_LAYER) 0.15]
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} {
  set adjustments $::env(ROUTE_ADJUSTMENTS)
}
foreach {layers value} $adjustments {
  set_global_routing_layer_adjustment $layers $value
}
if {[file exists $::env(LEVEL_DIR)/route_prepare.tcl]} {
  source $::env(LEVEL_DIR)/route_prepare.tcl
}

# diodes beside the gates inside macros and at the slice's ports
# (flow/tcl/diodes.tcl), legalized with the level's padding
source flow/tcl/diodes.tcl
puts "diodes: [guard_diodes guard_diode] added beside guarded pins"
detailed_placement
release_guard_diodes
global_connect

pin_access
# The database is saved even with overflow, so that the congestion map can be
# read. Check the final congestion report before detailed routing.
set iterations 30
if {[info exists ::env(ROUTE_CONGESTION_ITERATIONS)]} {
  set iterations $::env(ROUTE_CONGESTION_ITERATIONS)
}
global_route -verbose -congestion_iterations $iterations -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
# antennas
# Diodes and jumpers go in ahead of the repairs. Their incremental reroute
# sent some nets far round (net16416, with ANTENNA_116: 995 um of
# half-perimeter, 5,785 um routed in the release layout), and when they came
# last, the stage's final estimate read setup -6.62 ns and 10.1 ns of slew on
# such nets after the repairs had met +0.15 ns (run top-tall-fitted-rc-2).
# Repaired afterwards, those nets get their buffers.
# ROUTE_ANTENNAS=0 leaves them to the detailed-route stage.
if {![info exists ::env(ROUTE_ANTENNAS)] || $::env(ROUTE_ANTENNAS)} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global-route parasitics
# ROUTE_REPAIR=0 skips it where the incremental reroute of a congested level
# would take longer than the repair is worth.
if {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR)} {
  set known [instance_names]
  repair_design -slew_margin 20 -cap_margin 20
  remove_unplaceable_buffers $known
  global_route -start_incremental
  detailed_placement -max_displacement {600 600}
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_repair_design.rpt
  estimate_parasitics -global_routing

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
  # A level with an ECO on its routed database may leave hold to it
  # (ROUTE_HOLD_REPAIR=0), where the parasitics are extracted.
  if {![info exists ::env(ROUTE_HOLD_REPAIR)] || $::env(ROUTE_HOLD_REPAIR)} {
    repair_hold $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
  }
  remove_unplaceable_buffers $known
  global_route -start_incremental
  # a net that the repairs split gets its diode again
  puts "diodes: [guard_diodes guard_diode] added after the repairs"
  detailed_placement -max_displacement {600 600}
  release_guard_diodes
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_repair.rpt
  estimate_parasitics -global_routing
  report_modes
}

# filler before detailed routing, without decaps
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

save_stage 5_1_grt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
