# SIENA-ACQ top level, modes func and shift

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

# ADC interface
# The ADC's Liberty times cfg against its clk pin and launches dout from it, so the capture and launch
# registers in u_capture need nothing here.
if {[llength [get_lib_cells -quiet */rx_adc]]} {
  # Its views carry the latest dout at each corner, because OpenSTA keeps one clock-to-output arc per pin pair.
  # The earliest is 1.6/3.8 of the latest at every corner (1.6 ns slow, 0.9 ns fast), so its early cell
  # derate is that ratio times the 0.95 of every other cell.
  set_timing_derate -early -cell_delay 0.40 [get_lib_cells */rx_adc]
}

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
# adc_vin_* are analog and run straight to the ADC's pins, which have no arcs, so they get no driver or delay.
set digital_inputs [get_ports {clk rst_n reg_req reg_write reg_addr* reg_wdata* trig_sof res_ready}]
lappend digital_inputs {*}[get_ports {scan_en scan_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
set_load 0.010 [all_outputs]

# budgets by mode
if {$mode eq "func"} {
  set register_budget 4.0
  set result_budget 5.0
  set scan_budget 4.0
} else {
  set register_budget 10.0
  set result_budget 10.0
  set scan_budget 10.0
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# register port and trigger
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* trig_sof}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max $register_budget $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max $register_budget $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# result port
set_input_delay {*}$outside -max $result_budget [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max $result_budget [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data*}]

# scan ports
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# rst_n is asynchronous and reaches flops only through the reset synchronizers and, with scan_mode high,
# their bypass. Its delay from the pin is bounded to half a period, without clock latency, and the
# zero input delay only gives the bound its start.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay [expr {$clk_period / 2}] -ignore_clock_latency -from [get_ports rst_n]
# No hold check, since the release has no fixed relation to clk. The synchronizers retime it, and in shift the
# pin is held high.
set_false_path -hold -from [get_ports rst_n]
