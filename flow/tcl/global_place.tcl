# Global placement, with the scan chains stitched in between

source flow/tcl/open.tcl
source flow/tcl/scan.tcl
source $::env(LEVEL_DIR)/chains.tcl
open_stage 2_floorplan
set_dont_use $::env(DONT_USE_CELLS)

# first pass
# Wirelength only: it places the flops well enough to order the chains.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
save_stage 3_1_place_first

# scan chains
stitch_level_chains
write_chain_report $::env(REPORTS_DIR)/scan_chains.rpt
save_stage 3_2_place_chains

# port buffers
# Every switching port gets its own buffer, so the budgets see a known driver and load.
# A port that meets only analog macro pins (the ADC's inputs) keeps its plain wire.
foreach bterm [[design_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
    continue
  }
  set analog 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "ANALOG"} {
      set analog 0
    }
  }
  if {$analog} {
    set_dont_touch [get_nets [$net getName]]
  }
}
buffer_ports

# second pass
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Cells that the floorplan held in place are released for repair and legalization.
foreach inst [[design_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
save_stage 3_3_place_gp
