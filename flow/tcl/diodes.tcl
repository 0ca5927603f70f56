# Antenna diodes beside the gates that the flow's antenna check cannot see
#
# check_antennas and repair_antennas judge a net by the abstracts: an SRAM's
# pin declares its gate area but not all of the SRAM's own wire, and the
# slice's abstract declares neither. Measured on the streamed layout, with the
# metal and gates inside the macros, such nets can break the kit's ratio
# although the flow's check passes. A diode joined at Metal1 beside a gate
# protects it from the first metal on, whatever the route above it, so the
# nets that end inside a macro get one unconditionally:
#   - each input pin of an SRAM, unless a tie cell drives it (the tie cell
#     stands beside its pins and its output diffusion joins at Metal1);
#   - each input pin of any other macro (the slices and the ADC at the top),
#     and each gate that such a macro's output drives;
#   - each gate that an input port drives: inside the slice these are the
#     gates that the top's wire reaches through the slice's pins.
# guard_diodes adds a diode only where a guarded pin has none on its net
# within reach, so a later stage that splits a net (repair, hold buffers) can
# call it again. check_guard_diodes fails on any guarded pin without one.

set ::diode_master_name sg13g2_antennanp

# reach of a diode, in microns between its box and the guarded pin's: a cell
# input (a later legalization, such as the router's antenna round, can move
# the cell a few sites), or a macro pin beyond the macro's keep-out (20 um
# round the slice's SRAM, up to 40 um round the top's accumulator banks)
proc diode_reach {kind} {
  if {$kind eq "cell"} {
    return [expr { [info exists ::env(DIODE_REACH_CELL)] ? $::env(DIODE_REACH_CELL) : 15.0 }]
  }
  return [expr { [info exists ::env(DIODE_REACH_MACRO)] ? $::env(DIODE_REACH_MACRO) : 45.0 }]
}

proc is_sram_master {master} {
  return [string match RM_IHPSG13_* [$master getName]]
}

proc is_tie_master {master} {
  return [expr { [$master getName] in {sg13g2_tiehi sg13g2_tielo} }]
}

proc is_diode_master {master} {
  return [expr { [$master getName] eq $::diode_master_name }]
}

proc guarded_sig_type {net} {
  return [expr { $net ne "NULL" && [$net getSigType] ni {POWER GROUND ANALOG} }]
}

# input pins of standard cells on a net, diodes and the given instance left out
proc cell_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$inst eq $skip || [$master isBlock] || [is_diode_master $master]} {
      continue
    }
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_has_tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tie_master [[$iterm getInst] getMaster]]} {
      return 1
    }
  }
  return 0
}

# guarded pins as {iterm kind}: kind is cell or macro
proc guarded_pins {} {
  set pins {}
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set sram [is_sram_master $master]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![guarded_sig_type $net] || [[$iterm getMTerm] getSigType] in {POWER GROUND ANALOG}} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        if {$sram && [net_has_tie_driver $net]} {
          continue
        }
        lappend pins [list $iterm macro]
      } elseif {!$sram && $io eq "OUTPUT"} {
        foreach load [cell_loads $net $inst] {
          lappend pins [list $load cell]
        }
      }
    }
  }
  foreach bterm [[design_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || ![guarded_sig_type $net]} {
      continue
    }
    foreach load [cell_loads $net NULL] {
      lappend pins [list $load cell]
    }
  }
  return $pins
}

# rectilinear gap between two boxes, in microns
proc box_gap {a b} {
  set dx [expr { max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) }]
  set dy [expr { max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) }]
  return [microns [expr { $dx + $dy }]]
}

# gap from a pin to the nearest diode on its net, or -1 where the net has none
proc nearest_diode {iterm} {
  set pin_box [$iterm getBBox]
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![is_diode_master [$inst getMaster]]} {
      continue
    }
    set gap [box_gap $pin_box [$inst getBBox]]
    if {$best < 0 || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# where a new diode should go: beside a cell's input, or just outside the
# macro's edge nearest the pin
proc diode_target {iterm kind master} {
  set pin [$iterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  if {$kind eq "cell"} {
    set box [[$iterm getInst] getBBox]
    return [list [expr { [$box xMin] - [$master getWidth] }] [$box yMin]]
  }
  set box [[$iterm getInst] getBBox]
  set gaps [list [expr { $x - [$box xMin] }] west [expr { [$box xMax] - $x }] east \
    [expr { $y - [$box yMin] }] south [expr { [$box yMax] - $y }] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $side {
    west  { set x [expr { [$box xMin] - [$master getWidth] }] }
    east  { set x [expr { [$box xMax] }] }
    south { set y [expr { [$box yMin] - [$master getHeight] }] }
    north { set y [expr { [$box yMax] }] }
  }
  return [list $x $y]
}

# Free sites for the diodes
# The rows (cut round the macros and keep-outs) give the legal sites. In
# "firm" mode a diode may cover a movable cell, which the caller's
# legalization then moves aside, so that the diode stays beside its pin; in
# "free" mode (the ECO, where the routed cells are locked) it takes a free
# site only.
proc diode_sites_init {mode} {
  set ::diode_rows [dict create]
  set ::diode_taken [dict create]
  set ::diode_row_height 0
  foreach row [[design_block] getRows] {
    set box [$row getBBox]
    dict lappend ::diode_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    set ::diode_row_height [[$row getSite] getHeight]
  }
  if {$::diode_row_height == 0} {
    error "diodes: the design has no rows"
  }
  set ::diode_y0 [lindex [lsort -integer [dict keys $::diode_rows]] 0]
  # In firm mode the guarded cells hold their places too, so that the
  # legalization moves their neighbours rather than them.
  if {![info exists ::diode_anchors]} {
    set ::diode_anchors {}
  }
  if {$mode eq "firm"} {
    foreach pin [guarded_pins] {
      lassign $pin iterm kind
      set inst [$iterm getInst]
      if {$kind eq "cell" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend ::diode_anchors $inst
      }
    }
  }
  # Rows may run under a macro or a placement blockage, which the
  # legalization knows and this search must be told.
  foreach box [diode_blocked_boxes] {
    diode_take $box
  }
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {$mode eq "free" || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}
        || [is_diode_master $master]} {
      diode_take [$inst getBBox]
    }
  }
}

# boxes of the placed macros and of the placement blockages
proc diode_blocked_boxes {} {
  set boxes {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [[design_block] getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  return $boxes
}

proc diode_take {box} {
  # every row whose span meets the box
  set first [expr { $::diode_y0 + int(floor(double([$box yMin] - $::diode_y0) / $::diode_row_height)) * $::diode_row_height }]
  for {set y $first} {$y < [$box yMax]} {incr y $::diode_row_height} {
    if {$y + $::diode_row_height <= [$box yMin]} {
      continue
    }
    dict lappend ::diode_taken $y [list [$box xMin] [$box xMax]]
  }
}

proc boxes_overlap {a b} {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

# orientation of the row under (x, y), or {} off the rows
proc diode_row_orient {x y} {
  if {![dict exists $::diode_rows $y]} {
    return {}
  }
  foreach segment [dict get $::diode_rows $y] {
    lassign $segment x0 x1 sw orient
    if {$x >= $x0 && $x < $x1} {
      return $orient
    }
  }
  return {}
}

# orientations that a cell may take in a row of the given orientation
proc diode_orients {row_orient} {
  return [expr { $row_orient eq "R0" ? {R0 MY} : {MX R180} }]
}

# Turns every antenna diode whose orientation is not its row's, and moves
# every one that lies on a macro, a placement blockage or off the rows to
# the nearest free site; returns the nets whose wires must be routed again.
# The caller has taken the filler out.
proc move_stray_diodes {} {
  diode_sites_init free
  set blocked [diode_blocked_boxes]
  set nets {}
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_ANTENNACELL" && ![is_diode_master $master]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set stray 0
    foreach other $blocked {
      if {[boxes_overlap $box $other]} {
        set stray 1
        break
      }
    }
    set row_orient [diode_row_orient $x $y]
    if {!$stray && $row_orient ne "" && [$inst getOrient] ni [diode_orients $row_orient]} {
      # in place, turned as its row
      puts "diodes: [$inst getName] at ([microns $x], [microns $y]) turned from [$inst getOrient] to $row_orient"
      $inst setOrient $row_orient
      $inst setLocation $x $y
    } elseif {$stray || $row_orient eq ""} {
      set site [diode_site $x $y [$master getWidth]]
      if {$site eq ""} {
        error "diodes: no free site for [$inst getName]"
      }
      puts [format "diodes: %s moved from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
        [microns $x] [microns $y] [microns [lindex $site 0]] [microns [lindex $site 1]]]
      $inst setOrient [lindex $site 2]
      $inst setLocation [lindex $site 0] [lindex $site 1]
    } else {
      continue
    }
    $inst setPlacementStatus PLACED
    diode_take [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc diode_free {y x0 x1} {
  if {![dict exists $::diode_taken $y]} {
    return 1
  }
  foreach span [dict get $::diode_taken $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# nearest free site to (tx, ty) for a cell of the given width, as x, y and
# the row's orientation, or {} within 200 rows
proc diode_site {tx ty width} {
  set rh $::diode_row_height
  set k0 [expr { round(double($ty - $::diode_y0) / $rh) }]
  set best {}
  set best_distance Inf
  for {set dk 0} {$dk < 200} {incr dk} {
    if {($dk - 1) * $rh > $best_distance} {
      break
    }
    foreach k [lsort -unique -integer [list [expr { $k0 - $dk }] [expr { $k0 + $dk }]]] {
      set y [expr { $::diode_y0 + $k * $rh }]
      if {![dict exists $::diode_rows $y]} {
        continue
      }
      set dy [expr { abs($y - $ty) }]
      foreach segment [dict get $::diode_rows $y] {
        lassign $segment x0 x1 sw orient
        set last [expr { $x1 - $width }]
        if {$last < $x0} {
          continue
        }
        set start [expr { $x0 + round(double($tx - $x0) / $sw) * $sw }]
        set start [expr { min(max($start, $x0), $x0 + (($last - $x0) / $sw) * $sw) }]
        for {set step 0} {1} {incr step} {
          set moved 0
          foreach x [lsort -unique -integer [list [expr { $start - $step * $sw }] [expr { $start + $step * $sw }]]] {
            if {$x < $x0 || $x > $last} {
              continue
            }
            set distance [expr { abs($x - $tx) + $dy }]
            if {$distance >= $best_distance} {
              continue
            }
            set moved 1
            # one site of padding either side, as the legalization keeps it
            if {[diode_free $y [expr { $x - $sw }] [expr { $x + $width + $sw }]]} {
              set best [list $x $y $orient]
              set best_distance $distance
            }
          }
          if {!$moved} {
            break
          }
        }
      }
    }
  }
  return $best
}

# Adds a diode beside each guarded pin that has none within reach and returns
# the number added. In "firm" mode the new diodes are FIRM, so that the
# caller's legalization moves the cells under them; release_guard_diodes
# frees them afterwards.
proc guard_diodes {prefix {mode firm}} {
  set master [[ord::get_db] findMaster $::diode_master_name]
  if {$master eq "NULL"} {
    error "diodes: no master $::diode_master_name"
  }
  set block [design_block]
  diode_sites_init $mode
  set added 0
  set index 0
  foreach pin [guarded_pins] {
    lassign $pin iterm kind
    set gap [nearest_diode $iterm]
    if {$gap >= 0 && $gap <= [diode_reach $kind]} {
      continue
    }
    lassign [diode_target $iterm $kind $master] x y
    set site [diode_site $x $y [$master getWidth]]
    if {$site ne "" && $kind eq "cell"} {
      # the other side of the cell, where that is nearer
      set box [[$iterm getInst] getBBox]
      set right [diode_site [$box xMax] [$box yMin] [$master getWidth]]
      if {$right ne "" && abs([lindex $right 0] - [$box xMax]) + abs([lindex $right 1] - [$box yMin])
          < abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)} {
        set site $right
      }
    }
    if {$site eq ""} {
      error "diodes: no free site near [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $site x y orient
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    # A FIRM cell keeps its orientation through legalization, so it takes
    # the row's here: left at R0 in an MX row, four diodes of the first top
    # build shorted their rails to the next row's (top-tall-diodes-signoff-1).
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus [expr { $mode eq "firm" ? "FIRM" : "PLACED" }]
    [$inst findITerm A] connect [$iterm getNet]
    diode_take [$inst getBBox]
    incr added
  }
  return $added
}

proc release_guard_diodes {} {
  foreach inst [[design_block] getInsts] {
    if {[is_diode_master [$inst getMaster]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $::diode_anchors {
    $inst setPlacementStatus PLACED
  }
  set ::diode_anchors {}
}

# Reports every guarded pin's nearest diode and fails on a pin that has none
# within reach. Writes one line per pin to the report file.
proc check_guard_diodes {report} {
  set file [open $report w]
  set counts [dict create cell 0 macro 0]
  set worst [dict create cell 0.0 macro 0.0]
  set failed 0
  foreach pin [guarded_pins] {
    lassign $pin iterm kind
    set gap [nearest_diode $iterm]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict incr counts $kind
    if {$gap < 0} {
      puts $file "MISS $kind $name: no diode on net [[$iterm getNet] getName]"
      incr failed
      continue
    }
    if {$gap > [dict get $worst $kind]} {
      dict set worst $kind $gap
    }
    if {$gap > [diode_reach $kind]} {
      puts $file [format "MISS %s %s: nearest diode %.2f um away, reach %.1f um" $kind $name $gap [diode_reach $kind]]
      incr failed
    } else {
      puts $file [format "ok %s %s: %.2f um" $kind $name $gap]
    }
  }
  set summary [format "diodes: %d macro pins (farthest diode %.2f um, reach %.1f), %d cell inputs (farthest %.2f um, reach %.1f), %d without a diode in reach" \
    [dict get $counts macro] [dict get $worst macro] [diode_reach macro] \
    [dict get $counts cell] [dict get $worst cell] [diode_reach cell] $failed]
  puts $file $summary
  close $file
  puts $summary
  if {[dict get $counts macro] + [dict get $counts cell] == 0} {
    error "diodes: no guarded pins found"
  }
  if {$failed > 0} {
    error "diodes: $failed guarded pins without a diode in reach (see $report)"
  }
}
