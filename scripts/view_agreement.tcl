# The flow's own timing view of a routed top, endpoint by endpoint, for scripts/view_agreement.py

source flow/tcl/open.tcl
set ::clock_tree_built 1

# One session per mode, because the SDC sets the period from SIGNOFF_MODE.
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "view_agreement: set SIGNOFF_MODE to func or shift"
}
set mode $::env(SIGNOFF_MODE)
set stage 6_final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set out build/checks/view_agreement
if {[info exists ::env(VIEW_OUT)]} {
  set out $::env(VIEW_OUT)
}
file mkdir $out
set table $out/view_$mode.tsv
file delete -force $table

# The SDC is read before the parasitics, as in every flow stage, so the port
# budgets take the reference register that the flow itself picks.
open_stage $stage
set_thread_count $::env(NUM_CORES)

# parasitics as flow/tcl/extract.tcl writes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/${stage}_$mode.spef
write_spef $spef

# The same C_UNIT scaling as the flow's corner copies (1.12 slow, 0.88 fast).
set scales {slow 1.12 fast 0.88 typ 1.0}
set file [open $spef]
set text [read $file]
close $file
foreach corner $::env(CORNERS) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scales $corner] PF" scaled]} {
    error "view_agreement: no C_UNIT line in $spef"
  }
  set file [open $out/${stage}_${mode}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $out/${stage}_${mode}_$corner.spef
}
unset text scaled

report_parasitic_annotation

# endpoints
# Every endpoint is written, so that sign-off's worst can be looked up even
# where they are not among the flow's own worst.
set file [open $table w]
set clock [get_clocks clk]
puts $file [join [list mode $mode $stage [format %.6f [get_property $clock period]]] \t]
foreach name [array names ::clock_arrival::chosen] {
  puts $file [join [list reference {*}[split $name ,]] \t]
}
foreach {side corner} {max slow min fast} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000] {
    set slack [format %.6f [expr {[$end slack] * 1e9}]]
    set endpoint [get_full_name [$end pin]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $file [join [list slack $side $corner [$end check_role] $slack $endpoint $startpoint] \t]
    incr count
  }
  puts "view_agreement: $mode, $count endpoints for $side at $corner"
}
puts $file end
close $file
puts "view_agreement: wrote $table"
