# Routing layers, and the capacity that placement reads: a 30% reserve on every layer, so
# that routability-driven placement spreads cells wherever routing would be tight. Global
# routing takes its own capacity (flow/global_route.tcl).

set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5
