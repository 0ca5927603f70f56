# Clock tree, constraints read again with propagated clocks, then repair

source flow/tcl/open.tcl
set ::env(SIGNOFF_MODE) func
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
# insertion delay, which its slow view gives as min_ and max_clock_tree_path
# arcs on its clock pin. Its pin is fed from the tree net, on the way from the
# nearest leaf to the root, whose arrival brings the mean of those two arcs
# onto the mean arrival at the level's own registers.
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

# internal latency of a hardened block: the mean of its clock pin's
# min_clock_tree_path and max_clock_tree_path arcs in the slow view, or ""
# where the view has no such arcs (SRAMs, the ADC)
proc internal_latency {master_name} {
  if {[info exists ::internal_latencies($master_name)]} {
    return $::internal_latencies($master_name)
  }
  set ::internal_latencies($master_name) [read_internal_latency $master_name]
  return $::internal_latencies($master_name)
}

proc read_internal_latency {master_name} {
  foreach lib $::env(SLOW_LIB_FILES) {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp [format {cell\s*\(\s*"?%s"?\s*\)} $master_name] $text]} {
      continue
    }
    if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
      error "clock: $lib does not give its times in ns"
    }
    set arcs {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type\s*:\s*%s\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $type]
      if {[regexp $pattern $text whole value]} {
        lappend arcs $value
      }
    }
    if {[llength $arcs] == 0} {
      return ""
    }
    if {[llength $arcs] != 2} {
      error "clock: $lib gives only [llength $arcs] of the two clock tree path arcs of $master_name"
    }
    return [expr {([lindex $arcs 0] + [lindex $arcs 1]) / 2.0}]
  }
  error "clock: no slow view holds $master_name"
}

proc pin_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock: no arrival at $pin"
  }
  return $arrival
}

proc net_arrival {net} {
  return [pin_arrival [[driver_of $net] getName]/X]
}

# mean clock arrival at the level's own registers, with the tree propagated
proc register_arrival {} {
  set sum 0.0
  set count 0
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match {CLK*} [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set sum [expr {$sum + [pin_arrival [$inst getName]/[[$iterm getMTerm] getName]]}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no register clock pin found"
  }
  return [list [expr {$sum / $count}] $count]
}

if {[file exists $::env(LEVEL_DIR)/clock_tree_leaves.tcl]} {
  source $::env(LEVEL_DIR)/clock_tree_leaves.tcl
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean ""
set count 0
# candidate feeds for a block: every tree net with room, on the way from each
# of the eight nearest leaves to the root, with its arrival
proc block_feeds {ranked root} {
  set feeds {}
  foreach candidate [lrange $ranked 0 7] {
    lassign $candidate distance net
    while {$net ne $root} {
      if {[sink_count $net] < 8 && ![dict exists $feeds $net]} {
        dict set feeds $net [list [net_arrival $net] $distance]
      }
      set net [[[driver_of $net] findITerm A] getNet]
    }
  }
  return $feeds
}

proc nearest_feed {feeds target} {
  set best ""
  dict for {net entry} $feeds {
    lassign $entry arrival distance
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $distance]
    }
  }
  return $best
}

foreach entry $macro_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set master_name [[[$iterm getInst] getMaster] getName]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set internal [internal_latency $master_name]
  set leaves [leaf_nets $root]
  if {[dict exists $partner_flops $master_name]} {
    set leaves [partner_leaves $leaves [dict get $partner_flops $master_name]]
  }
  set ranked [lsort -real -index 0 [lmap leaf $leaves {
    lassign $leaf net x y
    list [expr {abs($x - $px) + abs($y - $py)}] $net
  }]]
  set feed ""
  if {$internal eq ""} {
    # one level above the nearest leaf with room
    foreach candidate $ranked {
      set leaf [lindex $candidate 1]
      set net [[[driver_of $leaf] findITerm A] getNet]
      if {[sink_count $net] < 8} {
        set feed $net
        set distance [lindex $candidate 0]
        break
      }
    }
  } else {
    if {$register_mean eq ""} {
      lassign [register_arrival] register_mean registers
      puts [format "clock: mean arrival at %d register clock pins %.3f ns" $registers $register_mean]
    }
    set target [expr {$register_mean - $internal}]
    set feeds [block_feeds $ranked $root]
    # The new buffer's own delay and wires are first guessed, then measured
    # once it stands, and the feed chosen again with the measured figure.
    set buffer_delay 0.2
    lassign [nearest_feed $feeds [expr {$target - $buffer_delay}]] miss feed distance
    set leaf [lindex $ranked 0 1]
  }
  if {$feed eq ""} {
    error "clock: no clock net with room for $pin_name"
  }
  set buffer [odb::dbInst_create [design_block] [[driver_of $leaf] getMaster] clkbuf_macro_$count]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [design_block] clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $iterm connect $net
  if {$internal eq ""} {
    puts [format "clock: %s fed from %s, one level above a leaf %.1f um away" $pin_name [$feed getName] \
      [microns $distance]]
  } else {
    estimate_parasitics -placement
    set buffer_delay [expr {[pin_arrival $pin_name] - [net_arrival $feed]}]
    lassign [nearest_feed $feeds [expr {$target - $buffer_delay}]] miss better distance
    if {$better ne $feed} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $better
      set feed $better
      estimate_parasitics -placement
    }
    set arrival [pin_arrival $pin_name]
    puts [format "clock: %s fed from %s (%.1f um from the nearest leaf's path): pin %.3f ns, internal %.3f ns,\
      %.3f ns against the registers' mean" $pin_name [$feed getName] [microns $distance] $arrival $internal \
      [expr {$arrival + $internal - $register_mean}]]
  }
  incr count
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

# slew and setup in func, then hold in both modes
repair_in_modes $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

report_modes
save_stage 4_cts
