# Global routing layers and their reserve

# Detailed routing is slowed most by a crowded Metal2, where the cell pins
# are, so Metal2 and Metal3 keep more of their tracks back at global route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
