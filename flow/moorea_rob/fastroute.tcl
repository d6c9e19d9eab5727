# Global routing layers and capacity

# The platform keeps a quarter of every layer's tracks back. At the top the wires are long
# and sparse (about a tenth of the tracks), and the only crowding is at the partitions'
# top-interface pins, where the detailed router has room, so a tenth is kept back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
