# siena_slice macro: the SRAM at the north edge, pins facing the logic

source flow/tcl/open.tcl
source flow/tcl/geometry.tcl
source flow/tcl/floorplan_util.tcl
open_stage 2_1_floorplan

# SRAM
# Centred on the north core edge in R0, so its pin edge (south) faces the
# engines and the lag sums below it.
set core [[design_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set sram [lindex [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set sram_width [microns [[$sram getMaster] getWidth]]
set sram_height [microns [[$sram getMaster] getHeight]]
set x [snap_down [expr { ($core_x0 + $core_x1 - $sram_width) / 2 }] $site_width]
set y [expr { $core_y1 - $sram_height }]
place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
$sram setPlacementStatus FIRM

# halo
set halo $::env(SRAM_HALO)
set keepout [grow_box [instance_box $sram] $halo $halo $halo $halo]
puts "rows cut: [cut_rows_under [list $keepout] 5.0]"

save_stage 2_2_floorplan_macro
