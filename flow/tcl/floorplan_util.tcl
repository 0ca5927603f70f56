# Floorplan helpers: cell area, keep-outs as cut rows, pin groups

proc std_cell_area {} {
  set area 0.0
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
    }
  }
  return $area
}

# Remove the rows under each keep-out box ({x0 y0 x1 y1} in microns), so that no
# cell can sit there. Row pieces narrower than min_width are dropped too.
proc cut_rows_under {boxes min_width} {
  set block [design_block]
  set keepouts {}
  foreach box $boxes {
    lappend keepouts [lmap value $box { dbu $value }]
  }
  set minimum [dbu $min_width]
  set cut 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set bounds [$row getBBox]
    set y0 [$bounds yMin]
    set y1 [$bounds yMax]
    set pieces [list [list [$bounds xMin] [$bounds xMax]]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$ky1 <= $y0 || $ky0 >= $y1} {
        continue
      }
      set remaining {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$kx1 <= $px0 || $kx0 >= $px1} {
          lappend remaining $piece
          continue
        }
        if {$kx0 > $px0} {
          lappend remaining [list $px0 $kx0]
        }
        if {$kx1 < $px1} {
          lappend remaining [list $kx1 $px1]
        }
      }
      set pieces $remaining
    }
    if {[llength $pieces] == 1 && $pieces eq [list [list [$bounds xMin] [$bounds xMax]]]} {
      continue
    }
    set name [$row getName]
    set origin_x [$bounds xMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    incr cut
    set part 0
    foreach piece $pieces {
      lassign $piece px0 px1
      set start [expr { $origin_x + int(ceil(double($px0 - $origin_x) / $site_width)) * $site_width }]
      set sites [expr { ($px1 - $start) / $site_width }]
      if {$sites * $site_width < $minimum} {
        continue
      }
      odb::dbRow_create $block ${name}_$part $site $start $y0 $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
  return $cut
}

# Row area that would remain once the keep-outs are cut from rows filling the core.
proc free_row_area {core_box keepouts row_height} {
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set area 0.0
  for {set y $core_y0} {$y + $row_height <= $core_y1 + 1e-6} {set y [expr { $y + $row_height }]} {
    set pieces [list [list $core_x0 $core_x1]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$ky1 <= $y + 1e-6 || $ky0 >= $y + $row_height - 1e-6} {
        continue
      }
      set remaining {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$kx1 <= $px0 || $kx0 >= $px1} {
          lappend remaining $piece
          continue
        }
        if {$kx0 > $px0} {
          lappend remaining [list $px0 $kx0]
        }
        if {$kx1 < $px1} {
          lappend remaining [list $kx1 $px1]
        }
      }
      set pieces $remaining
    }
    foreach piece $pieces {
      set area [expr { $area + ([lindex $piece 1] - [lindex $piece 0]) * $row_height }]
    }
  }
  return $area
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc instance_box {inst} {
  set bounds [$inst getBBox]
  return [list [microns [$bounds xMin]] [microns [$bounds yMin]] [microns [$bounds xMax]] [microns [$bounds yMax]]]
}

proc grow_box {box west south east north} {
  lassign $box x0 y0 x1 y1
  return [list [expr { $x0 - $west }] [expr { $y0 - $south }] [expr { $x1 + $east }] [expr { $y1 + $north }]]
}

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Spread pins evenly along one edge between two offsets (microns from the west
# or south corner), alternating between the given layers.
proc place_pin_group {names side from to layers} {
  set block [design_block]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr { ($to - $from) / double($count) }]
  set index 0
  foreach name $names {
    set offset [expr { $from + ($index + 0.5) * $step }]
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $side {
      north { set location [list $offset [microns [$die yMax]]] }
      south { set location [list $offset [microns [$die yMin]]] }
      east { set location [list [microns [$die xMax]] $offset] }
      west { set location [list [microns [$die xMin]] $offset] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr index
  }
}

# Tie cells on SRAM inputs: the resizer gives every tied pin its own tie cell,
# thousands at the top. Neighbouring pins of one SRAM that are tied to the same
# value share one cell instead, up to the fanout limit, in the order of their
# pins along the SRAM's edge.
proc share_macro_ties {fanout} {
  set groups {}
  foreach inst [[design_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    set net [[$inst findITerm [expr { $master eq "sg13g2_tiehi" ? "L_HI" : "L_LO" }]] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    set load [lindex $loads 0]
    set pin [lindex [[lindex [[$load getMTerm] getMPins] 0] getGeometry] 0]
    dict lappend groups "[[$load getInst] getName] $master" [list [$pin xMin] $inst $net $load]
  }
  set removed 0
  dict for {key members} $groups {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set shared [lindex $members $first 2]
      foreach member [lrange $members [expr { $first + 1 }] [expr { $first + $fanout - 1 }]] {
        lassign $member x tie net load
        $load disconnect
        $load connect $shared
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  return $removed
}
