# Timing ECO round on a routed database
#
# The routed wires' parasitics come from flow/tcl/extract.tcl, run in a
# session of its own before this one. Slew and capacitance, setup and then
# hold are repaired against them, and only the new and resized cells are
# legalized. The wires of every net on such a cell are taken out and routed
# again, with the rest of the routing kept. A round always writes its output
# stage; with nothing to repair it is its input unchanged.

source flow/tcl/open.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_stage $input
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustments [list Metal2 0.65 Metal3 0.5 Metal4-$::env(MAX_ROUTING_LAYER) 0.15]
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} {
  set adjustments $::env(ROUTE_ADJUSTMENTS)
}
foreach {layers value} $adjustments {
  set_global_routing_layer_adjustment $layers $value
}

set hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}


proc timing_figures {label} {
  puts "eco: $label"
  report_modes
}

# worst hold slack over func and shift
proc worst_hold {} {
  set scan_ports [get_ports {scan_en scan_mode}]
  set_case_analysis 1 $scan_ports
  set shift [sta::worst_slack_cmd min]
  set_case_analysis 0 $scan_ports
  return [expr {min($shift, [sta::worst_slack_cmd min])}]
}

# Register clock pins that sign-off's clock check fails
# Sign-off holds register clock pins to 150 ps of slew at the typical corner,
# and the registers on port paths to 0.5 ns of the mean clock arrival. On the
# routed top, two flops of an accumulator write clock hung straight on a
# level-4 net of the tree, 350 um from its buffer (190.8 ps), and the last
# flop of a scan chain (u_accum/replay_row[319], ahead of scan_out[6]) sat on
# a gated row clock 0.62 ns ahead of the mean (run top-tall-eco-rounds-2).
# Both are mended here: a buffer beside such a flop, and delay buffers ahead
# of an early port register. Slew is judged at the slow corner, where it is
# about 1.25 times the typical one; arrivals are the slow corner's late ones,
# which carry sign-off's 5% derate, so 0.4 ns here is 0.38 ns without it.
set clock_slew_limit 0.17
set port_skew_limit 0.40
proc clock_pin_misses {} {
  global clock_slew_limit port_skew_limit
  set slow {}
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    if {[get_property $pin slew_max] > $clock_slew_limit} {
      lappend slow [get_full_name $pin]
    }
  }
  if {$count == 0} {
    error "eco: no register clock pin has an arrival"
  }
  set mean [expr {$sum / $count}]
  # registers on port paths: the starts of paths to outputs, the ends of
  # paths from inputs (clk and the scan ports aside, which sign-off's func
  # mode holds at 0)
  set registers {}
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {^(clk|scan_en|scan_mode)$}]
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_property $path startpoint]] 1
  }
  foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_property $path endpoint]] 1
  }
  set early {}
  foreach name [dict keys $registers] {
    if {[get_pins -quiet $name] eq ""} {
      continue
    }
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset < -$port_skew_limit} {
      lappend early [list [get_full_name $pin] $offset]
    } elseif {$offset > $port_skew_limit + 0.05} {
      puts "eco: port register [get_full_name $pin] is [format %.3f $offset] ns late, which no buffer mends"
    }
  }
  puts "eco: clock pins: mean arrival [format %.3f $mean] ns over $count registers, [dict size $registers] register pins on port paths"
  return [list $mean $slow $early]
}

proc repair_clock_pins {mean slow early} {
  global port_skew_limit
  set added 0
  foreach name $slow {
    set pin [get_pins $name]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set before_slew [get_property $pin slew_max]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name clock_pin_buffer_${::output}_$added -net_name clock_pin_net_${::output}_$added
    puts "eco: buffer beside $name (slew [format %.3f $before_slew] ns before, [format %.3f [get_property $pin slew_max]] ns estimated after)"
    incr added
  }
  foreach entry $early {
    lassign $entry name offset
    set pin [get_pins $name]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set target [expr {$mean - $port_skew_limit / 2}]
    for {set n 0} {$n < 4 && [get_property $pin arrival_max_rise] < $target} {incr n} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
        -buffer_name clock_pin_buffer_${::output}_$added -net_name clock_pin_net_${::output}_$added
      incr added
    }
    puts "eco: $n delay buffers ahead of $name, [format %.3f $offset] to [format %.3f [expr {[get_property $pin arrival_max_rise] - $mean}]] ns from the mean"
  }
  return $added
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${input}_$corner.spef
}
# The port budgets count from the mean clock arrival at the registers, which
# the SDC takes when it is read. Read again with the parasitics, it takes the
# register that sign-off takes (0.187 ns on the port paths at the slow corner
# and 0.100 ns at the fast one on tall_e, runs/view_agreement.rst).
uplevel #0 [list read_sdc $::env(SDC_FILE)]
timing_figures "routed, extracted"
report_check_types -max_slew -max_capacitance -violators
set setup_miss [expr {[sta::worst_slack_cmd max] < $::env(SETUP_SLACK_MARGIN)}]
set hold_miss [expr {[worst_hold] < $hold_margin}]
set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
lassign [clock_pin_misses] clock_mean clock_slow clock_early
puts "eco: [llength $clock_slow] register clock pins over [expr {$clock_slew_limit * 1000}] ps, [llength $clock_early] port registers early"
set clock_miss [expr {[llength $clock_slow] + [llength $clock_early] > 0}]
if {!$setup_miss && !$hold_miss && !$electrical_miss && !$clock_miss} {
  puts "eco: nothing to repair"
  save_stage $output
  exit
}

# cells as routed: master and location
set before {}
foreach inst [[design_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# estimates for the nets that the repairs change
# Read from a file, the parasitics leave the resizer with no estimate of its
# own, so every net that it split or created counted no wire (EST-0027), and
# it could not buffer (RSZ-0075). Setup read +0.003 ns in the first ECO of the
# release build and -1.159 ns at sign-off. Changed nets are estimated from
# placement instead, with the wire values fitted to the extraction
# (flow/tcl/wire_rc.tcl) and scaled by corner as sign-off scales it; the others
# keep the extraction. repair_timing would switch a
# routed design to its global-route estimate, which fails here (RSZ-0074), so
# design_is_routed answers no while the repairs run.
source flow/tcl/wire_rc.tcl
set_fitted_wire_rc
est::set_parasitics_src placement
rename design_is_routed design_is_routed_flow
proc design_is_routed {args} {
  return 0
}

# Removing a buffer merges the global routes of its two nets, and on a
# detail-routed database they need not meet at its pins (GRT-0703 in the
# first round of the second release build), so setup repair keeps every
# buffer. Hold is repaired without leave to break setup.
# ECO_REPAIRS names the repairs of a round (default all four), so that a
# round can be tried with some of them. A first round with only the clock
# pins and hold still changed 694 cells of the routed top and left its
# router over 1,000 violations after 25 minutes (run top-tall-eco-split-test-1).
set repairs {clock design setup hold}
if {[info exists ::env(ECO_REPAIRS)]} {
  set repairs $::env(ECO_REPAIRS)
}
puts "eco: repairs in this round: $repairs"
if {"clock" in $repairs} {
  puts "eco: [repair_clock_pins $clock_mean $clock_slow $clock_early] buffers on register clock pins"
}
if {"design" in $repairs} {
  repair_design -slew_margin 20 -cap_margin 20
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap,buffer"
}
if {"hold" in $repairs} {
  repair_hold $hold_margin
}
remove_unplaceable_buffers $before
rename design_is_routed {}
rename design_is_routed_flow design_is_routed

# a net that the repairs split (a hold buffer before an SRAM pin) gets its
# diode again (flow/tcl/diodes.tcl); the diode is a new cell, so its net is
# routed again below
source flow/tcl/diodes.tcl
puts "eco: [guard_diodes guard_diode free] diodes added beside guarded pins"

# Only new and resized cells move: the others are locked around legalization.
set locked {}
foreach inst [[design_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {600 600}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Cells that the flow placed without padding (port buffers, the macros' clock
# buffers) may abut, so the check is made without it.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# wires of the nets on new, resized or moved cells
set changed 0
set rerouted {}
foreach inst [[design_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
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
puts "eco: $changed new, resized or moved cells, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${output}_congestion.rpt

set end_iteration 64
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set end_iteration $::env(ROUTE_END_ITERATION)
}
set route_options [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -droute_end_iter $end_iteration -verbose 1]
detailed_route {*}$route_options
# ROUTE_END_ITERATION leaves the antennas to later work, as in detail_route.tcl.
if {![info exists ::env(ROUTE_END_ITERATION)] && [check_antennas]} {
  repair_antennas
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage $output

# figures after the ECO, from a fresh extraction (after the save, see above)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
timing_figures "after the ECO, extracted (capacitance not scaled by corner)"
