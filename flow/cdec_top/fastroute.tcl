# Global routing layers and capacity
#
# The platform keeps a quarter of every layer's tracks back for detailed
# routing. At the top, M6 and M7 carry long nets and the drops onto the
# slices' pins, and no cell pins, so they keep back 15%, and the lower layers
# keep back 20%. With a quarter kept back on every layer, the beat bus drops
# over the slices' north edges and the register files' pin edges left 18 to
# 31 gcell edges one track over, each with free tracks, while the die as a
# whole used 8% of its tracks.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
