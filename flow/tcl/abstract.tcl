# Abstract of the placed or routed block: LEF, and the Liberty of one corner

source flow/tcl/open.tcl
set corner $::env(VIEW_CORNER)

# The views are written without input drivers, because write_timing_model
# would count the clock pin's driving cell into every arc.
proc set_driving_cell {args} {}

# The placed stage serves CI, the routed one (ABSTRACT_STAGE=6_final) the top.
set stage 3_place
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
# Each corner's view is timed on that corner's wires, as sign-off times them:
# the extracted capacitance scaled by 1.12 at the slow corner and by 0.88 at
# the fast one, through the SPEF's C_UNIT, and the placed estimate with the
# fitted wire values scaled the same way.
set scales {slow 1.12 fast 0.88 typ 1.0}
if {$stage eq "3_place"} {
  open_stage $stage $corner
  source flow/tcl/wire_rc.tcl
  set_fitted_wire_rc [list $corner]
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  open_stage $stage $corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${stage}_$corner.spef
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scales $corner] PF" text]} {
    error "abstract: no C_UNIT line in $spef"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
  read_spef $spef
}
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(RESULTS_DIR)/${name}_$corner.lib
if {$corner ne "slow"} {
  exit
}

# abstract LEF
# The bloated obstruction of each layer also covers the block's own pins, so
# the top could reach none of them. On each pin layer the obstruction is
# rebuilt with a notch, 0.5 um clear round each pin, along the pin edge.
set lef_file $::env(RESULTS_DIR)/$name.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set clearance [dbu 0.5]
set notches {}
foreach bterm [[design_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend notches [[$box getTechLayer] getName] \
        [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }] [expr { [$box yMax] + $clearance }]]
    }
  }
}
set lef [open $lef_file]
set text [read $lef]
close $lef
set split [string first "\n  OBS" $text]
set pins [string range $text 0 $split]
set text [string range $text [expr { $split + 1 }] end]
dict for {layer boxes} $notches {
  if {![regexp "LAYER $layer ;\\s+RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;" $text whole x0 y0 x1 y1]} {
    continue
  }
  set depth [microns [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]]
  set rects [list [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $depth $x1 $y1]]
  set x $x0
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box from to
    set from [microns $from]
    if {$from > $x} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $y0 $from $depth]
    }
    set x [expr { max($x, [microns $to]) }]
  }
  if {$x < $x1} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $y0 $x1 $depth]
  }
  set text [string map [list $whole "LAYER $layer ;\n[join $rects \n]"] $text]
}
set lef [open $lef_file w]
puts -nonewline $lef $pins$text
close $lef
