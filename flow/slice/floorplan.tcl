# siena_slice floorplan: scan flops, outline and pins

source flow/tcl/open.tcl
source flow/tcl/geometry.tcl
source flow/tcl/floorplan_util.tcl
source flow/tcl/scan.tcl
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
# Swapped before the outline is sized, so that their area counts.
set replaced [replace_scan_flops]
puts "scan: $replaced flops replaced"

# outline
# The slice is as tall as an accumulator stack, so the north row of the top is
# one band, and as wide as 52% utilization needs. The SRAM sits against the
# north core edge, so its halo counts on three sides only.
set sram [lindex [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set sram_width [microns [[$sram getMaster] getWidth]]
set sram_height [microns [[$sram getMaster] getHeight]]
set halo $::env(SRAM_HALO)
set sram_blocked [expr { ($sram_width + 2 * $halo) * ($sram_height + $halo) }]
set cell_area [std_cell_area]
# Kept in the database, so that the floorplan check can judge the sizing after
# placement has added buffers.
odb::dbDoubleProperty_create [design_block] floorplan_cell_area $cell_area
set utilization [expr { $::env(CORE_UTILIZATION_TARGET) / 100.0 }]
set margin_x [expr { 16 * $site_width }]
set margin_y [expr { 2 * $row_height }]
set die_height [accum_stack_height]
set core_height [expr { $die_height - 2 * $margin_y }]
set core_width [snap_up [expr { ($cell_area / $utilization + $sram_blocked) / $core_height }] $site_width]
set die_width [expr { $core_width + 2 * $margin_x }]
puts [format "outline: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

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

# pins
# Every pin is on the south edge, which faces the top's main channel. The
# broadcast spreads over the west half, under the engines. The rest gathers
# on the east half, which faces the centre column in slices 0 and 1 and, once
# mirrored, in slices 2 and 3.
set broadcast [port_bits {bc_valid bc_pass_start bc_pass_end bc_mode bc_boundary* bc_chip* bc_data*}]
set control [port_bits {clk rst_n scan_en scan_mode scan_in* scan_out* cfg_* cmd_* cand_*}]
set vertical_layers {Metal2 Metal4}
place_pin_group $broadcast south [expr { 0.04 * $die_width }] [expr { 0.50 * $die_width }] $vertical_layers
place_pin_group $control south [expr { 0.54 * $die_width }] [expr { 0.96 * $die_width }] $vertical_layers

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
