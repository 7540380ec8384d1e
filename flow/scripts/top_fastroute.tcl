# The top's routing use is about 13%, so its reserves are lower than the partition's. With the partition's
# 0.65 on Metal2 and 0.5 on Metal3, repair buffers by a partition's pins overflowed two gcells of the spine
# after repair (GRT-0116, run T4).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
