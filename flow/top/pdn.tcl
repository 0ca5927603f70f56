# siena_acq power grid: TopMetal1 and TopMetal2, Metal5 over the SRAMs, the ADC's own supply

source flow/tcl/open.tcl
open_stage 2_2_floorplan_macro

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDDA -inst_pattern {^u_adc$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_adc$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# No ring: the grid is fed from above over its TopMetal2 straps, which are the
# block's supply pins. The obstruction over the ADC keeps every strap off it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# VDD!, VDDARRAY! and VSS! run upright on Metal4, so Metal5 straps cross them
# and carry them up to the TopMetal1 straps. The pitch and offset keep every
# strap clear of the gap between VDD! and VDDARRAY! in both orientations,
# where it would land on the end of a pin and get no via.
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  define_pdn_grid -macro -name $master -cells $master -grid_over_boundary
  add_pdn_stripe -grid $master -layer Metal5 -width 2.0 -pitch 16.8 -offset 0.7
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

# slices
# A slice's supply pins are its TopMetal1 straps, joined from the TopMetal2 straps above.
define_pdn_grid -macro -name slices -cells siena_slice
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen

# ADC supply
# VDDA and VSSA are nets of their own, strapped on TopMetal2 straight from
# south-edge pins to the ADC's pins. At 22 mA a 20 um strap is far inside
# TopMetal2's current limit, and it is shorter than the core margin plus the pin.
set adc [[design_block] findInst u_adc]
set top_metal [[[ord::get_db] getTech] findLayer TopMetal2]
foreach supply {VDDA VSSA} type {POWER GROUND} {
  set net [[design_block] findNet $supply]
  $net setSpecial
  set box [[$adc findITerm $supply] getBBox]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $top_metal [$box xMin] 0 [$box xMax] [$box yMax] STRIPE
  set bterm [odb::dbBTerm_create $net $supply]
  $bterm setIoType INOUT
  $bterm setSigType $type
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top_metal [$box xMin] 0 [$box xMax] [dbu 2.0]
  $pin setPlacementStatus FIRM
}

foreach net {VDD VSS VDDA VSSA} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_4_floorplan_pdn
save_stage 2_floorplan
