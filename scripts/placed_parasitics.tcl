# Netlist and estimated parasitics of a placed level, standing in for routed views in flat timing

foreach name {PLACED_DB PLACED_NETLIST PLACED_SPEF} {
  if {![info exists ::env($name)]} {
    puts "placed_parasitics: FAIL (no $name)"
    exit 1
  }
}
if {![file exists $::env(PLACED_DB)]} {
  puts "placed_parasitics: FAIL (no database $::env(PLACED_DB))"
  exit 1
}

# libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_liberty views/rx_adc_slow_1p08V_125C.lib

# estimate and write
# The platform's layer values are the flow's own placement estimate. One SPEF serves both corners.
read_db $::env(PLACED_DB)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
write_verilog $::env(PLACED_NETLIST)
puts "placed_parasitics: wrote $::env(PLACED_NETLIST) and $::env(PLACED_SPEF)"
