# siena_slice power grid: Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 pins

source flow/tcl/open.tcl
source flow/tcl/geometry.tcl
open_stage 2_2_floorplan_macro

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The block's supply pins are its TopMetal1 straps, where the top's TopMetal2
# grid lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM's VDD!, VDDARRAY! and VSS! run upright on Metal4, so Metal5 straps
# cross them and carry them up to TopMetal1.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps
# Metal5 runs east-west like the rails, and pdngen then counts every band
# between two Metal5 straps as a channel that the rails cannot reach
# (PDN-0179), so these straps are drawn here. Each lies in the middle of a row,
# clear of the rails' via stacks, and joins every TopMetal1 strap of its net
# through the same via that the SRAM grid uses. The straps stop short of the
# SRAM grid, whose own Metal5 straps run the same way.
set block [design_block]
set strap_via [$block findVia via5_6_2200_2000_1_2_840_840]
if {$strap_via eq "NULL"} {
  error "pdn: no Metal5 to TopMetal1 via from the SRAM grid"
}
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set core [$block getCoreArea]
set sram_box [[lindex [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0] getBBox]
set sram_x0 [expr { [$sram_box xMin] - [dbu 5.0] }]
set sram_x1 [expr { [$sram_box xMax] + [dbu 5.0] }]
set sram_y0 [expr { [$sram_box yMin] - [dbu 5.0] }]
set half_width [dbu 1.0]
set straps 0
set vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
        lappend columns [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set first [expr { $net_name eq "VDD" ? 0 : 1 }]
  for {set index $first} {1} {incr index 2} {
    set y [expr { [$core yMin] + [dbu [expr { $::row_height * (6 * $index + 3.5) }]] }]
    if {$y + $half_width > [$core yMax] - [dbu 1.0]} {
      break
    }
    set spans [list [list [$core xMin] [$core xMax]]]
    if {$y + $half_width > $sram_y0} {
      set spans [list [list [$core xMin] $sram_x0] [list $sram_x1 [$core xMax]]]
    }
    foreach span $spans {
      lassign $span x0 x1
      odb::dbSBox_create $wire $metal5 $x0 [expr { $y - $half_width }] $x1 [expr { $y + $half_width }] STRIPE
      incr straps
      foreach x $columns {
        if {$x - [dbu 1.1] >= $x0 && $x + [dbu 1.1] <= $x1} {
          odb::dbSBox_create $wire $strap_via $x $y STRIPE
          incr vias
        }
      }
    }
  }
}
puts "metal5: $straps straps, $vias vias to TopMetal1"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_4_floorplan_pdn
save_stage 2_floorplan
