# Routing capacity for global routing
#
# Placement reads the 30% reserve of flow/fastroute.tcl on every layer, so that it spreads
# cells wherever routing would be tight. Global routing takes the capacity that detailed
# routing was seen to fill. On run 27, in the gcells where global routing overflowed the
# 30% reserve, detailed routing filled Metal3 to a median of 78% of its tracks, Metal5 to
# 70% and Metal4 to 91%, and up to 100% in the busiest tenth, with no violation left.
# Metal2, where the cells' pins are reached, was filled to a median of 55%. So Metal2
# keeps its 30% reserve and Metal3 to Metal5, which hold no pins, keep 15%.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-Metal5 0.15
