# Scripted ECO: chosen nets routed again on the routed database

source flow/tcl/open.tcl
set ::clock_tree_built 1
set input 5_route
if {[info exists ::env(REROUTE_INPUT)]} {
  set input $::env(REROUTE_INPUT)
}
set output 5_5_reroute
if {[info exists ::env(REROUTE_OUTPUT)]} {
  set output $::env(REROUTE_OUTPUT)
}
open_stage $input
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# clock layers as flow/top/route_prepare.tcl sets them
if {$::env(DESIGN_NAME) eq "siena_acq"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1
}

# nets
# REROUTE_NETS names nets where sign-off's DRC finds a fault that the
# router's own checker does not report, each with its reason in the level's
# config.mk. A name that no longer exists stops the stage, since the list then
# belongs to another route. REROUTE_REPORT adds every net of the input's
# router violation report (in the reports folder).
set names {}
if {[info exists ::env(REROUTE_NETS)]} {
  foreach name $::env(REROUTE_NETS) {
    if {[[design_block] findNet $name] eq "NULL"} {
      error "reroute: no net $name in $input"
    }
    dict set names $name 1
  }
}
if {[info exists ::env(REROUTE_REPORT)]} {
  set report $::env(REPORTS_DIR)/$::env(REROUTE_REPORT)
  if {![file exists $report]} {
    error "reroute: no router report $report"
  }
  set file [open $report]
  foreach {whole name} [regexp -all -inline {net:(\S+)} [read $file]] {
    dict set names [string map {\\ {}} $name] 1
  }
  close $file
}
if {[dict size $names] == 0} {
  error "reroute: no nets given"
}

# Nets that are routed again may be kept out of a region by a global-route
# adjustment there (REROUTE_REGION: x0 y0 x1 y1 in um and the adjustment),
# which the nets left in place do not see.
global_route -start_incremental
if {[info exists ::env(REROUTE_REGION)]} {
  lassign $::env(REROUTE_REGION) x0 y0 x1 y1 value
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $value
  }
}
set count 0
dict for {name unused} $names {
  set net [[design_block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr count
  }
}
puts "reroute: $count nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${output}_congestion.rpt

set end_iteration 64
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set end_iteration $::env(ROUTE_END_ITERATION)
}
set drc_report $::env(REPORTS_DIR)/${output}_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $end_iteration -verbose 1
if {![file exists $drc_report]} {
  error "reroute: no router report $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "reroute: $violations router violations left"
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.rpt
save_stage $output
if {$violations > 0 && ![info exists ::env(ROUTE_END_ITERATION)]} {
  error "reroute: $violations router violations left, see $drc_report"
}
