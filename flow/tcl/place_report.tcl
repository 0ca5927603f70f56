# Placed design: timing at the slow corner, checks that CI fails on

source flow/tcl/open.tcl
open_stage $::env(REPORT_STAGE)
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set failures {}

# constraints
# Every endpoint must be constrained, every clock defined and no loop left open.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/$::env(REPORT_STAGE)_check_setup.rpt
set report [open $reports/$::env(REPORT_STAGE)_check_setup.rpt]
set unconstrained [llength [lsearch -all -inline -not [split [read $report] "\n"] {}]]
close $report
if {$unconstrained > 0} {
  lappend failures "check_setup reports $unconstrained lines (see $::env(REPORT_STAGE)_check_setup.rpt)"
}

# setup at the slow corner, hold at the fast corner
set worst_setup [sta::worst_slack_cmd max]
set total_setup [sta::total_negative_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/$::env(REPORT_STAGE)_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/$::env(REPORT_STAGE)_hold_fast.rpt

# register to register, which the free scan enable's fan-out would otherwise hide
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/$::env(REPORT_STAGE)_setup_internal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(REPORT_STAGE)_electrical.rpt

puts [format "timing: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [expr { $worst_setup * 1e9 }] [expr { $total_setup * 1e9 }] [expr { $worst_hold * 1e9 }]]

# size
set cells 0
set area 0.0
foreach inst [[design_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
}
puts [format "size: %d standard cells, %.0f um2" $cells $area]

# placement
# Only a legalized stage can pass check_placement, and only there do the cells
# sit on their rails, so a global placement skips both.
set legalized [expr { $::env(REPORT_STAGE) ni {3_1_place_first 3_2_place_chains 3_3_place_gp} }]
if {$legalized && [catch { check_placement -verbose } message]} {
  lappend failures "check_placement: $message"
}

# macros
# Each lies inside the die, on the manufacturing grid, fixed, and clear of every other.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [[design_block] getCoreArea]
set die [[design_block] getDieArea]
set macros {}
foreach inst [[design_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] leaves the die"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} {
      continue
    }
    set ab [$a getBBox]
    set bb [$b getBBox]
    if {[$ab xMax] > [$bb xMin] && [$bb xMax] > [$ab xMin] && [$ab yMax] > [$bb yMin] && [$bb yMax] > [$ab yMin]} {
      lappend failures "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# supplies
# Every supply pin of every instance is on a supply net, and each grid holds together.
foreach inst [[design_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net [[design_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set scope [expr { $legalized ? {} : {-floorplanning} }]
    if {[catch { check_power_grid -net [$net getName] {*}$scope } message]} {
      lappend failures "grid [$net getName]: $message"
    }
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] placement checks failed"
}
puts "placement checks passed"
