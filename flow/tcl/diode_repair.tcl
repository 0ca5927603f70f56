# Scripted ECO on the routed top: antenna diodes turned to their rows'
# orientation, or moved off a macro or a placement blockage to the nearest
# free site, and their nets routed again (flow/tcl/diodes.tcl,
# move_stray_diodes)
#
# The diodes that the flow of commit 7a87d93 added after the repairs at
# global route kept the orientation R0 in rows of MX: their rails met the
# next row's, a short from VDD to VSS and supply pins cut off from the grid
# (run top-tall-diodes-signoff-1). The diodes now take their row's
# orientation when they are made, and this stage finds nothing to do in a
# build that did so.

source flow/tcl/open.tcl
set ::clock_tree_built 1
set input $::env(DIODE_REPAIR_INPUT)
set output 5_5_diodes
open_stage $input
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(DESIGN_NAME) eq "siena_acq"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1
}
source flow/tcl/diodes.tcl

remove_fillers
global_route -start_incremental
set nets [lsort -unique [move_stray_diodes]]
puts "diodes: [llength $nets] nets of stray diodes to route again"
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${output}_congestion.rpt

if {[llength $nets] > 0} {
  set end_iteration 64
  if {[info exists ::env(ROUTE_END_ITERATION)]} {
    set end_iteration $::env(ROUTE_END_ITERATION)
  }
  set drc_report $::env(REPORTS_DIR)/${output}_drc.rpt
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $end_iteration -verbose 1
  if {![file exists $drc_report]} {
    error "diodes: no router report $drc_report"
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "diodes: $violations router violations left"
  if {$violations > 0} {
    error "diodes: $violations router violations left, see $drc_report"
  }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.rpt]
puts "diodes: $antennas nets over the antenna ratio"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
save_stage $output
