# Global routing layers and capacity
#
# The platform keeps a quarter of every layer's tracks back for detailed
# routing. The top uses 7% of its tracks, and only the strip between the
# slices' north edges and the register files is crowded, where the beat bus
# runs east and west, or crosses the files on M6. The lower layers keep back
# 15% and M7 10%. M6 carries no cell pins and is used on 6% of its tracks, so
# it keeps nothing back. With 10% or 5% on M6 the routes after repair ended
# with 2 to 23 gcell edges one track over in that strip, each with free tracks.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
