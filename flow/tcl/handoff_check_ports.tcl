# Port timing of one level at one corner, from its netlist or from its Liberty model, for scripts/check_handoff.py (sta)

set role $::env(PORTS_ROLE)
set level $::env(PORTS_LEVEL)
set corner $::env(PORTS_CORNER)
set views $::env(PORTS_VIEWS)
set table [open $::env(PORTS_TABLE) w]

# design
if {$role eq "flat"} {
  foreach lib $::env(PORTS_LIBRARIES) {
    read_liberty $lib
  }
  # At the top, every slice instance is timed through the slice's own netlist and parasitics.
  if {$level eq "siena_acq"} {
    read_verilog $views/siena_slice/siena_slice.v
  }
  read_verilog $views/$level/$level.v
  link_design $level
  read_spef $views/$level/${level}_$corner.spef
  set slices [get_cells -quiet -filter "ref_name == siena_slice" *]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $views/siena_slice/siena_slice_$corner.spef
  }
  puts $table "instances\t[llength [get_cells -hierarchical *]]\t[llength $slices]"

  # Every driver with a load must be annotated. Unused SRAM outputs have no load and no wire.
  set report [file rootname $::env(PORTS_TABLE)]_unannotated.rpt
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set unannotated {}
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    # A port's net has the port's name, and an unconnected pin's net is NULL.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$pin eq "" && $net eq ""} {
      lappend unannotated $name
    } elseif {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  close $channel
  puts $table "unannotated\t[llength $unannotated]\t[lindex $unannotated 0]"
} else {
  read_liberty $views/$level/${level}_$corner.lib
  read_verilog $::env(PORTS_WRAPPER)
  link_design ${level}_model
}

# constraints
# The functional mode's clock and exceptions, with the conditions that
# write_timing_model works under: no drivers, loads, derates or uncertainty,
# and every other port at the clock edge. The clock is propagated, which
# leaves the model's clock pin at zero latency.
# The bound on rst_n ignores clock latency, which a model's setup arc, taken
# against the clock pin, has already counted in. The port is therefore timed
# here as a plain synchronous input in both sessions.
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_max_delay {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 0
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
set data_inputs {}
foreach port [all_inputs] {
  if {[get_property $port full_name] ne "clk"} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# ports
# Each line holds a port's worst setup and hold slack, from an input or to an output, or "-" for none.
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}
foreach port $data_inputs {
  puts $table "input\t[get_property $port full_name]\t[worst_slack max -from $port]\t[worst_slack min -from $port]"
}
foreach port [all_outputs] {
  puts $table "output\t[get_property $port full_name]\t[worst_slack max -to $port]\t[worst_slack min -to $port]"
}
puts $table "end"
close $table
