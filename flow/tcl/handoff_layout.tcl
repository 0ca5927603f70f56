# Hand-off views of one level's routed layout: parasitics, netlist and abstract LEF

source flow/tcl/open.tcl
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)/$name
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics
# The kit's extraction rules hold a single corner. As sign-off does, each
# timing corner gets a copy with its capacitance scaled through C_UNIT: 1.12
# at slow, 1.0 at typical and 0.88 at fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$name.spef
set file [open $out/$name.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "no C_UNIT line in $out/$name.spef"
  }
  set file [open $out/${name}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}

# netlist, without supply pins or fillers
write_verilog -remove_cells $::env(FILL_CELLS) $out/$name.v

# abstract LEF
write_abstract_lef -bloat_occupied_layers $out/$name.lef
set lef [open $out/$name.lef]
set text [read $lef]
close $lef
set split [string first "\n  OBS\n" $text]
set closing [string first "\n  END\n" $text $split]
if {$split < 0 || $closing < 0} {
  error "no obstruction section in $out/$name.lef"
}
set section [string range $text $split $closing]
set covers {}
foreach {whole layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $section] {
  dict set covers $layer [lmap value [list $x0 $y0 $x1 $y1] { dbu $value }]
}
if {[regexp -all {RECT} $section] != [dict size $covers]} {
  error "the obstruction in $out/$name.lef is not one rectangle a layer"
}

# pin notches
# The bloated obstruction of a layer also covers the pins on it, so that no
# wire could reach them. Each pin on the outline gets a notch cut from the
# obstruction of its layer, 0.5 um clear of the pin to both sides and out to
# the outline, and ending at the pin's inner edge.
set die [[design_block] getDieArea]
set clearance [dbu 0.5]
set notches {}
set edges {}
set extents {}
set pins {}
foreach bterm [[design_block] getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      dict lappend pins $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set x0 [expr { [$box xMin] - $clearance }]
      set y0 [expr { [$box yMin] - $clearance }]
      set x1 [expr { [$box xMax] + $clearance }]
      set y1 [expr { [$box yMax] + $clearance }]
      if {[$box yMin] <= [$die yMin]} {
        set edge south
        set y1 [$box yMax]
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set y0 [$box yMin]
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set x1 [$box xMax]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set x0 [$box xMin]
      } else {
        continue
      }
      set notch [list [expr { max($x0, [$die xMin]) }] [expr { max($y0, [$die yMin]) }] \
        [expr { min($x1, [$die xMax]) }] [expr { min($y1, [$die yMax]) }]]
      dict lappend notches $layer $notch
      dict lappend edges $layer $edge $notch
    }
  }
}

# the extent of each edge's notches on a layer, to pass over the rest of the block quickly
set reaches {}
dict for {layer found} $edges {
  foreach {edge notch} $found {
    dict lappend extents [list $layer $edge] $notch
  }
}
dict for {key boxes} $extents {
  dict lappend reaches [lindex $key 0] [list \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
}

# The obstruction left round the notches is cut into bands at every notch
# edge. Within a band, runs of cells outside every notch become rectangles,
# and a band that repeats the runs of the one below extends its rectangles.
proc cut_notches {cover holes} {
  lassign $cover x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    foreach x [list $hx0 $hx1] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
    }
    foreach y [list $hy0 $hy1] {
      if {$y > $y0 && $y < $y1} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set bands {}
  set open {}
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set bottom [lindex $ys $row]
    set top [lindex $ys $row+1]
    set runs {}
    set start ""
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
      set left [lindex $xs $column]
      set right [lindex $xs $column+1]
      set free 1
      foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$left >= $hx0 && $right <= $hx1 && $bottom >= $hy0 && $top <= $hy1} {
          set free 0
          break
        }
      }
      if {$free && $start eq ""} {
        set start $left
      } elseif {!$free && $start ne ""} {
        lappend runs [list $start $left]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend runs [list $start $x1]
    }
    if {$open ne "" && $runs eq [lindex $open 0]} {
      lset open 2 $top
      continue
    }
    if {$open ne ""} {
      lappend bands $open
    }
    set open [list $runs $bottom $top]
  }
  lappend bands $open
  set boxes {}
  foreach band $bands {
    lassign $band runs bottom top
    foreach run $runs {
      lappend boxes [list [lindex $run 0] $bottom [lindex $run 1] $top]
    }
  }
  return $boxes
}

# The pieces of a box outside a hole
proc subtract {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$hx0 > $x0} {
    lappend pieces [list $x0 $y0 $hx0 $y1]
  }
  if {$hx1 < $x1} {
    lappend pieces [list $hx1 $y0 $x1 $y1]
  }
  set left [expr { max($x0, $hx0) }]
  set right [expr { min($x1, $hx1) }]
  if {$hy0 > $y0} {
    lappend pieces [list $left $y0 $right $hy0]
  }
  if {$hy1 < $y1} {
    lappend pieces [list $left $hy1 $right $y1]
  }
  return $pieces
}

# The block's own wires can run inside a notch, beside the pin or onto it
# (the router's access jogs). Every shape drawn inside a notch, less the pin
# itself, goes back into the obstruction as drawn, from an exact abstract.
set exact $out/$name.exact.lef
write_abstract_lef -bloat_factor 0 $exact
set lef [open $exact]
set layer ""
set inside 0
set drawn {}
while {[gets $lef line] >= 0} {
  if {[string match "  OBS*" $line]} {
    set inside 1
  } elseif {!$inside} {
    continue
  } elseif {[regexp {^\s*LAYER (\S+) ;} $line whole layer]} {
    continue
  } elseif {[dict exists $notches $layer] && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line whole x0 y0 x1 y1]} {
    set box [lmap value [list $x0 $y0 $x1 $y1] { dbu $value }]
    lassign $box bx0 by0 bx1 by1
    set near 0
    foreach reach [dict get $reaches $layer] {
      lassign $reach rx0 ry0 rx1 ry1
      if {$bx0 < $rx1 && $bx1 > $rx0 && $by0 < $ry1 && $by1 > $ry0} {
        set near 1
      }
    }
    if {!$near} {
      continue
    }
    foreach notch [dict get $notches $layer] {
      lassign $notch nx0 ny0 nx1 ny1
      set px0 [expr { max($bx0, $nx0) }]
      set py0 [expr { max($by0, $ny0) }]
      set px1 [expr { min($bx1, $nx1) }]
      set py1 [expr { min($by1, $ny1) }]
      if {$px0 >= $px1 || $py0 >= $py1} {
        continue
      }
      set pieces [list [list $px0 $py0 $px1 $py1]]
      foreach pin [dict get $pins $layer] {
        set pieces [concat {*}[lmap piece $pieces { subtract $piece $pin }]]
      }
      dict lappend drawn $layer {*}$pieces
    }
  }
}
close $lef
file delete $exact

set obstruction "\n  OBS"
dict for {layer cover} $covers {
  set boxes [list $cover]
  if {[dict exists $notches $layer]} {
    set boxes [cut_notches $cover [dict get $notches $layer]]
  }
  if {[dict exists $drawn $layer]} {
    lappend boxes {*}[lsort -unique [dict get $drawn $layer]]
  }
  append obstruction "\n    LAYER $layer ;"
  foreach box $boxes {
    append obstruction [format "\n     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { microns $value }]]
  }
}
set lef [open $out/$name.lef w]
puts -nonewline $lef "[string range $text 0 $split-1]$obstruction[string range $text $closing end]"
close $lef
