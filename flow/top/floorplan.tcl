# siena_acq floorplan: scan flops, outline and pins

source flow/tcl/open.tcl
source flow/tcl/geometry.tcl
source flow/tcl/floorplan_util.tcl
source flow/tcl/scan.tcl
source flow/top/layout.tcl
suppress_message PPL 70
open_stage 1_2_yosys.v

# ties and synthesis buffers
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
puts "ties: [share_macro_ties 8] SRAM tie cells merged"
remove_buffers

# scan flops
set replaced [replace_scan_flops]
puts "scan: $replaced flops replaced"

# outline
# The width is the longer of the two rows. The heights of the history row and
# of the north row are fixed by the SRAMs, so the main channel between them
# takes whatever height brings the top's own cells to 50% of the free rows.
set margin_x [expr { 16 * $site_width }]
set margin_y [expr { 2 * $row_height }]
set trial [top_layout $margin_x $margin_y 0 0]
# Two sites to spare, since the banks are snapped to the site grid outwards from the ADC.
set core_width [snap_up [expr { max([dict get $trial south_width], [dict get $trial north_width]) + 2 * $site_width }] $site_width]
set fixed_height [expr { [dict get $trial south_height] + [dict get $trial north_height] }]
set empty [top_layout $margin_x $margin_y $core_width 0]
set core_box [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $fixed_height }]]
set free_without_channel [free_row_area $core_box [dict get $empty keepouts] $row_height]

set cell_area [std_cell_area]
# Kept in the database, so that the floorplan check can judge the sizing after
# placement has added buffers.
odb::dbDoubleProperty_create [design_block] floorplan_cell_area $cell_area
set utilization [expr { $::env(CORE_UTILIZATION_TARGET) / 100.0 }]
set minimum_channel [expr { 8 * $row_height }]
set channel [snap_up [expr { max($minimum_channel, ($cell_area / $utilization - $free_without_channel) / $core_width) }] $row_height]
set layout [top_layout $margin_x $margin_y $core_width $channel]
set core_height [expr { [dict get $layout north_y] - $margin_y + [dict get $layout north_height] }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
puts [format "outline: cells %.0f um2, free rows without channel %.0f um2, main channel %.2f um" \
  $cell_area $free_without_channel $channel]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr { $die_width / $die_height }]]
puts [format "outline: south row %.2f um, north row %.2f um" [dict get $layout south_width] [dict get $layout north_width]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

# tracks and routing layers
# Metal1 to Metal5 get the cells' own grid (0.48 um across, 0.42 um up), on
# which routing runs much faster than on the platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# north pins
# Clock, register, result, trigger and scan pins sit over the centre column's
# vertical channel and its two inner halos, the clock in the middle.
set centre [dict get $layout centre]
set reach [expr { $::accum_centre_channel / 2 + $::accum_halo }]
set vertical_layers {Metal2 Metal4}
set west_group [port_bits {scan_in* scan_en scan_mode reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
set middle_group [port_bits {trig_sof clk rst_n}]
set east_group [port_bits {res_valid res_ready res_data* scan_out*}]
set total [expr { [llength $west_group] + [llength $middle_group] + [llength $east_group] }]
set pitch [expr { 2 * $reach / $total }]
set west_end [expr { $centre - $reach + [llength $west_group] * $pitch }]
set middle_end [expr { $west_end + [llength $middle_group] * $pitch }]
place_pin_group $west_group north [expr { $centre - $reach }] $west_end $vertical_layers
place_pin_group $middle_group north $west_end $middle_end $vertical_layers
place_pin_group $east_group north $middle_end [expr { $centre + $reach }] $vertical_layers

# south pins
# Each analog input lands right under the ADC pin that it feeds, on the same layer.
set adc [lindex [instances_of rx_adc] 0]
set adc_x [dict get $layout adc_x]
foreach name [port_bits adc_*] {
  set net [[[design_block] findBTerm $name] getNet]
  set target {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $adc} {
      set target [$iterm getMTerm]
    }
  }
  if {$target eq ""} {
    error "$name does not reach the ADC"
  }
  set shape [lindex [[lindex [$target getMPins] 0] getGeometry] 0]
  set x [expr { $adc_x + [microns [expr { ([$shape xMin] + [$shape xMax]) / 2 }]] }]
  set layer [[$shape getTechLayer] getName]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {4 4} -force_to_die_boundary -placed_status
}

set unplaced 0
foreach bterm [[design_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "pin [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins left unplaced"
}

save_stage 2_1_floorplan
