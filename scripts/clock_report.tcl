# Clock insertion delay and skew of both levels, from databases with a built tree, in openroad

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "clock_report: FAIL ($message)"
  exit 1
}

set out [setting CLOCK_OUT build/checks/clock]
set stage [setting CLOCK_STAGE 6_final]
set databases [dict create \
  slice [setting CLOCK_SLICE_DB build/slice/results/ihp-sg13g2/siena_slice/base/$stage.odb] \
  top [setting CLOCK_TOP_DB build/top/results/ihp-sg13g2/siena_acq/base/$stage.odb]]
# CORNER in a SPEF path stands for the corner's full name. Without SPEF the wires are estimated from placement.
set parasitics [dict create slice [setting CLOCK_SLICE_SPEF ""] top [setting CLOCK_TOP_SPEF ""]]
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

if {![info exists ::env(CLOCK_SESSION)]} {

  # sessions
  # One openroad session per level and corner, so that no corner's latency leaks into another.
  file mkdir $out
  set failures {}
  set lines {}
  foreach level {slice top} {
    foreach {role corner} $corners {
      set log $out/$level\_$role.log
      set ::env(CLOCK_SESSION) "$level $role $corner"
      set status [catch {exec openroad -exit -no_init -no_splash $script >$log 2>@1}]
      set channel [open $log]
      set found 0
      set reason "$level $role: no result, see $log"
      foreach text [split [read $channel] \n] {
        if {[regexp {^(level|ports|macro|wires) } $text]} {
          lappend lines $text
          set found 1
        }
        regexp {^clock_report: FAIL \((.*)\)$} $text -> reason
      }
      close $channel
      if {$status || !$found} {
        lappend failures $reason
      }
    }
  }
  puts [join $lines \n]
  if {[llength $failures]} {
    puts "clock_report: FAIL ([join [lsort -unique $failures] {; }])"
    exit 1
  }
  set skews [lmap line $lines { if {[lindex $line 0] ne "level"} continue; lindex $line end }]
  puts "clock_report: PASS (trees built at both levels; register skew [tcl::mathfunc::min {*}$skews] to\
 [tcl::mathfunc::max {*}$skews] ns over levels and corners)"
  exit 0
}

# one session
lassign $::env(CLOCK_SESSION) level role corner
set db [dict get $databases $level]
if {![file exists $db]} {
  fail "$level $role: no database $db"
}
set design [dict get {slice siena_slice top siena_acq} $level]

# libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $role]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
if {$level eq "top"} {
  read_liberty $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib
  read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  read_liberty views/rx_adc_$corner.lib
  set view build/slice/results/ihp-sg13g2/siena_slice/base/siena_slice_$role.lib
  if {![file exists $view]} {
    fail "$level $role: no slice view $view"
  }
  read_liberty $view
}
read_db $db

# tree
# With a tree the port's net drives only the root buffer, never a register.
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "$level $role: no clk port"
}
set root [[$port getNet] getName]
set clock_pins [all_registers -clock_pins]
set on_root [llength [lsearch -all -exact [lmap pin $clock_pins { get_full_name [get_nets -of_objects $pin] }] $root]]
set root_loads [llength [[$port getNet] getITerms]]
if {$on_root > 0 || $root_loads > 8} {
  fail "$level $role: no clock tree in $db ($on_root register clock pins and $root_loads loads on $root)"
}

# parasitics
set spef [dict get $parasitics $level]
if {$spef ne ""} {
  set spef [string map [list CORNER $corner] $spef]
  if {![file exists $spef]} {
    fail "$level $role: no parasitics $spef"
  }
  read_spef $spef
  set wires "extracted ($spef)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# constraints
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
sta::worst_slack_cmd max

# arrivals
# The late arrival of the rising clock edge at each clock pin, in ns, with the SDC's derates.
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

set flops {}
set macros {}
foreach pin $clock_pins {
  set time [arrival $pin]
  if {$time eq ""} {
    fail "$level $role: no clock arrival at [plain $pin]"
  }
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
  if {$master} {
    dict set macros [plain $pin] $time
  } else {
    dict set flops [plain $pin] $time
  }
}
if {[dict size $flops] == 0} {
  fail "$level $role: no registers"
}
lassign [spread [dict values $flops]] low mean high skew
puts [format "level %s %s: %d registers, insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f" \
  $level $role [dict size $flops] $low $mean $high $skew]

# port registers
# Registers that capture from an input or launch to an output. The clock, reset and scan controls fan out to
# every flop and are left out.
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|rst_n|scan_en|scan_mode)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set clock_pin_of {}
foreach pin $clock_pins {
  dict set clock_pin_of [get_full_name [$pin instance]] [plain $pin]
}
set port_flops {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $clock_pin_of $name] && [dict exists $flops [dict get $clock_pin_of $name]]} {
    set clock_pin [dict get $clock_pin_of $name]
    dict set port_flops $clock_pin [dict get $flops $clock_pin]
  }
}
if {[dict size $port_flops]} {
  lassign [spread [dict values $port_flops]] port_low port_mean port_high port_skew
  puts [format "ports %s %s: %d port registers, insertion %.3f / %.3f / %.3f ns, skew %.3f, furthest %.3f ns from the mean of all" \
    $level $role [dict size $port_flops] $port_low $port_mean $port_high $port_skew \
    [expr {max($port_high - $mean, $mean - $port_low)}]]
} else {
  fail "$level $role: no port registers found"
}

# macro clock pins
# Each SRAM against its read row, and the ADC against its capture and configuration registers.
proc group_mean {pattern} {
  set times [dict values [dict filter $::flops script {name time} { regexp $pattern $name }]]
  if {![llength $times]} {
    fail "$::level $::role: no registers match $pattern"
  }
  return [lindex [spread $times] 1]
}

if {$level eq "top"} {
  set groups {}
  for {set bank 0} {$bank < 6} {incr bank} {
    lappend groups "history bank $bank" "^u_history\\.gen_bank\\\[$bank\\\]\\.u_ram/u_sram/A_CLK$" \
      "^u_history\\.gen_bank\\\[$bank\\\]\\.row\\\["
  }
  for {set set_index 0} {$set_index < 2} {incr set_index} {
    for {set bank 0} {$bank < 5} {incr bank} {
      lappend groups "accumulator set $set_index bank $bank" \
        "^u_accum/gen_set\\\[$set_index\\\]\\.gen_bank\\\[$bank\\\]\\.u_ram/u_sram/A_CLK$" "^u_accum/replay_row\\\["
    }
  }
  foreach {label macro_pattern row_pattern} $groups {
    set pins [dict filter $macros script {name time} { regexp $macro_pattern $name }]
    if {[dict size $pins] != 1} {
      fail "$level $role: [dict size $pins] clock pins match $macro_pattern"
    }
    set row [group_mean $row_pattern]
    set time [lindex [dict values $pins] 0]
    puts [format "macro %s %s: %s clock %.3f ns, its register row %.3f ns (%+.3f)" $level $role $label $time $row \
      [expr {$time - $row}]]
  }

  set adc [arrival [get_pins u_adc/clk]]
  if {$adc eq ""} {
    fail "$level $role: no clock arrival at u_adc/clk"
  }
  foreach {label pattern} {"capture registers" {^u_capture\.adc_word\[} "cfg launch registers" {^u_capture\.adc_cfg\[}} {
    set group [group_mean $pattern]
    puts [format "macro %s %s: ADC clock %.3f ns, %s %.3f ns (%+.3f)" $level $role $adc $label $group \
      [expr {$adc - $group}]]
  }
  foreach slice [lsort [dict keys [dict filter $macros key u_slice*/clk]]] {
    puts [format "macro %s %s: %s %.3f ns at the pin (the view adds its own latency)" $level $role $slice \
      [dict get $macros $slice]]
  }
}

# reports
set reports $out/$level\_$role
file mkdir $reports
report_clock_latency -include_internal_latency -digits 3 > $reports/latency.rpt
report_clock_skew -setup -include_internal_latency -digits 3 > $reports/skew_setup.rpt
report_clock_skew -hold -include_internal_latency -digits 3 > $reports/skew_hold.rpt
set channel [open $reports/arrivals.txt w]
dict for {name time} [dict merge $flops $macros] {
  puts $channel [format "%.4f %s" $time $name]
}
close $channel
puts "wires $level $role: $wires"
exit 0
