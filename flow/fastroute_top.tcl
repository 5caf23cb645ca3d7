# Global routing layers and capacity of the top
# The quads' east pins stand two to a track pitch on M4 and M6, and every
# one is reached within the gcell that straddles the quad's edge. At the
# platform's 25% reserve those gcells overflow while their tracks are free.
# At 15% routing still ended 10 to 16 tracks over, each a single track on a
# pin edge with free tracks, and detailed routing left no violation in any
# top run; the top keeps 10%, where 5 remain.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
