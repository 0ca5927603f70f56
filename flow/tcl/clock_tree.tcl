# Clock tree, constraints read again with propagated clocks, then repair

source flow/tcl/open.tcl
open_stage 3_place
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
if {[file exists $::env(LEVEL_DIR)/clock_tree_prepare.tcl]} {
  source $::env(LEVEL_DIR)/clock_tree_prepare.tcl
}

# macro clock pins
# The tree builder would give the macros a branch of their own, clocked well
# ahead of the registers around them. Their clock pins are taken off the net
# here and fed from the tree once it stands.
set macro_clocks {}
foreach inst [[design_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || !([string match {[AB]_CLK} $pin] || $pin eq "clk")} {
      continue
    }
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "clock: [llength $macro_clocks] macro clock pins held back"

# tree
# The Liberty's fanout limit of 8 binds clock nets too.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none

# macro clock pins onto the tree
# Each macro pin gets a clock buffer of its own beside it, fed from the parent
# of the nearest register leaf, so it sits at the depth of the registers that
# it talks to without overloading a leaf. A hardened block carries its own
# insertion delay, so it is fed that many levels higher (CLOCK_BLOCK_LEVELS,
# master and levels).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sink_count {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

# A leaf counts only when buffers alone lead back to the clock port, so a
# macro never lands behind a clock gate.
proc ungated {net root} {
  while {$net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc leaf_nets {root} {
  set leaves {}
  foreach net [[design_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net $root]} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lassign [[driver_of $net] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# A level may name the flops that a macro talks to (clock_partner_flops, master
# and name pattern, set in its clock_tree_prepare.tcl). It is then fed beside a leaf of those flops only, so that the
# ADC and its capture registers share one local branch.
proc partner_leaves {leaves pattern} {
  set partners {}
  foreach leaf $leaves {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if {![$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
        lappend partners $leaf
        break
      }
    }
  }
  return $partners
}
set partner_flops {}
if {[info exists ::clock_partner_flops]} {
  set partner_flops $::clock_partner_flops
}

set block_levels {}
if {[info exists ::env(CLOCK_BLOCK_LEVELS)]} {
  set block_levels $::env(CLOCK_BLOCK_LEVELS)
}
set count 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set master_name [[[$iterm getInst] getMaster] getName]
  set levels 1
  if {[dict exists $block_levels $master_name]} {
    incr levels [dict get $block_levels $master_name]
  }
  set leaves [leaf_nets $root]
  if {[dict exists $partner_flops $master_name]} {
    set leaves [partner_leaves $leaves [dict get $partner_flops $master_name]]
  }
  set ranked [lsort -real -index 0 [lmap leaf $leaves {
    lassign $leaf net x y
    list [expr {abs($x - $px) + abs($y - $py)}] $net
  }]]
  set feed ""
  foreach candidate $ranked {
    set net [lindex $candidate 1]
    for {set level 0} {$level < $levels && $net ne $root} {incr level} {
      set net [[[driver_of $net] findITerm A] getNet]
    }
    if {[sink_count $net] < 8} {
      set feed $net
      set leaf [lindex $candidate 1]
      set distance [lindex $candidate 0]
      break
    }
  }
  if {$feed eq ""} {
    error "no clock net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [odb::dbInst_create [design_block] [[driver_of $leaf] getMaster] clkbuf_macro_$count]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [design_block] clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $iterm connect $net
  incr count
  puts [format "clock: %s/%s fed from %s, %d levels above a leaf %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$feed getName] [expr {$levels - 1}] [microns $distance]]
}
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement

# constraints with the tree
# The port budgets count from the mean clock arrival, which only exists now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup, then hold at the fast corner
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 4_cts
