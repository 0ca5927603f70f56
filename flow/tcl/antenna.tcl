# Antenna diodes on the routed database

# The detailed router's own antenna round put the filler back before routing
# again, so every region was checked anew (23,911 violations to start with on
# the top). Here only the diodes are new: their nets lose their wires and are
# routed again, and the filler goes in afterwards.
source flow/tcl/open.tcl
set ::clock_tree_built 1
set stage $::env(ANTENNA_STAGE)
open_stage $stage
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustments [list Metal2 0.65 Metal3 0.5 Metal4-$::env(MAX_ROUTING_LAYER) 0.15]
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} {
  set adjustments $::env(ROUTE_ADJUSTMENTS)
}
foreach {layers value} $adjustments {
  set_global_routing_layer_adjustment $layers $value
}

set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_antenna_before.rpt]
puts "antenna: $violations nets over the ratio in $stage"
if {$violations == 0} {
  save_stage 5_4_antenna
  exit
}

proc route_violation_count {report} {
  if {![file exists $report]} {
    error "antenna: no router report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# diodes, in up to three rounds
# The detailed route of a round is cut short at ANTENNA_END_ITERATION. A round
# that leaves router violations is dropped whole, and the stage keeps the
# round before it (its input, unchanged, after a failed first round), since an
# open antenna is a smaller fault than a short. A round routes only the nets
# that got a diode. Those routes can break the rule elsewhere (13 of 117 nets
# on the top after one round), and a net far over the ratio can stay over it
# with the diodes of one round (3 of 22 on the top after the second round,
# run top-tall-keepout-build-1).
remove_fillers
set end_iteration 64
if {[info exists ::env(ANTENNA_END_ITERATION)]} {
  set end_iteration $::env(ANTENNA_END_ITERATION)
}
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  set before {}
  foreach inst [[design_block] getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  repair_antennas -iterations 1 -ratio_margin 10

  set diodes 0
  set rerouted {}
  foreach inst [[design_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    incr diodes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
        continue
      }
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "antenna: round $round, $diodes diodes, [dict size $rerouted] nets routed again"
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_antenna_congestion.rpt

  set drc_report $::env(REPORTS_DIR)/5_4_antenna_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
  set route_violations [route_violation_count $drc_report]
  if {$route_violations > 0} {
    if {$round == 1} {
      puts "antenna: round 1 ended with $route_violations router violations, so $stage is kept as it was"
      file copy -force $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/5_4_antenna.odb
      file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/5_4_antenna.sdc
    } else {
      puts "antenna: round $round ended with $route_violations router violations, so round [expr {$round - 1}] is kept"
    }
    exit
  }
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_antenna.rpt]
  puts "antenna: $violations nets over the ratio after round $round"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  save_stage 5_4_antenna
  remove_fillers
}
