# ------------------------------------------------------------------------------
# global_route_pre.tcl
# Layer adjustments for global routing
# ------------------------------------------------------------------------------

# The first full route left three quarters of its 12,840 first-pass
# violations on M2 (end-of-line keep-outs at the cell pins), while global
# routing had loaded M2 to 28% and M4 to M6 to 4 to 12%. M2 and M3 are
# therefore derated, so that the longer connections climb to M4 and above.
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.15
