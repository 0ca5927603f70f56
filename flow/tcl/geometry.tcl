# Floorplan geometry shared by both levels

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set row_height 3.78
set site_width 0.48

# accumulator column: two stacks of five banks, pins of each pair facing across one channel
set accum_halo 40.0
set accum_back_gap 3.78
set accum_centre_channel 100.0
# Rows fill each pin channel up to two rows from the banks' pin edges, so the
# logic of a bank sits in front of its pins.
set accum_pin_keepout 7.56

# history row and slices
set history_halo_side 5.0
set history_halo_pins 3.78
set history_gap 10.08
set slice_channel 20.16
set adc_keepout 20.0

proc lef_size {master} {
  set lef [open $::sram_dir/$master.lef]
  set text [read $lef]
  close $lef
  if { ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height] } {
    error "no SIZE in $master.lef"
  }
  return [list $width $height]
}

proc snap_up {value step} {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

proc snap_down {value step} {
  return [expr { floor($value / $step + 1e-9) * $step }]
}

# Keep-out of an accumulator bank: the full halo on its sides and back, and
# only a narrow strip on its pin edge (south for R0, north for MX).
proc accum_keepout {box orient} {
  lassign $box x0 y0 x1 y1
  set halo $::accum_halo
  set south [expr { $orient eq "R0" ? $::accum_pin_keepout : $halo }]
  set north [expr { $orient eq "MX" ? $::accum_pin_keepout : $halo }]
  return [list [expr { $x0 - $halo }] [expr { $y0 - $south }] [expr { $x1 + $halo }] [expr { $y1 + $north }]]
}

# Height of one accumulator stack with its outer halos. The slices take the
# same height so that the north row is one band.
proc accum_stack_height {} {
  lassign [lef_size RM_IHPSG13_2P_256x32_c2_bm_bist] width height
  set stack [expr { 5 * $height + 2 * $::accum_back_gap + 2 * 2 * $::accum_halo + 2 * $::accum_halo }]
  return [snap_up $stack $::row_height]
}

proc accum_column_width {} {
  lassign [lef_size RM_IHPSG13_2P_256x32_c2_bm_bist] width height
  return [expr { 2 * $width + 4 * $::accum_halo + $::accum_centre_channel }]
}
