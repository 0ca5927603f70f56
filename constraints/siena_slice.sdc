# SIENA-ACQ correlator slice, modes func and shift

# mode
# Sign-off names the mode in SIGNOFF_MODE. The flow names none and gets func with scan_en left free.
set mode func
set scan_held 0
foreach name {::SIGNOFF_MODE ::env(SIGNOFF_MODE)} {
  if {[info exists $name]} {
    set mode [set $name]
    set scan_held 1
    break
  }
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE is $mode, not func or shift"
}

# main clock
set clk_period 10.016
if {$mode eq "shift"} {
  set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan pins
if {$scan_held} {
  # Sign-off holds scan_en and scan_mode in each mode (0 in func, 1 in shift).
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en scan_mode}]
} else {
  # The flow leaves scan_en free, so that shift paths get hold repair at the functional period too. scan_mode
  # is static through a test and only selects the reset bypass, so it stays at 0.
  set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# boundary budget
# Of the 9.7 ns that a 10.016 ns period leaves after 0.3 ns of uncertainty, the top takes 6.0 ns for its
# register and the wire along the strip, and the slice keeps 3.7 ns. Every input goes straight into a flop
# and every output comes straight from one, so 3.7 ns is ample. Shift gives the top 10 ns, as at its pins.
set boundary_budget 6.0
if {$mode eq "shift"} {
  set boundary_budget 10.0
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast, configuration and commands
set data_inputs [get_ports {bc_* cfg_* cmd_*}]
set_input_delay {*}$outside -max $boundary_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# candidate results
set_output_delay {*}$outside -max $boundary_budget [get_ports cand_*]
set_output_delay {*}$outside -min 0.0 [get_ports cand_*]

# scan ports
set_input_delay {*}$outside -max $boundary_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $boundary_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# rst_n is the top's raw reset pin and reaches flops only through the slice's own reset synchronizer and, with
# scan_mode high, its bypass. A quarter period from the pin keeps the slice's share inside the top's half
# period, and the zero input delay only gives the bound its start.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay [expr {$clk_period / 4}] -ignore_clock_latency -from [get_ports rst_n]
# No hold check, since the release has no fixed relation to clk. The synchronizer retimes it, and in shift the
# pin is held high.
set_false_path -hold -from [get_ports rst_n]
