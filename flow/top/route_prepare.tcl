# Top-level settings ahead of global routing

# Clock nets on Metal4 to TopMetal1
# Routed on any layer, the gated accumulator clocks wandered on Metal2 and
# Metal3 through the congested accumulator channels: one net of 860 um
# half-perimeter took 4,524 um of guides and 2.56 ns of wire delay at the fast
# corner, so hold read -2.19 ns at global routing. On Metal4 and Metal5 alone
# they could not cross an SRAM or a slice from south to north, since Metal4 is
# blocked there and Metal5 runs east-west, and went round slice 1 instead
# (3,704 um of guides for five flops). TopMetal1 runs north-south over both.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1

# Antenna cells at the slice boundary
# The slice abstract carries no antenna areas, so the router cannot see a long
# top-level wire that ends on a slice input, or one that a slice output drives
# into a top-level gate. global_route.tcl puts a diode beside each such pin
# ahead of routing, as beside the SRAMs' inputs (flow/tcl/diodes.tcl).

# Congestion rounds
# With 1,796 hold buffers from the tree stage, thirty rounds left 50 of
# overflow on Metal3 and Metal5 under slice 1's east end, and the antenna
# repair's incremental reroute then ran for over 25 minutes without ending.
set ::env(ROUTE_CONGESTION_ITERATIONS) 60

# Setup margin at global routing
# With wire values fitted to the extraction, the global-route estimate of the
# release layout read -2.52 ns on its worst path against -2.97 ns extracted
# (runs/top_closure.rst, fifth pass). Setup is repaired here with 0.3 ns in
# hand, so that the ECO takes a residue.
set ::env(SETUP_SLACK_MARGIN) 0.3
