# Worst setup slack of the broadcast pipeline's four stages, flat, at the slow corner in func (sta)

set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "broadcast_stages: FAIL ($message)"
  exit 1
}

set top_netlist [setting FLAT_TOP_NETLIST build/signoff/siena_acq/layout/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/signoff/siena_slice/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF build/signoff/siena_acq/parasitics/slow_1p08V_125C.spef]
set slice_spef [setting FLAT_SLICE_SPEF build/signoff/siena_slice/parasitics/slow_1p08V_125C.spef]
foreach path [list $top_netlist $slice_netlist $top_spef $slice_spef] {
  if {![file exists $path]} {
    fail "no $path"
  }
}

# libraries and design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_liberty views/rx_adc_slow_1p08V_125C.lib
read_verilog $slice_netlist
read_verilog $top_netlist
link_design siena_acq
read_spef $top_spef
foreach slice [get_cells -filter "ref_name == siena_slice" *] {
  read_spef -path [get_full_name $slice] $slice_spef
}
set ::env(SIGNOFF_MODE) func
read_sdc constraints/siena_acq.sdc
set_propagated_clock [all_clocks]

# stages
# The history banks' read data go to the register rows along their pin
# edges, the rows to the central broadcast register, that to the two wing
# registers, and the wings to every slice's input registers.
proc registers_named {args} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist" *]
set rows [registers_named {u_history.gen_bank\[*\].row\[*}]
set central [registers_named {u_replay/central_*}]
set wings [registers_named {u_replay/west_word*} {u_replay/east_word*}]
foreach {name group} [list banks $banks rows $rows central $central wings $wings] {
  if {[llength $group] == 0} {
    fail "no $name cells"
  }
}
set stages [list \
  "bank to register row (history)" [list -from $banks -to $rows] \
  "register row to central register" [list -from $rows -to $central] \
  "central register to wing register" [list -from $central -to $wings] \
  "wing register to slice input" [list -from $wings -through [get_pins {u_slice*/bc_*}]]]
foreach {stage options} $stages {
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path for $stage"
  }
  set path [lindex $paths 0]
  puts [format "%-36s %8.3f ns  %s to %s" $stage [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
