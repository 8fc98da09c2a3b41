# Global routing layers and capacity
#
# The platform keeps a quarter of every layer's tracks back for detailed
# routing. The top uses 7% of its tracks, and only the columns of the register
# files are crowded, where the beat bus passes between the slices' north edges
# and the files, or over the files on M6. The lower layers keep back 15%, and
# M6 and M7, which carry no cell pins, 10%. With 20% and 15% the route ended
# with 7 to 18 gcell edges one track over, each with free tracks.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
