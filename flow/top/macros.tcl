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

save_stage 2_2_floorplan_macro
