# Global routing layers and their reserve

# A reserve of 0.65 on Metal2 and 0.5 on Metal3 left global routing still
# removing overflow after 14 extra rounds and 15 minutes. With 0.3 on Metal2
# and Metal3 and 0.15 above, 76 gcells still overflowed after 30 rounds, all
# horizontal, on Metal3 and Metal5 in the north bank channel. The horizontal
# layers there carry the bank crossbar, so they keep less in reserve.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

