# SIENA-ACQ correlator slice: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the slice's estimate of 17,000

[limits]
ir_drop_pct = 1.5                  # the 3% per rail is shared with the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline fixed at RTL freeze: 874.56 x 933.66 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 816600
