# ----------------------------------------------------------------------------
# layers.tcl
# Top global-route layers and capacity adjustments
# ----------------------------------------------------------------------------

# Sourced just before each global route and never before placement, because
# the placer reads the adjustments too and would swell its cells for them.
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# Share of each layer's tracks kept from global routing, for the detailed
# router. M2 carries the short hops to the cells' pins on M1, so it keeps
# most. Above them a quarter is kept, as on the platform and in the
# slice. The band was sized for its through wires to take 40 % of the M4
# and M6 tracks, which leaves 35 % to the band's own nets.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25
