# SIENA-ACQ top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                      # twice the top's own estimate of 10,000

[limits]
ir_drop_pct = 1.5                  # the 3% per rail is shared with the slice

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]
macro_mw.rx_adc = 26.4             # the ADC's 22 mA at 1.2 V

# main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.016
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# result port
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# register port, trigger and the rest
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: one fine pass replays 48 symbols at five samples a cycle
[[goal]]
figure = "bench_fine_pass_cycles"
max = 4877

# outline fixed at RTL freeze: 5,223.84 x 1,364.58 um at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7128400
