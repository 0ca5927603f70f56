# siena_acq arrangement, south to north: history row with the ADC, main channel, north row

# Returns the place of every macro and block (name x y orientation) and the
# keep-outs where rows are cut, from the masters' sizes, the core's south-west
# corner and width, and the height of the main channel.
proc top_layout {core_x0 core_y0 core_width channel} {
  global row_height site_width
  set placements {}
  set keepouts {}
  set core_x1 [expr { $core_x0 + $core_width }]
  set centre [expr { $core_x0 + $core_width / 2 }]

  # ADC, against the south edge at mid-length
  set adc [lindex [instances_of rx_adc] 0]
  lassign [master_size $adc] adc_width adc_height
  set adc_x [snap_down [expr { $centre - $adc_width / 2 }] $site_width]
  set keepout $::adc_keepout
  lappend placements [list [$adc getName] $adc_x $core_y0 R0]
  lappend keepouts [list [expr { $adc_x - $keepout }] 0 [expr { $adc_x + $adc_width + $keepout }] \
    [expr { $core_y0 + $adc_height + $keepout }]]

  # history banks, flipped so that their pins face north, three each side of the ADC
  set history [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
  lassign [master_size [lindex $history 0]] bank_width bank_height
  set west_x [expr { $adc_x - $keepout - $bank_width }]
  set east_x [expr { $adc_x + $adc_width + $keepout }]
  set step [expr { $bank_width + $::history_gap }]
  foreach bank {2 1 0} {
    set x [snap_down [expr { $west_x - (2 - $bank) * $step }] $site_width]
    lappend placements [list [[lindex $history $bank] getName] $x $core_y0 MX]
  }
  foreach bank {3 4 5} {
    set x [snap_up [expr { $east_x + ($bank - 3) * $step }] $site_width]
    lappend placements [list [[lindex $history $bank] getName] $x $core_y0 MX]
  }
  foreach placement [lrange $placements 1 end] {
    set x [lindex $placement 1]
    lappend keepouts [list [expr { $x - $::history_halo_side }] 0 [expr { $x + $bank_width + $::history_halo_side }] \
      [expr { $core_y0 + $bank_height + $::history_halo_pins }]]
  }

  # north row
  set north_y [expr { $core_y0 + $bank_height + $::history_halo_pins + $channel }]
  set north_y [expr { $core_y0 + [snap_up [expr { $north_y - $core_y0 }] $row_height] }]

  # Slices 0 and 1 keep their control pins on the east half of the south edge,
  # facing the centre column. Slices 2 and 3 are mirrored to face it too.
  set slices [instances_of siena_slice]
  lassign [master_size [lindex $slices 0]] slice_width slice_height
  set slice_x [list $core_x0 [expr { $core_x0 + $slice_width + $::slice_channel }] \
    [expr { $core_x1 - 2 * $slice_width - $::slice_channel }] [expr { $core_x1 - $slice_width }]]
  # The row under each slice is cut too. Its top rail would straddle the
  # slice's south edge and short to the slice's Metal1 obstruction there.
  foreach slice $slices x $slice_x orient {R0 R0 MY MY} {
    set x [snap_down $x $site_width]
    lappend placements [list [$slice getName] $x $north_y $orient]
    lappend keepouts [list $x [expr { $north_y - $row_height }] [expr { $x + $slice_width }] [expr { $north_y + $slice_height }]]
  }

  # The plain channel between the two slices of a pair gets no rows: its
  # rails would fall between two TopMetal1 straps, and nothing of the top
  # needs to sit there.
  foreach {west east} {0 1 2 3} {
    set x0 [expr { [lindex $placements end-[expr { 3 - $west }] 1] + $slice_width }]
    set x1 [lindex $placements end-[expr { 3 - $east }] 1]
    lappend keepouts [list $x0 $north_y $x1 [expr { $north_y + $slice_height }]]
  }

  # Accumulator column: set 0 in the west stack, set 1 in the east, bank 0 at
  # the bottom with its pins on the main channel, then pairs facing across
  # shared pin channels.
  set accum [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
  lassign [master_size [lindex $accum 0]] accum_width accum_height
  set halo $::accum_halo
  set stack_x [list \
    [snap_down [expr { $centre - $::accum_centre_channel / 2 - $halo - $accum_width }] $site_width] \
    [snap_up [expr { $centre + $::accum_centre_channel / 2 + $halo }] $site_width]]
  set offsets [list 0 \
    [expr { $accum_height + $::accum_back_gap }] \
    [expr { 2 * $accum_height + $::accum_back_gap + 2 * $halo }] \
    [expr { 3 * $accum_height + 2 * $::accum_back_gap + 2 * $halo }] \
    [expr { 4 * $accum_height + 2 * $::accum_back_gap + 4 * $halo }]]
  foreach set {0 1} {
    foreach bank {0 1 2 3 4} orient {R0 MX R0 MX R0} {
      set inst [lindex $accum [expr { 5 * $set + $bank }]]
      set x [lindex $stack_x $set]
      set y [expr { $north_y + $halo + [lindex $offsets $bank] }]
      lappend placements [list [$inst getName] $x $y $orient]
      lappend keepouts [accum_keepout [list $x $y [expr { $x + $accum_width }] [expr { $y + $accum_height }]] $orient]
    }
  }

  set south_width [expr { 6 * $bank_width + 4 * $::history_gap + 2 * $keepout + $adc_width }]
  set north_width [expr { 4 * $slice_width + 2 * $::slice_channel + [accum_column_width] }]
  return [dict create placements $placements keepouts $keepouts north_y $north_y \
    south_width $south_width north_width $north_width south_height [expr { $bank_height + $::history_halo_pins }] \
    north_height [expr { max($slice_height, [accum_stack_height]) }] adc_x $adc_x centre $centre]
}
