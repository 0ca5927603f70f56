# Clock buffers moved to the registers that they drive

# The tree builder puts its buffers on H-tree branch points. Under the gated
# accumulator clocks those points fall on the SRAM columns and the slices, so
# legalization pushed the buffers into the accumulator pin channels, up to
# 880 um from the five registers of their leaf (49 of the 57 leaves more than
# 80 um from their registers). Each such leaf buffer goes to the centre of its
# registers, and then each parent to the centre of its moved children, so that
# one wire crosses the blocks in place of five. Legalization follows with the
# macro clock feeds.
proc clock_buffer {inst} {
  return [expr {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc sink_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clock: no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc move_to_sinks {inst limit} {
  set net [[$inst findITerm X] getNet]
  lassign [sink_centre $net] x y
  set box [$inst getBBox]
  set distance [expr {abs(($x - ([$box xMin] + [$box xMax]) / 2)) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  if {$distance <= $limit} {
    return 0
  }
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  return $distance
}

set limit [dbu 80.0]
set parents {}
set moved 0
set travel 0
foreach net [[design_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {![clock_buffer $driver]} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      set leaf 0
    }
  }
  if {!$leaf} {
    continue
  }
  set distance [move_to_sinks $driver $limit]
  if {$distance > 0} {
    incr moved
    set travel [expr {$travel + $distance}]
    set parent [driver_of [[$driver findITerm A] getNet]]
    if {[clock_buffer $parent]} {
      dict set parents $parent 1
    }
  }
}
puts [format "clock: %d leaf buffers moved to their registers, %.0f um in all" $moved [microns $travel]]

set moved 0
set travel 0
foreach parent [dict keys $parents] {
  set distance [move_to_sinks $parent $limit]
  if {$distance > 0} {
    incr moved
    set travel [expr {$travel + $distance}]
  }
}
puts [format "clock: %d of their parents moved to their children, %.0f um in all" $moved [microns $travel]]
