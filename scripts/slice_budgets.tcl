# siena_slice port budgets against flat timing of both levels

# a number that is no timer infinity
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# port groups
proc port_group {port} {
  switch -glob -- $port {
    bc_* { return bc }
    cfg_* { return cfg }
    cmd_* { return cmd }
    cand_* { return cand }
    scan_* { return scan }
    clk { return clock }
    rst_n { return reset }
  }
  return other
}

# OpenSTA keeps no arrival on a hierarchical pin, so every figure is read on the
# slice's side of the port: at the loads of an input (antenna diodes have no
# arcs) and at the driver of an output. The block sessions read the same cells.
proc boundary_pins {prefix port direction} {
  set net [get_nets -quiet [string trimleft $prefix/$port /]]
  if {$net eq ""} {
    return {}
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne $direction} {
      continue
    }
    if {[string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc level_of {name prefixes} {
  foreach prefix $prefixes {
    if {$prefix eq ""} {
      return slice
    }
    if {[string match $prefix/* $name]} {
      return $prefix
    }
  }
  return top
}

# Mean clock arrival at each level's flip-flops, midway between the early and
# the late rising edge as the port budgets count it. Macros are left out. An
# ideal clock gives every level 0, as its arrivals at clock pins mean nothing.
proc clock_means {prefixes} {
  set propagated [get_property [get_clocks clk] is_propagated]
  set sums {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_* $master] || $master eq "rx_adc"} {
      continue
    }
    set late 0.0
    set early 0.0
    if {$propagated} {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
    }
    if {![finite $late] || ![finite $early]} {
      continue
    }
    set level [level_of [get_full_name $pin] $prefixes]
    if {![dict exists $sums $level]} {
      dict set sums $level 0.0
      dict set counts $level 0
    }
    dict set sums $level [expr {[dict get $sums $level] + ($late + $early) / 2}]
    dict incr counts $level
  }
  set means {}
  dict for {level sum} $sums {
    dict set means $level [list [format %.4f [expr {$sum / [dict get $counts $level]}]] [dict get $counts $level]]
  }
  return $means
}

# Port delays and path delay limits as the session holds them, from write_sdc
proc sdc_limits {path} {
  write_sdc -digits 4 $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text " " text
  set limits {}
  foreach line [split $text \n] {
    set value ""
    foreach word [split $line] {
      if {[string is double -strict $word]} {
        set value $word
      }
    }
    if {[regexp {^set_(input|output)_delay\s.*\[get_ports \{([^\}]*)\}\]\s*$} $line -> direction ports]} {
      set sides {}
      foreach side {max min} {
        if {[string match "* -$side *" "$line "]} {
          lappend sides $side
        }
      }
      if {$sides eq ""} {
        set sides {max min}
      }
      foreach port $ports {
        foreach side $sides {
          dict set limits $port ${direction}_$side $value
        }
      }
    } elseif {[regexp {^set_max_delay\s.*-from \[get_ports \{([^\}]*)\}\]} $line -> ports]} {
      foreach port $ports {
        dict set limits $port max_delay $value
      }
    }
  }
  return $limits
}

# One line a boundary cell pin with its arrivals and slacks, after the means
# and the limits. Returns the pins by level, group and direction.
proc write_port_figures {path prefixes inputs} {
  set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
    slack_max_rise slack_max_fall slack_min_rise slack_min_fall slew_max}
  set channel [open $path w]
  puts $channel "inputs\t$inputs"
  puts $channel "period\t[get_property [get_clocks clk] period]"
  puts $channel "propagated\t[get_property [get_clocks clk] is_propagated]"
  dict for {level figures} [clock_means $prefixes] {
    puts $channel "mean\t$level\t[join $figures \t]"
  }
  dict for {port limits} [sdc_limits [file rootname $path].sdc] {
    dict for {name value} $limits {
      puts $channel "limit\t$port\t$name\t$value"
    }
  }
  set boundary {}
  foreach prefix $prefixes {
    set level [expr {$prefix eq "" ? "slice" : $prefix}]
    set ports [expr {$prefix eq "" ? [get_ports *] : [get_pins $prefix/*]}]
    foreach object $ports {
      set port [string range [get_full_name $object] [string length [string trimleft $prefix/ /]] end]
      set direction [get_property $object direction]
      set group [port_group $port]
      set pins [boundary_pins $prefix $port $direction]
      if {![llength $pins]} {
        puts $channel [join [list unused $level $port $group $direction] \t]
      }
      foreach pin $pins {
        set values [lmap property $properties { get_property $pin $property }]
        puts $channel [join [list pin $level $port $group $direction [get_full_name $pin] {*}$values] \t]
        dict lappend boundary "$level $group $direction" $pin
      }
    }
  }
  close $channel
  return $boundary
}

# flat_timing.tcl takes only the procedures above.
if {[info exists ::port_figures_only]} {
  return
}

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
  puts "slice_budgets: FAIL ($message)"
  exit 1
}

set out [setting BUDGET_OUT build/checks/budgets]
set flat_out [setting FLAT_OUT build/checks/flat]
set report [setting BUDGET_REPORT $out/slice_budgets.rpt]
set run [setting BUDGET_RUN ""]
set slice_netlist [setting FLAT_SLICE_NETLIST build/signoff/siena_slice/layout/final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/signoff/siena_slice/parasitics/CORNER.spef]
set slice_sdc [setting BUDGET_SLICE_SDC constraints/siena_slice.sdc]
set top_db [setting BUDGET_TOP_DB build/signoff/siena_acq/layout/final.odb]
set session [setting BUDGET_SESSION ""]

if {$session eq "geometry"} {

  # register to slice pin, on the routed top
  # Each slice pin is traced through buffers, inverters and delay cells to the
  # top's register that launches or captures it. Distances are Manhattan
  # between the register and the slice pin. Routed lengths are left out: most
  # of these nets serve two or four slices, so a net's length says little
  # about one pin.
  if {![file exists $top_db]} {
    fail "no database $top_db"
  }
  read_db $top_db
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  proc repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return 0
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    return [expr {$inputs == 1}]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
    return ""
  }

  proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # the register, port or gate that launches an input: {name place repeaters}
  proc trace_back {net} {
    set repeaters 0
    while {1} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          return [list "port [$bterm getName]" [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]] $repeaters]
        }
        return [list undriven {} $repeaters]
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        return [list [$inst getName] [centre $inst] $repeaters]
      }
      if {![repeater $inst] || [set input [signal_input $inst]] eq ""} {
        return [list "logic [$inst getName]" [centre $inst] $repeaters]
      }
      incr repeaters
      set net [$input getNet]
    }
  }

  # every register, slice pin or gate that an output reaches
  proc trace_forward {net} {
    set found {}
    set open [list [list $net 0]]
    while {[llength $open]} {
      set open [lassign $open entry]
      lassign $entry net repeaters
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match *antenna* [[$inst getMaster] getName]]} {
          continue
        }
        if {[[$inst getMaster] getName] eq "siena_slice"} {
          lassign [$iterm getAvgXY] known x y
          lappend found [list [$inst getName]/[[$iterm getMTerm] getName] [list $x $y] $repeaters]
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          lappend found [list [$inst getName] [centre $inst] $repeaters]
        } elseif {[repeater $inst] && [set output [signal_output $inst]] ne "" && [$output getNet] ne "NULL"} {
          lappend open [list [$output getNet] [expr {$repeaters + 1}]]
        } else {
          lappend found [list "logic [$inst getName]" [centre $inst] $repeaters]
        }
      }
    }
    return $found
  }

  set rows {}
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "siena_slice"} {
      continue
    }
    foreach iterm [$slice getITerms] {
      set port [[$iterm getMTerm] getName]
      set group [port_group $port]
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || $group in {clock other}} {
        continue
      }
      lassign [$iterm getAvgXY] known pin_x pin_y
      if {[$iterm isInputSignal]} {
        set ends [list [trace_back $net]]
        set direction input
      } else {
        set ends [trace_forward $net]
        set direction output
      }
      foreach end $ends {
        lassign $end register place repeaters
        if {$place eq ""} {
          set place [list $pin_x $pin_y]
        }
        lassign $place x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
        set register [string map {\\[ [ \\] ]} $register]
        lappend rows [list [$slice getName] $port $group $direction $register \
          [format %.1f [expr {$x / double($micron)}]] [format %.1f [expr {$y / double($micron)}]] \
          [format %.1f [expr {$pin_x / double($micron)}]] [format %.1f [expr {$pin_y / double($micron)}]] \
          [format %.1f $distance] $repeaters]
      }
    }
  }
  if {![llength $rows]} {
    fail "geometry: no slice pins in $top_db"
  }

  set channel [open $out/geometry.tsv w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "budget session geometry: [llength $rows] slice pins traced"
  exit 0
}

if {$session ne ""} {

  # one session on the slice alone, with its own constraints
  lassign $session mode role corner
  set parasitics [string map [list CORNER $corner] $slice_spef]
  foreach path [list $slice_netlist $parasitics $slice_sdc] {
    if {![file exists $path]} {
      fail "$mode $role: no file $path"
    }
  }
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  # The kit's SRAM views stop at -55 C for the fast corner, beside the cells' -40 C.
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $role]
  read_liberty $platform/sg13g2_stdcell_$corner.lib
  read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
  read_verilog $slice_netlist
  link_design siena_slice
  read_spef $parasitics

  set reports $out/$mode\_$role
  file mkdir $reports

  # Every driver with a load must be annotated. Unused SRAM outputs have no load and no wire.
  report_parasitic_annotation -report_unannotated > $reports/unannotated.rpt
  set channel [open $reports/unannotated.rpt]
  set unannotated 0
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    # A port's net has the port's name.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      incr unannotated
    }
  }
  close $channel
  if {$unannotated} {
    fail "$mode $role: $unannotated loaded drivers of the slice without parasitics"
  }

  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $slice_sdc
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/slice.rpt
  write_port_figures $reports/ports.tsv {""} "$slice_netlist $parasitics $slice_sdc"
  puts "budget session $mode $role: slice worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]],\
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  exit 0
}

proc session_ended {log marker} {
  if {![file exists $log]} {
    return 0
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  return [expr {[string first "\n$marker" "\n$text"] >= 0}]
}

proc extreme {side old new} {
  if {![finite $new]} {
    return $old
  }
  if {$old eq ""} {
    return $new
  }
  return [expr {$side eq "max" ? max($old, $new) : min($old, $new)}]
}

proc number {value} {
  if {![finite $value]} {
    return -
  }
  return [format %.3f $value]
}

proc read_figures {path} {
  set figures [dict create inputs "" period "" propagated "" means {} limits {} ports {}]
  set pins {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      inputs {
        dict set figures inputs [lindex $fields 1]
      }
      period - propagated {
        dict set figures [lindex $fields 0] [lindex $fields 1]
      }
      mean {
        dict set figures means [lindex $fields 1] [lindex $fields 2]
      }
      limit {
        dict set figures limits [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
      }
      unused - pin {
        lassign $fields kind level port group direction
        dict set figures ports $level $port [list $group $direction]
        if {$kind eq "pin"} {
          dict lappend pins "$level $port" [lrange $fields 6 14]
        }
      }
      "" {
      }
      default {
        close $channel
        error "unread line in $path: $line"
      }
    }
  }
  close $channel
  dict set figures pins $pins
  return $figures
}

# worst arrivals, slacks and required times over a port's boundary pins
proc summary {figures level port} {
  set result [dict create arrival_max "" arrival_min "" setup "" hold "" required_max "" required_min "" clock "" \
    slew ""]
  if {![dict exists $figures pins "$level $port"]} {
    return $result
  }
  set clock_sum 0.0
  set clock_count 0
  foreach row [dict get $figures pins "$level $port"] {
    lassign $row max_rise max_fall min_rise min_fall setup_rise setup_fall hold_rise hold_fall slew
    dict set result slew [extreme max [dict get $result slew] $slew]
    foreach arrival [list $max_rise $max_fall] slack [list $setup_rise $setup_fall] {
      dict set result arrival_max [extreme max [dict get $result arrival_max] $arrival]
      dict set result setup [extreme min [dict get $result setup] $slack]
      if {[finite $arrival] && [finite $slack]} {
        dict set result required_max [extreme min [dict get $result required_max] [expr {$arrival + $slack}]]
      }
    }
    foreach arrival [list $min_rise $min_fall] slack [list $hold_rise $hold_fall] {
      dict set result arrival_min [extreme min [dict get $result arrival_min] $arrival]
      dict set result hold [extreme min [dict get $result hold] $slack]
      if {[finite $arrival] && [finite $slack]} {
        dict set result required_min [extreme max [dict get $result required_min] [expr {$arrival - $slack}]]
      }
    }
    if {[finite $max_rise] && [finite $min_rise]} {
      set clock_sum [expr {$clock_sum + ($max_rise + $min_rise) / 2}]
      incr clock_count
    }
  }
  if {$clock_count} {
    dict set result clock [expr {$clock_sum / $clock_count}]
  }
  return $result
}

proc newer_inputs {path inputs} {
  foreach input $inputs {
    if {![file exists $input] || [file mtime $input] > [file mtime $path]} {
      return $input
    }
  }
  return ""
}

# sessions
file mkdir $out
set failures {}
foreach mode $modes {
  foreach {role corner} $corners {
    set log $out/$mode\_$role.log
    set ::env(BUDGET_SESSION) "$mode $role $corner"
    catch {exec sta -exit -no_splash $script >$log 2>@1}
    if {![session_ended $log "budget session $mode $role"]} {
      lappend failures "slice session $mode/$role, see $log"
    }
  }
}
set ::env(BUDGET_SESSION) geometry
catch {exec openroad -exit -no_init -no_splash $script >$out/geometry.log 2>@1}
if {![session_ended $out/geometry.log "budget session geometry"]} {
  lappend failures "geometry session, see $out/geometry.log"
}
unset ::env(BUDGET_SESSION)

# flat and slice figures, port by port
# Equivalent delay: the input or output delay, from the slice's mean clock
# arrival, that would give the slice's own session the arrival (or the
# required time) that flat timing finds at the boundary cells. The slice's own
# wire from its pin to those cells drops out of the difference.
set timed {func {bc cfg cmd cand reset} shift {scan reset}}
set records {}
set resets {}
set clocks {}
set budgets {}
set flat_inputs ""
foreach mode $modes {
  foreach {role corner} $corners {
    set session "$mode $role"
    set flat_path $flat_out/$mode\_$role/slice_ports.tsv
    set block_path $out/$mode\_$role/ports.tsv
    if {![file exists $flat_path]} {
      lappend failures "no flat figures $flat_path (run flat_timing.tcl with FLAT_OUT=$flat_out first)"
      continue
    }
    if {![file exists $block_path]} {
      continue
    }
    set flat [read_figures $flat_path]
    set block [read_figures $block_path]
    lassign [dict get $flat inputs] flat_top_netlist flat_slice_netlist flat_top_spef flat_slice_spef
    set flat_inputs [dict get $flat inputs]
    if {[file normalize $flat_slice_netlist] ne [file normalize $slice_netlist]} {
      lappend failures "$mode/$role: flat figures from slice netlist $flat_slice_netlist, not $slice_netlist"
    }
    set stale [newer_inputs $flat_path [list $flat_top_netlist $flat_slice_netlist $flat_top_spef $flat_slice_spef]]
    if {$stale ne ""} {
      lappend failures "$mode/$role: $stale is missing or newer than $flat_path"
    }
    if {[dict get $flat propagated] ne "1"} {
      lappend failures "$mode/$role: flat figures with an ideal clock, which the budgets can't be compared with"
      continue
    }
    if {![dict exists $block means slice] || ![dict exists $flat means top]} {
      lappend failures "$mode/$role: no mean clock arrival"
      continue
    }
    set block_mean [dict get $block means slice]
    set top_mean [dict get $flat means top]
    set slices [lsort [dict keys [dict get $flat ports]]]
    if {[llength $slices] != 4} {
      lappend failures "$mode/$role: flat figures for [llength $slices] slices, not 4"
    }
    foreach slice $slices {
      set flat_mean [dict get $flat means $slice]
      dict for {port kind} [dict get $block ports slice] {
        lassign $kind group direction
        set inside [summary $block slice $port]
        set across [summary $flat $slice $port]
        if {$group eq "clock"} {
          dict set clocks "$session $slice" \
            [list [dict get $across clock] $flat_mean [dict get $inside clock] $block_mean $top_mean]
          continue
        }
        if {$group eq "reset"} {
          set share ""
          set used ""
          if {[dict exists $flat limits $port max_delay] && [dict exists $block limits $port max_delay]} {
            set top_limit [dict get $flat limits $port max_delay]
            set slice_limit [dict get $block limits $port max_delay]
            set share [expr {$top_limit - $slice_limit}]
            dict set budgets reset $mode [list $top_limit $slice_limit]
          }
          if {[finite [dict get $across arrival_max]] && [finite [dict get $inside arrival_max]]} {
            set used [expr {[dict get $across arrival_max] - [dict get $inside arrival_max]}]
          }
          dict set resets "$session $slice" [list $used $share [dict get $across setup] [dict get $inside setup]]
          continue
        }
        set budget_max ""
        set budget_min ""
        set key [expr {$direction eq "input" ? "input" : "output"}]
        if {[dict exists $block limits $port ${key}_max]} {
          set budget_max [dict get $block limits $port ${key}_max]
          set budget_min [dict get $block limits $port ${key}_min]
          dict set budgets "$group $direction $mode" $port [list $budget_max $budget_min]
        }
        set equivalent_max ""
        set equivalent_min ""
        if {$direction eq "input"} {
          if {[finite [dict get $across arrival_max]] && [finite [dict get $inside arrival_max]]} {
            set equivalent_max [expr {$budget_max + ([dict get $across arrival_max] - $flat_mean) \
              - ([dict get $inside arrival_max] - $block_mean)}]
          }
          if {[finite [dict get $across arrival_min]] && [finite [dict get $inside arrival_min]]} {
            set equivalent_min [expr {$budget_min + ([dict get $across arrival_min] - $flat_mean) \
              - ([dict get $inside arrival_min] - $block_mean)}]
          }
        } else {
          if {[finite [dict get $across required_max]] && [finite [dict get $inside required_max]]} {
            set equivalent_max [expr {$budget_max + ([dict get $inside required_max] - $block_mean) \
              - ([dict get $across required_max] - $flat_mean)}]
          }
          if {[finite [dict get $across required_min]] && [finite [dict get $inside required_min]]} {
            set equivalent_min [expr {$budget_min + ([dict get $inside required_min] - $block_mean) \
              - ([dict get $across required_min] - $flat_mean)}]
          }
        }
        set used [dict exists $flat pins "$slice $port"]
        dict lappend records "$session $slice $group" [dict create port $port direction $direction used $used \
          flat_setup [dict get $across setup] flat_hold [dict get $across hold] \
          block_setup [dict get $inside setup] block_hold [dict get $inside hold] \
          flat_slew [dict get $across slew] block_slew [dict get $inside slew] \
          budget_max $budget_max budget_min $budget_min equivalent_max $equivalent_max equivalent_min $equivalent_min]
      }
    }
  }
}

# worst of each group: value and port
proc worst {records field side} {
  set best ""
  set where ""
  foreach record $records {
    set value [dict get $record $field]
    if {![finite $value]} {
      continue
    }
    if {$best eq "" || ($side eq "min" ? $value < $best : $value > $best)} {
      set best $value
      set where [dict get $record port]
    }
  }
  return [list $best $where]
}

proc margin {records side} {
  set best ""
  set where ""
  set found ""
  foreach record $records {
    set value [dict get $record equivalent_$side]
    if {![finite $value]} {
      continue
    }
    set budget [dict get $record budget_$side]
    set spare [expr {$side eq "max" ? $budget - $value : $value - $budget}]
    if {$best eq "" || $spare < $best} {
      set best $spare
      set where [dict get $record port]
      set found $value
    }
  }
  return [list $best $where $found]
}

# judgement
set problems {}
set tolerance 0.0005
dict for {key group_records} $records {
  lassign $key mode role slice group
  set timed_ports 0
  foreach record $group_records {
    if {[finite [dict get $record flat_setup]] || [finite [dict get $record flat_hold]]} {
      incr timed_ports
    }
  }
  set where "$group $slice $mode/$role"
  if {$timed_ports == 0 && $group in [dict get $timed $mode]} {
    dict lappend problems $group "$where: no timed path"
  }
  lassign [worst $group_records flat_setup min] value port
  if {[finite $value] && $value < 0} {
    dict lappend problems $group "$where: setup [number $value] ns at $port"
  }
  lassign [worst $group_records flat_hold min] value port
  if {[finite $value] && $value < 0} {
    dict lappend problems $group "$where: hold [number $value] ns at $port"
  }
  foreach side {max min} {
    lassign [margin $group_records $side] spare port value
    if {[finite $spare] && $spare < -$tolerance} {
      dict lappend problems $group \
        "$where: equivalent $side delay [number $value] ns at $port, [number [expr {-$spare}]] ns beyond the budget"
    }
  }
}
dict for {key figures} $resets {
  lassign $key mode role slice
  lassign $figures used share flat_setup block_setup
  if {$mode eq "func" || $mode eq "shift"} {
    if {![finite $flat_setup]} {
      dict lappend problems reset "reset $slice $mode/$role: no timed path"
    } elseif {$flat_setup < 0} {
      dict lappend problems reset "reset $slice $mode/$role: path delay slack [number $flat_setup] ns"
    }
    if {[finite $used] && [finite $share] && $used > $share + $tolerance} {
      dict lappend problems reset "reset $slice $mode/$role: the top takes [number $used] ns of its [number $share] ns"
    }
  }
}
if {![dict size $records]} {
  lappend failures "no port figures"
}

# report
set text {}
proc emit {args} {
  lappend ::text [join $args ""]
}
emit "siena_slice port budgets against flat timing of siena_acq"
emit "Generated by scripts/slice_budgets.tcl."
if {$run ne ""} {
  emit "Run: $run"
}
emit "Slice sessions: $slice_netlist, [string map {CORNER *} $slice_spef], $slice_sdc (in $out)"
emit "Flat sessions: $flat_out (top [lindex $flat_inputs 0], slice [lindex $flat_inputs 1] and both levels' SPEF)"
emit "Top layout for distances: $top_db"
emit ""
emit "Times in ns, distances in um. An equivalent delay is the input or output delay, counted from the slice's mean"
emit "clock arrival like the budgets, that would give the slice's own session the arrival (input) or required time"
emit "(output) that flat timing finds at the slice's boundary cells. Max is held to the budget's -max, min to its -min."
emit ""

emit "Budgets as the slice was hardened"
emit [format "%-6s %-7s %6s  %-17s %-17s" group dir ports "func max / min" "shift max / min"]
foreach group {bc cfg cmd cand scan} {
  foreach direction {input output} {
    set row {}
    set count 0
    foreach mode $modes {
      if {![dict exists $budgets "$group $direction $mode"]} {
        lappend row -
        continue
      }
      set pairs [dict values [dict get $budgets "$group $direction $mode"]]
      set maxima [lsort -unique [lmap pair $pairs { number [lindex $pair 0] }]]
      set minima [lsort -unique [lmap pair $pairs { number [lindex $pair 1] }]]
      lappend row "[join $maxima ,] / [join $minima ,]"
      set count [expr {max($count, [llength $pairs])}]
    }
    if {[lsort -unique $row] ne "-"} {
      emit [format "%-6s %-7s %6s  %-17s %-17s" $group $direction $count {*}$row]
    }
  }
}
foreach mode $modes {
  if {[dict exists $budgets reset $mode]} {
    lassign [dict get $budgets reset $mode] top_limit slice_limit
    emit "rst_n, $mode: at most [number $slice_limit] from the slice pin inside, [number $top_limit] from the top's\
      pin, so the top's part is [number [expr {$top_limit - $slice_limit}]]"
  }
}
emit ""

emit "Flat timing by group: func at the slow corner for setup and the fast corner for hold (scan in shift)"
emit [format "%-6s %-9s %9s %9s %9s %9s %9s %9s %9s %9s  %s" group slice setup "eq max" budget hold "eq min" budget \
  "slice su" "slice ho" verdict]
foreach group {bc cfg cmd cand scan} {
  set mode [expr {$group eq "scan" ? "shift" : "func"}]
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    if {![dict exists $records "$mode slow $slice $group"] || ![dict exists $records "$mode fast $slice $group"]} {
      continue
    }
    set slow [dict get $records "$mode slow $slice $group"]
    set fast [dict get $records "$mode fast $slice $group"]
    lassign [margin $slow max] spare_max port_max value_max
    lassign [margin $fast min] spare_min port_min value_min
    set budget_max [expr {[finite $spare_max] ? $value_max + $spare_max : ""}]
    set budget_min [expr {[finite $spare_min] ? $value_min - $spare_min : ""}]
    set verdict met
    foreach problem [expr {[dict exists $problems $group] ? [dict get $problems $group] : {}}] {
      if {[string match "$group $slice *" $problem]} {
        set verdict "NOT BORNE OUT"
      }
    }
    emit [format "%-6s %-9s %9s %9s %9s %9s %9s %9s %9s %9s  %s" $group $slice \
      [number [lindex [worst $slow flat_setup min] 0]] [number $value_max] [number $budget_max] \
      [number [lindex [worst $fast flat_hold min] 0]] [number $value_min] [number $budget_min] \
      [number [lindex [worst $slow block_setup min] 0]] [number [lindex [worst $fast block_hold min] 0]] $verdict]
  }
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {![dict exists $resets "func slow $slice"]} {
    continue
  }
  lassign [dict get $resets "func slow $slice"] used share flat_setup block_setup
  set verdict met
  foreach problem [expr {[dict exists $problems reset] ? [dict get $problems reset] : {}}] {
    if {[string match "reset $slice *" $problem]} {
      set verdict "NOT BORNE OUT"
    }
  }
  emit [format "%-6s %-9s %9s %9s %9s %9s %9s %9s %9s %9s  %s" rst_n $slice [number $flat_setup] [number $used] \
    [number $share] - - - [number $block_setup] - $verdict]
}
emit "The verdict covers all four sessions of the group (see below). setup and hold are the flat slacks through the"
emit "group, slice su and slice ho the slice's own slacks with its budgets at the same corners. For rst_n, eq max is"
emit "the top's part of the path delay from its pin and the budget the top's limit less the slice's."
emit ""
emit "In the tables by session, slew is the worst transition at the boundary cells in flat timing and alone the"
emit "same in the slice's own session, where its SDC's driving cell and load stand in for the top."
emit ""

foreach mode $modes {
  foreach {role corner} $corners {
    emit "Every group, $mode/$role"
    set columns "%-6s %-9s %5s %5s %5s %9s %-16s %9s %-16s %9s %-16s %9s %-16s %6s %6s"
    emit [format $columns group slice ports timed unused setup "" hold "" "eq max" "" "eq min" "" slew alone]
    foreach group {bc cfg cmd cand scan} {
      foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        if {![dict exists $records "$mode $role $slice $group"]} {
          continue
        }
        set group_records [dict get $records "$mode $role $slice $group"]
        set timed_ports 0
        set unused 0
        foreach record $group_records {
          if {[finite [dict get $record flat_setup]] || [finite [dict get $record flat_hold]]} {
            incr timed_ports
          }
          if {![dict get $record used]} {
            incr unused
          }
        }
        lassign [worst $group_records flat_setup min] setup setup_port
        lassign [worst $group_records flat_hold min] hold hold_port
        lassign [margin $group_records max] spare_max port_max value_max
        lassign [margin $group_records min] spare_min port_min value_min
        emit [format $columns $group $slice [llength $group_records] $timed_ports $unused [number $setup] $setup_port \
          [number $hold] $hold_port [number $value_max] $port_max [number $value_min] $port_min \
          [number [lindex [worst $group_records flat_slew max] 0]] \
          [number [lindex [worst $group_records block_slew max] 0]]]
      }
    }
    emit ""
  }
}

emit "Reset (rst_n): the top's part is the flat arrival at the slice's reset buffer less the slice's own wire to it"
emit [format "%-12s %-9s %9s %9s %11s %11s" session slice "top part" share "flat slack" "slice slack"]
dict for {key figures} $resets {
  lassign $key mode role slice
  lassign $figures used share flat_setup block_setup
  emit [format "%-12s %-9s %9s %9s %11s %11s" $mode/$role $slice [number $used] [number $share] [number $flat_setup] \
    [number $block_setup]]
}
emit "The reset has no hold check at either level (false path from the pin)."
emit ""

emit "Clock: midway between the early and late rising edge"
emit [format "%-12s %-9s %9s %9s %9s %9s %9s %9s" session slice "pin" "slice" "inside" "alone" "top" "slice-top"]
dict for {key figures} $clocks {
  lassign $key mode role slice
  lassign $figures pin flat_mean block_pin block_mean top_mean
  emit [format "%-12s %-9s %9s %9s %9s %9s %9s %9s" $mode/$role $slice [number $pin] [number $flat_mean] \
    [number [expr {[finite $pin] ? $flat_mean - $pin : ""}]] \
    [number [expr {[finite $block_pin] ? $block_mean - $block_pin : ""}]] [number $top_mean] \
    [number [expr {$flat_mean - $top_mean}]]]
}
emit "pin: arrival at the slice's clock input buffers in the flat session; slice: mean at the slice's flip-flops;"
emit "inside: the difference; alone: the same in the slice's own session; top: mean at the top's own flip-flops."
emit ""

emit "Top register to slice pin, routed top"
emit [format "%-9s %-6s %-6s %5s %5s %8s %8s %4s %5s  %s" slice group dir ends regs "mean" "max" rep logic "farthest"]
set geometry {}
if {[file exists $out/geometry.tsv]} {
  set channel [open $out/geometry.tsv]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lassign [split $line \t] slice port group direction register
      dict lappend geometry "$slice $group $direction" [split $line \t]
    }
  }
  close $channel
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach group {bc cfg cmd cand scan reset} {
    foreach direction {input output} {
      if {![dict exists $geometry "$slice $group $direction"]} {
        continue
      }
      set rows [dict get $geometry "$slice $group $direction"]
      set registers {}
      set logic 0
      set sum 0.0
      set far {0 "" ""}
      set repeaters 0
      foreach row $rows {
        lassign $row - port - - register - - - - distance count
        if {[string match "logic *" $register]} {
          incr logic
        }
        dict set registers $register 1
        set sum [expr {$sum + $distance}]
        if {$distance > [lindex $far 0]} {
          set far [list $distance $register $port]
        }
        set repeaters [expr {max($repeaters, $count)}]
      }
      emit [format "%-9s %-6s %-6s %5d %5d %8.1f %8.1f %4d %5d  %s" $slice $group $direction [llength $rows] \
        [dict size $registers] [expr {$sum / [llength $rows]}] [lindex $far 0] $repeaters $logic \
        "[lindex $far 1] to [lindex $far 2]"]
    }
  }
}
emit "An input is traced back from the slice pin, an output forward to every register or slice pin it reaches,"
emit "through buffers, inverters and delay cells. mean and max are Manhattan distances from the slice pin, rep the"
emit "most repeaters on the way, logic the ends that stop at a gate (the register behind it is not traced)."
emit ""

set reasons {}
if {[dict size $problems]} {
  emit "Budgets that flat timing does not bear out"
  dict for {group lines} $problems {
    set slices {}
    foreach line $lines {
      emit "  $line"
      lappend slices [lindex $line 1]
    }
    set slices [lsort -unique $slices]
    lappend reasons "$group ([expr {[llength $slices] == 4 ? "all four slices" : [join $slices {, }]}])"
  }
  emit ""
}
set setup_least ""
set hold_least ""
dict for {key group_records} $records {
  set setup_least [extreme min $setup_least [lindex [worst $group_records flat_setup min] 0]]
  set hold_least [extreme min $hold_least [lindex [worst $group_records flat_hold min] 0]]
}
dict for {key figures} $resets {
  set setup_least [extreme min $setup_least [lindex $figures 2]]
}
set slacks "flat slack across the boundary at least [number $setup_least] ns setup and [number $hold_least] ns hold"
set verdict [expr {[llength $failures] || [dict size $problems] ? "FAIL" : "PASS"}]
if {$verdict eq "PASS"} {
  set final "slice_budgets: PASS (every group within its budgets over 2 modes and 2 corners; $slacks)"
} elseif {[dict size $problems]} {
  set final "slice_budgets: FAIL ([join [list "not borne out: [join $reasons {, }]" $slacks {*}$failures] {; }])"
} else {
  set final "slice_budgets: FAIL ([join $failures {; }])"
}
emit $final
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $text \n]
close $channel
puts "report: $report"
puts $final
exit [expr {$verdict eq "PASS" ? 0 : 1}]
