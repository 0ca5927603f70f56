# siena_acq macros and blocks: placed by the arrangement, keep-outs cut from the rows

source flow/tcl/open.tcl
source flow/tcl/geometry.tcl
source flow/tcl/floorplan_util.tcl
source flow/top/layout.tcl
open_stage 2_1_floorplan

# arrangement
# The main channel's height is what the core leaves between the two rows.
set core [[design_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [microns [$core dx]]
set empty [top_layout $core_x0 $core_y0 $core_width 0]
set channel [expr { [microns [$core dy]] - [dict get $empty south_height] - [dict get $empty north_height] }]
set layout [top_layout $core_x0 $core_y0 $core_width $channel]

foreach placement [dict get $layout placements] {
  lassign $placement name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[design_block] findInst $name] setPlacementStatus FIRM
}

# keep-outs
puts "rows cut: [cut_rows_under [dict get $layout keepouts] 5.0]"

# ADC keep-out and obstruction
# Rows are cut 20 um round the ADC, and a placement blockage marks the same
# box. Routing is obstructed over the ADC on every layer, except a strip along
# each pin edge where its pins are reached from outside.
set adc [lindex [instances_of rx_adc] 0]
lassign [instance_box $adc] x0 y0 x1 y1
set keepout [grow_box [list $x0 $y0 $x1 $y1] $::adc_keepout 0 $::adc_keepout $::adc_keepout]
set blockage [odb::dbBlockage_create [design_block] {*}[lmap value $keepout { dbu $value }]]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create [design_block] $layer [dbu $x0] [dbu [expr { $y0 + 8.0 }]] [dbu $x1] [dbu [expr { $y1 - 1.0 }]]
  }
}

# corner keep-outs
# The main channel meets the gap between slice 1 and the west accumulator
# stack under slice 1's south-east corner, and, mirrored, the gap between the
# east stack and slice 2 under slice 2's south-west corner. The channel's
# wires to the stacks turn north into the gap there, beside the slice's last
# pins and a TopMetal1 supply strap's via column, under a corner that blocks
# every layer above them. Cells placed in that corner added their pins and
# wires to the same tracks, and the detailed route stalled there. No cell is
# placed in the channel's top corner_depth um from corner_reach um under the
# slice to the stack, so that the router has those tracks for the wires.
set corner_reach 40.0
set corner_depth 150.0
set accum_boxes [lmap inst [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] { instance_box $inst }]
set stack_x0 [tcl::mathfunc::min {*}[lmap box $accum_boxes { lindex $box 0 }]]
set stack_x1 [tcl::mathfunc::max {*}[lmap box $accum_boxes { lindex $box 2 }]]
set slice_boxes [lsort -real -index 0 [lmap inst [instances_of siena_slice] { instance_box $inst }]]
set corner_y0 [expr { [dict get $layout north_y] - $corner_depth }]
set corner_y1 [dict get $layout north_y]
set corners [list \
  [list [expr { [lindex $slice_boxes 1 2] - $corner_reach }] $corner_y0 $stack_x0 $corner_y1] \
  [list $stack_x1 $corner_y0 [expr { [lindex $slice_boxes 2 0] + $corner_reach }] $corner_y1]]
foreach corner $corners {
  odb::dbBlockage_create [design_block] {*}[lmap value $corner { dbu $value }]
  puts "corner keep-out: $corner"
}

# broadcast wing registers
# Each copy of the broadcast word is held along the top of the main channel,
# every flop halfway between the two slice pins that it drives, and fixed
# there for global placement. Left free, the placer spread both copies across
# the centre, so that every bit crossed it twice. Fence regions made the
# placer diverge (GPL-0305).
set channel_top [dict get $layout north_y]
set band_rows {}
foreach row [[design_block] getRows] {
  set y [microns [lindex [$row getOrigin] 1]]
  if {$y >= $channel_top - 8 * $::row_height - 1e-3 && $y < $channel_top - 1e-3} {
    lappend band_rows $row
  }
}
set held 0
set row_end [dict create]
foreach row $band_rows {
  dict set row_end $row [[$row getBBox] xMin]
}
foreach side {west east} {
  set flops {}
  foreach inst [[design_block] getInsts] {
    if {![string match "u_replay/${side}_word*" [$inst getName]]} {
      continue
    }
    set pins {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "siena_slice"} {
        lappend pins [lindex [$load getAvgXY] 1]
      }
    }
    if {[llength $pins] > 0} {
      lappend flops [list $inst [expr { [tcl::mathop::+ {*}$pins] / [llength $pins] }]]
    }
  }

  # Flops go to the band's rows in turn, each as near its target as the row allows.
  set index 0
  foreach entry [lsort -integer -index 1 $flops] {
    lassign $entry inst target
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set try 0} {$try < [llength $band_rows] && !$placed} {incr try} {
      set row [lindex $band_rows [expr { ($index + $try) % [llength $band_rows] }]]
      set box [$row getBBox]
      set x [expr { max($target - $width / 2, [dict get $row_end $row]) }]
      set x [expr { [$box xMin] + [dbu [snap_up [microns [expr { $x - [$box xMin] }]] $::site_width]] }]
      if {$x + $width <= [$box xMax]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        dict set row_end $row [expr { $x + $width }]
        set placed 1
        incr held
      }
    }
    incr index
  }
}
puts "wing registers: $held flops held in [llength $band_rows] rows under the slices"

save_stage 2_2_floorplan_macro
