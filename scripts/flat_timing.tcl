# Flat timing of siena_acq with each slice instance's own netlist and parasitics, in sta

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set modes {func shift}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL ($message)"
  exit 1
}

set out [setting FLAT_OUT build/checks/flat]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/siena_acq/layout/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/signoff/siena_slice/layout/final.v]
# CORNER in a SPEF path stands for the corner's full name (slow_1p08V_125C, fast_1p32V_m40C).
set top_spef [setting FLAT_TOP_SPEF build/signoff/siena_acq/parasitics/CORNER.spef]
set slice_spef [setting FLAT_SLICE_SPEF build/signoff/siena_slice/parasitics/CORNER.spef]
set propagated [setting FLAT_PROPAGATED 1]

if {![info exists ::env(FLAT_SESSION)]} {

  # sessions
  # One sta session per mode and corner, because a session with several corners mixes their clock latencies.
  file mkdir $out
  set results {}
  set failures {}
  foreach mode $modes {
    foreach {role corner} $corners {
      set log $out/$mode\_$role.log
      set ::env(FLAT_SESSION) "$mode $role $corner"
      set status [catch {exec sta -exit -no_splash $script >$log 2>@1}]
      set line ""
      set reason "no result, see $log"
      set channel [open $log]
      foreach text [split [read $channel] \n] {
        if {[string match "session *" $text]} {
          set line $text
        }
        regexp {^flat_timing: FAIL \((.*)\)$} $text -> reason
      }
      close $channel
      if {$line eq ""} {
        lappend failures $reason
        continue
      }
      puts $line
      set figures [lrange $line 3 end]
      dict set results "$mode $role" $figures
      set negative [dict filter $figures script {name value} { expr {[string match *_tns $name] ? 0 : $value < 0} }]
      if {$status || [dict size $negative]} {
        lappend failures "$mode/$role [join $negative]"
      }
    }
  }

  # summary
  puts [format "%-12s %10s %10s %10s %10s %12s %12s %12s %12s" mode/corner setup_wns setup_tns hold_wns hold_tns \
    adc_out_setup adc_out_hold adc_cfg_setup adc_cfg_hold]
  dict for {session figures} $results {
    puts [format "%-12s %10s %10s %10s %10s %12s %12s %12s %12s" [join $session /] {*}[dict values $figures]]
  }
  puts "inputs: top $top_netlist, slice $slice_netlist, parasitics $top_spef and $slice_spef, propagated clocks $propagated"
  if {[llength $failures] || [dict size $results] != 4} {
    puts "flat_timing: FAIL ([join [lsort -unique $failures] {; }])"
    exit 1
  }
  set worst_setup [tcl::mathfunc::min {*}[lmap {session figures} $results { dict get $figures setup_wns }]]
  set worst_hold [tcl::mathfunc::min {*}[lmap {session figures} $results { dict get $figures hold_wns }]]
  puts "flat_timing: PASS (setup WNS $worst_setup ns, hold WNS $worst_hold ns over 2 modes and 2 corners; ADC interface met)"
  exit 0
}

# one session
lassign $::env(FLAT_SESSION) mode role corner
foreach path [list $top_netlist $slice_netlist] {
  if {![file exists $path]} {
    fail "no netlist $path"
  }
}
set top_parasitics [string map [list CORNER $corner] $top_spef]
set slice_parasitics [string map [list CORNER $corner] $slice_spef]
foreach path [list $top_parasitics $slice_parasitics] {
  if {![file exists $path]} {
    fail "no parasitics $path"
  }
}

# libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The kit's SRAM views stop at -55 C for the fast corner, beside the cells' -40 C.
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $role]
read_liberty $platform/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner.lib
}
read_liberty views/rx_adc_$corner.lib

# netlists
# The slice is linked as its netlist, never its Liberty view, so that its inside is timed.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design siena_acq
set slices [lsort [lmap cell [get_cells -filter "ref_name == siena_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
  fail "$mode $role: [llength $slices] slice instances linked, not 4"
}

# parasitics
read_spef $top_parasitics
foreach slice $slices {
  read_spef -path $slice $slice_parasitics
}
set reports $out/$mode\_$role
file mkdir $reports

# Every driver with a load must be annotated. Unused SRAM outputs have no load and no wire.
report_parasitic_annotation -report_unannotated > $reports/unannotated.rpt
set channel [open $reports/unannotated.rpt]
set unannotated {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match "Found *" $line]} {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend unannotated [string trim $line]
  }
}
close $channel
if {[llength $unannotated]} {
  fail "$mode $role: [llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0]"
}

# constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $propagated
read_sdc constraints/siena_acq.sdc

# reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $reports/hold.rpt

# whole design
set setup_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set setup_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
# No timed path leaves the slack at OpenSTA's infinity.
if {$setup_wns > 1e3 || $hold_wns > 1e3} {
  fail "$mode $role: no timed paths"
}

# ADC interface
# Data from u_adc/dout into the capture flops, and from the cfg launch flops into u_adc/cfg.
set adc_out [get_pins u_adc/dout*]
set adc_cfg [get_pins u_adc/cfg*]
set adc {}
foreach {name side selection} [list adc_out_setup max [list -through $adc_out] adc_out_hold min [list -through $adc_out] \
    adc_cfg_setup max [list -to $adc_cfg] adc_cfg_hold min [list -to $adc_cfg]] {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$selection]
  if {[llength $ends] == 0} {
    fail "$mode $role: no timed path for $name"
  }
  dict set adc $name [format %.3f [get_property [lindex $ends 0] slack]]
}
report_checks -path_delay min_max -through $adc_out -group_path_count 2 -format full_clock_expanded -digits 3 \
  > $reports/adc_out.rpt
report_checks -path_delay min_max -to $adc_cfg -group_path_count 2 -format full_clock_expanded -digits 3 \
  > $reports/adc_cfg.rpt

puts "session $mode $role setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns $adc"
set slacks [list $setup_wns $hold_wns {*}[dict values $adc]]
if {[tcl::mathfunc::min {*}$slacks] < 0} {
  exit 1
}
exit 0
