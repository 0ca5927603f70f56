# Nets across each vertical cut line of a placed top, grouped by owner, against the horizontal tracks there
#   openroad -exit -no_init scripts/net_crossings.tcl, with DB set to the database, CUTS to the cut
#   positions in microns and, optionally, ROUTE_ADJUSTMENTS as the flow takes it

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cuts $::env(CUTS)
set die [$block getDieArea]
foreach cut $cuts {
  if {$cut * $dbu <= [$die xMin] || $cut * $dbu >= [$die xMax]} {
    error "cut $cut um lies outside the die"
  }
}

# owner of a pin: a macro group, the top-level module of a cell, or top
proc owner {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    switch -glob -- [$master getName] {
      siena_slice { return $name }
      RM_IHPSG13_1P_* { return history_bank }
      RM_IHPSG13_2P_* { return accumulator_bank }
      default { return $name }
    }
  }
  if {[regexp {^(u_[a-z]+)[/.]} $name -> module]} {
    return $module
  }
  return top
}

# macro group under a track
proc owner_group {master} {
  switch -glob -- [$master getName] {
    siena_slice { return slice }
    RM_IHPSG13_1P_* { return history_bank }
    RM_IHPSG13_2P_* { return accumulator_bank }
    default { return [$master getName] }
  }
}

# demand
# A net counts once at a cut that its pins span. It needs at least one
# horizontal track there, so the count is a lower bound on the usage.
set totals [dict create]
set clock_totals [dict create]
set groups [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set xs {}
  set owners {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [[[$iterm getInst] getBBox] xMin]
    }
    lappend xs $x
    lappend owners [owner [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
    lappend owners port
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [expr { [tcl::mathfunc::min {*}$xs] / double($dbu) }]
  set high [expr { [tcl::mathfunc::max {*}$xs] / double($dbu) }]
  foreach cut $cuts {
    if {$low < $cut && $high > $cut} {
      if {$type eq "CLOCK"} {
        dict incr clock_totals $cut
      } else {
        dict incr totals $cut
        dict incr groups "$cut [join [lsort -unique $owners] +]"
      }
    }
  }
}

# horizontal signal layers and their adjustments
# The top routes signals on Metal2 to TopMetal1. ROUTE_ADJUSTMENTS takes layer
# ranges and values as the global-route stage does. Without it every track counts.
set layers {Metal3 Metal5}
set adjustment [dict create]
foreach name $layers {
  dict set adjustment $name 0.0
}
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} {
  foreach {range value} $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $range -] first last
    if {$last eq ""} {
      set last $first
    }
    foreach name [list $first $last] {
      if {[$tech findLayer $name] eq "NULL"} {
        error "ROUTE_ADJUSTMENTS names $name, which the technology does not have"
      }
    }
    set low [[$tech findLayer $first] getRoutingLevel]
    set high [[$tech findLayer $last] getRoutingLevel]
    foreach name $layers {
      set level [[$tech findLayer $name] getRoutingLevel]
      if {$level >= $low && $level <= $high} {
        dict set adjustment $name $value
      }
    }
  }
}

# macro outline and shape on a layer, placed
proc placed_box {inst box} {
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set origin [$inst getBBox]
  set left [$origin xMin]
  set bottom [$origin yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch -- [$inst getOrient] {
    R0 { return [list [expr { $left + $x0 }] [expr { $bottom + $y0 }] [expr { $left + $x1 }] [expr { $bottom + $y1 }]] }
    MX { return [list [expr { $left + $x0 }] [expr { $bottom + $height - $y1 }] [expr { $left + $x1 }] [expr { $bottom + $height - $y0 }]] }
    MY { return [list [expr { $left + $width - $x1 }] [expr { $bottom + $y0 }] [expr { $left + $width - $x0 }] [expr { $bottom + $y1 }]] }
    R180 { return [list [expr { $left + $width - $x1 }] [expr { $bottom + $height - $y1 }] [expr { $left + $width - $x0 }] [expr { $bottom + $height - $y0 }]] }
    default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
  }
}

# blockages by layer: macro obstructions and pins, block obstructions, supply straps
set blockages [dict create]
foreach name $layers {
  dict set blockages $name {}
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [owner_group $master] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [dict exists $blockages [$layer getName]]} {
      dict lappend blockages [$layer getName] [placed_box $inst $shape]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [dict exists $blockages [$layer getName]]} {
    dict lappend blockages [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[dict exists $blockages [$layer getName]]} {
        dict lappend blockages [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# free tracks at a cut
# A track is blocked where a blockage on its layer comes nearer than half the
# wire width plus the spacing, anywhere within 5 um of the cut, so that a cut
# through a narrow gap between macros counts no track that a net cannot
# follow. Free tracks are counted by the macro that they pass over, or as
# open where they pass over none.
proc free_tracks {name x} {
  global block tech blockages macros dbu
  set layer [$tech findLayer $name]
  set clearance [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
  set reach_x [expr { 5 * $dbu }]
  set intervals {}
  foreach box [dict get $blockages $name] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $x + $reach_x && $x - $reach_x <= $x1} {
      lappend intervals [list [expr { $y0 - $clearance }] [expr { $y1 + $clearance }]]
    }
  }
  set intervals [lsort -integer -index 0 $intervals]
  set over {}
  foreach macro $macros {
    lassign $macro group x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1} {
      lappend over [list $group $y0 $y1]
    }
  }
  set counts [dict create open 0]
  set index 0
  set reach -1
  foreach y [[$block findTrackGrid $layer] getGridY] {
    while {$index < [llength $intervals] && [lindex $intervals $index 0] < $y} {
      set reach [expr { max($reach, [lindex $intervals $index 1]) }]
      incr index
    }
    if {$y < $reach} {
      continue
    }
    set region open
    foreach macro $over {
      lassign $macro group y0 y1
      if {$y0 <= $y && $y <= $y1} {
        set region $group
      }
    }
    dict incr counts $region
  }
  return $counts
}

set micron_cuts [lmap cut $cuts { expr { round($cut * $dbu) } }]

proc region_at {x y} {
  foreach macro $::macros {
    lassign $macro group x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      return $group
    }
  }
  return open
}

# usage in global routing
# On a globally routed database each net's guide on a horizontal layer that
# spans a cut holds one track there. The cut is moved to the nearest routing
# cell edge, so that a guide which ends inside the cell is not counted.
set routed 0
set usage [dict create]
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
  set edges [$grid getGridX]
  set micron_cuts [lmap x $micron_cuts {
    lindex [lsort -integer -index 1 [lmap edge $edges { list $edge [expr { abs($edge - $x) }] }]] 0 0
  }]
  foreach net [$block getNets] {
    set held {}
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {$name ni $layers} {
        continue
      }
      set routed 1
      set box [$guide getBox]
      foreach x $micron_cuts {
        set key "$x $name [$box yMin]"
        if {[$box xMin] < $x && $x < [$box xMax] && $key ni $held} {
          lappend held $key
          dict incr usage "$x $name"
          dict incr usage "$x $name [region_at $x [expr { ([$box yMin] + [$box yMax]) / 2 }]]"
        }
      }
    }
  }
}
puts "adjustments: [join [lmap name $layers { format "%s %s" $name [dict get $adjustment $name] }] {, }]"
set summary {}
foreach cut $cuts x $micron_cuts {
  set demand [expr { [dict exists $totals $cut] ? [dict get $totals $cut] : 0 }]
  set clock_demand [expr { [dict exists $clock_totals $cut] ? [dict get $clock_totals $cut] : 0 }]
  puts [format "cut %6.0f um: %5d nets, %3d clock nets" $cut $demand $clock_demand]
  set capacity 0
  set by_layer {}
  foreach name $layers {
    set counts [free_tracks $name $x]
    set free [tcl::mathop::+ {*}[dict values $counts]]
    set usable [expr { int(floor($free * (1.0 - [dict get $adjustment $name]) + 1e-9)) }]
    incr capacity $usable
    lappend by_layer $usable
    puts [format "    %-9s %5d free tracks (%s), %5d after adjustment" $name $free \
      [join [lmap {region count} $counts { format "%s %d" $region $count }] {, }] $usable]
    if {$routed} {
      set held [expr { [dict exists $usage "$x $name"] ? [dict get $usage "$x $name"] : 0 }]
      lappend by_layer $held
      set regions {}
      foreach region [concat open [lsort -unique [lmap macro $macros { lindex $macro 0 }]]] {
        if {[dict exists $usage "$x $name $region"]} {
          lappend regions "$region [dict get $usage "$x $name $region"]"
        }
      }
      puts [format "    %-9s %5d tracks held by global routing at x = %.1f um (%s)" $name $held \
        [expr { $x / double($dbu) }] [join $regions {, }]]
    }
  }
  set rows {}
  dict for {key count} $groups {
    if {[lindex $key 0] == $cut} {
      lappend rows [list [lindex $key 1] $count]
    }
  }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 5] {
    puts [format "    %5d  %s" [lindex $row 1] [lindex $row 0]]
  }
  if {$capacity == 0} {
    error "cut $cut: no free horizontal track"
  }
  set ratio [expr { double($demand + $clock_demand) / $capacity }]
  lappend summary [list $cut $demand $clock_demand {*}$by_layer $capacity $ratio]
}

# summary
set columns [lmap name $layers { if {$routed} { list $name "$name-used" } else { list $name } }]
puts [format "%8s %6s %6s %s %9s %7s" cut nets clock [join [lmap name [concat {*}$columns] { format "%9s" $name }] " "] capacity ratio]
foreach row $summary {
  set cells [lrange $row 3 end-2]
  puts [format "%8.0f %6d %6d %s %9d %7.2f" [lindex $row 0] [lindex $row 1] [lindex $row 2] \
    [join [lmap value $cells { format "%9d" $value }] " "] [lindex $row end-1] [lindex $row end]]
}
