# ROUTING LAYERS
# Signals may use Metal1 up to the level's top layer (TopMetal1 in the
# partition, TopMetal2 at the top). Metal1 carries the rails and cell pins,
# so the router gets little of it; Metal2 and Metal3 are derated to keep
# detailed routing fast.
set_routing_layers -signal Metal1-$::env(FLOW_TOP_LAYER) -clock Metal2-$::env(FLOW_TOP_LAYER)
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(FLOW_TOP_LAYER) 0.15
