# Scripted ECO: named nets routed again on the routed database

source flow/tcl/open.tcl
set ::clock_tree_built 1
open_stage 5_route
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The nets are those where sign-off's DRC finds a fault that the router's own
# checker does not report (REROUTE_NETS in the level's config.mk, each with
# its reason there). A name that no longer exists stops the stage, since the
# list then belongs to another route.
global_route -start_incremental
foreach name $::env(REROUTE_NETS) {
  set net [[design_block] findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name in 5_route"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "reroute: net $name has no wire"
  }
  odb::dbWire_destroy $wire
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_5_reroute_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  error "reroute: no router report $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations > 0} {
  error "reroute: $violations router violations left, see $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_reroute_antennas.rpt
save_stage 5_5_reroute
