# Hand-off Liberty of one level at one corner, from its extracted netlist in the functional mode (sta)

# The SDC sets variables of its own at the global level, so the file names are fixed before it is read.
set corner $::env(HANDOFF_CORNER)
set cell $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)
set model_library ${cell}_$corner
set model_file $views/$cell/$model_library.lib

# The top is timed flat, each slice instance through the slice's own netlist
# and parasitics, so its model holds the slices' inside and not their views.
# The cell library comes first: the model takes its units and thresholds from it.
set read {}
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(HANDOFF_INNER_LIBRARIES)] {
  if {![dict exists $read $lib] && ![string match siena_slice_* [file tail $lib]]} {
    read_liberty $lib
    dict set read $lib 1
  }
}
if {$cell eq "siena_acq"} {
  read_verilog $views/siena_slice/siena_slice.v
}
read_verilog $views/$cell/$cell.v
link_design $cell
read_spef $views/$cell/${cell}_$corner.spef
foreach slice [get_cells -quiet -filter "ref_name == siena_slice" *] {
  read_spef -path [get_full_name $slice] $views/siena_slice/siena_slice_$corner.spef
}

# The model is written without input drivers or output loads. A driver on the
# clock pin would be counted into every arc. A load that has been timed stays
# in the output stage's delay when write_timing_model sets the loads aside, so
# it counts twice (46 ps on the slice's outputs at the slow corner).
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_timing_model -library_name $model_library -cell_name $cell $model_file

# The model's area is the block's outline, from its LEF, in place of the sum
# of its cells. write_timing_model ends that line without a semicolon.
set lef [open $views/$cell/$cell.lef]
regexp {SIZE (\S+) BY (\S+) ;} [read $lef] whole width height
close $lef
set model [open $model_file]
set text [read $model]
close $model
if {![regsub {area : [^\n;]*;?} $text "area : [format %.3f [expr { $width * $height }]];" text]} {
  error "no area in $model_file"
}
set model [open $model_file w]
puts -nonewline $model $text
close $model
