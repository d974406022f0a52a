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

# Hold is not repaired on the global route: with both corners loaded in
# this session the divided clock gets mixed latencies, and the flow chased
# a hold miss of -6.1 ns on eg_data that one-corner timing does not show.
# Hold was repaired mode by mode after the tree, and the ECO repairs it
# again on the extracted parasitics.
set ::env(HOLD_SLACK_MARGIN) -100
