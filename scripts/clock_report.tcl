# Clock insertion delay and skew of both levels, and the top's clock budget, in openroad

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

# clock budget of the top, slow corner, late arrivals in ns
# The mean is that of the top's own registers. A window bounds every sink of
# its group.
set budget [dict create \
  register_window {3.2 4.0} \
  register_skew 0.3 \
  port_offset 0.45 \
  sram_lead {0.6 1.0} \
  slice_offset 0.3]
# CLOCK_BUDGET names a file with a dict of entries that replace these.
set budget_file [setting CLOCK_BUDGET ""]
if {$budget_file ne ""} {
  if {[catch {open $budget_file} channel]} {
    fail "no budget file $budget_file"
  }
  set replacement [read $channel]
  close $channel
  if {[catch {dict size $replacement}]} {
    fail "$budget_file is no dict"
  }
  dict for {key value} $replacement {
    if {![dict exists $budget $key] || [llength $value] != [llength [dict get $budget $key]]} {
      fail "$budget_file: $key is no budget entry, or has the wrong number of values"
    }
  }
  set budget [dict merge $budget $replacement]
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
        if {[regexp {^(level|ports|macro|budget|wires) } $text]} {
          lappend lines $text
        }
        if {[regexp "^level $level $role: " $text]} {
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
  # Line by line: one long puts came out garbled in places.
  foreach text $lines {
    puts $text
  }
  if {[llength $failures]} {
    puts "clock_report: FAIL ([join [lsort -unique $failures] {; }])"
    exit 1
  }

  # verdict
  set over {}
  set judged 0
  foreach text $lines {
    if {[regexp {^budget ([^:]+): .*: (PASS|FAIL)$} $text -> group verdict]} {
      incr judged
      if {$verdict eq "FAIL"} {
        lappend over $group
      }
    }
  }
  if {$judged == 0} {
    puts "clock_report: FAIL (no budget judged at the top)"
    exit 1
  }
  if {[llength $over]} {
    puts "clock_report: FAIL ([llength $over] of $judged budget groups over at the slow corner: [join $over {, }])"
    exit 1
  }
  puts "clock_report: PASS (all $judged budget groups of the top within budget at the slow corner)"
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
set history_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set accumulator_master RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
if {$level eq "top"} {
  read_liberty $sram/${history_master}_$sram_corner.lib
  read_liberty $sram/${accumulator_master}_$sram_corner.lib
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

proc master_of {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getMaster]
}

set flops {}
set macros {}
foreach pin $clock_pins {
  set time [arrival $pin]
  if {$time eq ""} {
    fail "$level $role: no clock arrival at [plain $pin]"
  }
  if {[[master_of $pin] isBlock]} {
    dict set macros [plain $pin] [list $pin $time]
  } else {
    dict set flops [get_full_name [$pin instance]] $time
  }
}
if {[dict size $flops] == 0} {
  fail "$level $role: no registers"
}
lassign [spread [dict values $flops]] low mean high skew
puts [format "level %s %s: %d registers, insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f" \
  $level $role [dict size $flops] $low $mean $high $skew]

# The registers among the startpoints or endpoints of a query, by instance.
proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::flops $name]} {
      dict set found $name [dict get $::flops $name]
    }
  }
  return $found
}

proc launchers {pins} {
  return [registers_of [get_fanin -to $pins -startpoints_only -flat]]
}

proc capturers {pins} {
  return [registers_of [get_fanout -from $pins -endpoints_only -flat]]
}

# port registers
# Registers that capture from an input or launch to an output. The clock, reset and scan controls fan out to
# every flop and are left out.
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|rst_n|scan_en|scan_mode)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set input_flops [capturers $inputs]
set output_flops [launchers [all_outputs]]
set port_flops [dict merge $input_flops $output_flops]
if {![dict size $port_flops]} {
  fail "$level $role: no port registers found"
}
lassign [spread [dict values $port_flops]] port_low port_mean port_high port_skew
puts [format "ports %s %s: %d port registers (%d at inputs, %d at outputs), insertion %.3f / %.3f / %.3f ns, skew %.3f,\
 furthest %.3f ns from the mean of all" $level $role [dict size $port_flops] [dict size $input_flops] \
  [dict size $output_flops] $port_low $port_mean $port_high $port_skew \
  [expr {max($port_high - $mean, $mean - $port_low)}]]

if {$level eq "top"} {

  # macro clock pins by master
  set srams {}
  set slices {}
  set adcs {}
  dict for {name entry} $macros {
    lassign $entry pin time
    switch -- [[master_of $pin] getName] {
      siena_slice { dict set slices $name $entry }
      rx_adc { dict set adcs $name $entry }
      default {
        if {[[master_of $pin] getName] in [list $history_master $accumulator_master]} {
          dict set srams $name $entry
        }
      }
    }
  }
  if {[dict size $srams] != 26 || [dict size $slices] != 4 || [dict size $adcs] != 1} {
    fail "$level $role: [dict size $srams] SRAM, [dict size $slices] slice and [dict size $adcs] ADC clock pins, not 26, 4 and 1"
  }

  # SRAM ports
  # Each clock pin against the registers that drive its port's address, data and enables, and those that take
  # its read data. The tied BIST and delay inputs have no register behind them.
  set sram_leads {}
  foreach name [lsort -dictionary [dict keys $srams]] {
    lassign [dict get $srams $name] pin time
    set side [string index [get_property $pin lib_pin_name] 0]
    set instance [$pin instance]
    set port_inputs {}
    set port_outputs {}
    foreach candidate [get_pins -of_objects $instance] {
      set pin_name [get_property $candidate lib_pin_name]
      if {![string match ${side}_* $pin_name] || [string match *CLK $pin_name]} {
        continue
      }
      if {[get_property $candidate direction] eq "input"} {
        lappend port_inputs $candidate
      } else {
        lappend port_outputs $candidate
      }
    }
    set driving [launchers $port_inputs]
    if {![dict size $driving]} {
      fail "$level $role: no register drives the inputs of $name"
    }
    set leads [lmap launch [dict values $driving] { expr {$launch - $time} }]
    set lead_low [tcl::mathfunc::min {*}$leads]
    set lead_high [tcl::mathfunc::max {*}$leads]
    dict set sram_leads $name [list $lead_low $lead_high [dict size $driving]]
    set reading [capturers $port_outputs]
    if {[dict size $reading]} {
      set read_text [format "%d read registers at %.3f ns" [dict size $reading] [lindex [spread [dict values $reading]] 1]]
    } else {
      set read_text "no read registers"
    }
    puts [format "macro %s %s: %s %.3f ns, leads its %d input registers by %.3f to %.3f ns, %s" $level $role $name $time \
      [dict size $driving] $lead_low $lead_high $read_text]
  }

  # ADC
  # Its capture and configuration registers are found from its pins as the SRAMs' are.
  dict for {name entry} $adcs {
    lassign $entry pin time
    set adc_outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    set adc_inputs {}
    foreach candidate [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      if {$candidate ne $pin} {
        lappend adc_inputs $candidate
      }
    }
    foreach {label group} [list "capture registers" [capturers $adc_outputs] "configuration launch registers" [launchers $adc_inputs]] {
      if {![dict size $group]} {
        fail "$level $role: no $label at $name"
      }
      set group_mean [lindex [spread [dict values $group]] 1]
      puts [format "macro %s %s: ADC clock %.3f ns, %d %s %.3f ns (%+.3f)" $level $role $time [dict size $group] $label \
        $group_mean [expr {$time - $group_mean}]]
    }
  }

  # slices
  # A slice's registers follow its pin by the mean of the min_ and max_clock_tree_path arcs of its view, as the
  # clock tree stage reckons them.
  set channel [open $view]
  set text [read $channel]
  close $channel
  set arcs {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {[regexp [format {timing_type\s*:\s*%s\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $type] $text -> value]} {
      lappend arcs $value
    }
  }
  if {[llength $arcs] != 2} {
    fail "$level $role: $view gives [llength $arcs] of the two clock tree path arcs"
  }
  set internal [expr {([lindex $arcs 0] + [lindex $arcs 1]) / 2.0}]
  set slice_offsets {}
  foreach name [lsort [dict keys $slices]] {
    set time [lindex [dict get $slices $name] 1]
    set offset [expr {$time + $internal - $mean}]
    dict set slice_offsets $name $offset
    puts [format "macro %s %s: %s %.3f ns at the pin, %.3f ns with the %.3f ns of its view (%+.3f against the registers' mean)" \
      $level $role $name $time [expr {$time + $internal}] $internal $offset]
  }

  # budget
  # Judged at the slow corner. The fast corner's figures above are for the record.
  if {$role eq "slow"} {
    proc judge {group text passed} {
      puts "budget $group: $text: [expr {$passed ? "PASS" : "FAIL"}]"
    }

    lassign [dict get $budget register_window] window_low window_high
    set register_skew [dict get $budget register_skew]
    judge registers [format "%d at %.3f to %.3f ns (window %.3f to %.3f), skew %.3f ns (at most %.3f)" [dict size $flops] \
      $low $high $window_low $window_high $skew $register_skew] \
      [expr {$low >= $window_low && $high <= $window_high && $skew <= $register_skew}]

    set port_offset [dict get $budget port_offset]
    lassign [lrange [lsort -real -stride 2 -index 1 -decreasing $input_flops] 0 1] name time
    set latest [expr {$time - $mean}]
    judge "input port registers" [format "%d, the latest %.3f ns after the mean (at most %.3f), %s" [dict size $input_flops] \
      $latest $port_offset [string map {\\ {}} $name]] [expr {$latest <= $port_offset}]
    lassign [lrange [lsort -real -stride 2 -index 1 $output_flops] 0 1] name time
    set earliest [expr {$mean - $time}]
    judge "output port registers" [format "%d, the earliest %.3f ns before the mean (at most %.3f), %s" [dict size $output_flops] \
      $earliest $port_offset [string map {\\ {}} $name]] [expr {$earliest <= $port_offset}]

    lassign [dict get $budget sram_lead] lead_min lead_max
    dict for {name entry} $sram_leads {
      lassign $entry lead_low lead_high count
      judge $name [format "leads its %d input registers by %.3f to %.3f ns (%.3f to %.3f)" $count $lead_low $lead_high \
        $lead_min $lead_max] [expr {$lead_low >= $lead_min && $lead_high <= $lead_max}]
    }

    set slice_offset [dict get $budget slice_offset]
    dict for {name offset} $slice_offsets {
      judge $name [format "registers %+.3f ns from the top's mean (within %.3f)" $offset $slice_offset] \
        [expr {abs($offset) <= $slice_offset}]
    }
  }
}

# reports
set reports $out/$level\_$role
file mkdir $reports
report_clock_latency -include_internal_latency -digits 3 > $reports/latency.rpt
report_clock_skew -setup -include_internal_latency -digits 3 > $reports/skew_setup.rpt
report_clock_skew -hold -include_internal_latency -digits 3 > $reports/skew_hold.rpt
set channel [open $reports/arrivals.txt w]
dict for {name time} $flops {
  puts $channel [format "%.4f %s" $time $name]
}
dict for {name entry} $macros {
  puts $channel [format "%.4f %s" [lindex $entry 1] $name]
}
close $channel
puts "wires $level $role: $wires"
exit 0
