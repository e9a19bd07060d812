# global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform keeps a quarter of every layer back. In the 12 um horizontal
# channel at the crossbar's spokes that left global routing short by some
# 8,000 tracks over edges where the detailed router still found free ones,
# so only a tenth is kept back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
