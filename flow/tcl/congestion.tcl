# Global routing of a placed stage, for its congestion only (nothing is saved)

source flow/tcl/open.tcl
open_stage $::env(REPORT_STAGE)

# Layer adjustments meant for routing: Metal2 is left mostly to pin access.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

global_route -verbose -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt
