# Top-level repairs ahead of the clock tree

# scan_mode buffer
# buffer_ports skips scan_mode because the flow holds it by case analysis, so
# its net ran from the pin to every reset bypass with 3.65 ns of slew. It gets
# a buffer here, and repair_design sees the net with the case lifted.
set scan_mode_pin [get_ports scan_mode]
set scan_mode_net [[[design_block] findBTerm scan_mode] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$scan_mode_net getName]] \
  -buffer_name scan_mode_input -net_name scan_mode_buffered
unset_case_analysis $scan_mode_pin
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $scan_mode_pin

# SRAM tie cells
# Global placement left many shared tie cells hundreds of microns from their
# SRAM pins, over the pins' slew limit. Each goes to the middle of its pins
# and legalization finds it the nearest free site.
set moved 0
foreach inst [[design_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$xs eq ""} {
    continue
  }
  set x [expr {round([tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0)}]
  set y [expr {round([tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0)}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  incr moved
}
puts "ties: $moved SRAM tie cells moved to their pins"
set_placement_padding -global -left 1 -right 1
detailed_placement

# ADC clock branch
# The ADC's clock pin joins the tree beside a leaf of its capture registers.
set ::clock_partner_flops {rx_adc u_capture.adc_word*}
