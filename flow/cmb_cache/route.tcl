# ----------------------------------------------------------------------------
# route.tcl
# Top global-route layers and capacity adjustments
# ----------------------------------------------------------------------------

# Sourced just before each global route and never before placement, because
# the placer reads the adjustments too and would swell its cells for them.
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# Share of each layer's tracks kept from global routing. M1 and M2 carry the
# cells' pins, rails and short hops; M4 and M6 give the spine's through
# wires 70 % of their tracks, the share that the band height was sized for.
set_global_routing_layer_adjustment M1 0.90
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.30
set_global_routing_layer_adjustment M7 0.30
