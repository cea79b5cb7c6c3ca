# ROUTING LAYERS
# Signals may use Metal1 up to the level's top layer (TopMetal1 in the
# partition, TopMetal2 at the top). Metal1 carries the rails and cell pins,
# so the router gets little of it.
set_routing_layers -signal Metal1-$::env(FLOW_TOP_LAYER) -clock Metal2-$::env(FLOW_TOP_LAYER)

# GLOBAL-ROUTE ADJUSTMENTS
# Share of each layer's tracks held back from global routing: Metal1,
# Metal2, Metal3, and every layer above. The partition derates Metal2 and
# Metal3 to keep its detailed routing fast. The top's cells sit in the spine
# only, where every bus between the partitions, the loop and the ports must
# pass, and the partitions leave it nothing below TopMetal2; with the
# partition's figures the spine overflowed by 910 after ten iterations, with
# these by 135 (run record r10).
set adjustments [dict get {
  mar_despreader {0.8 0.65 0.5 0.15}
  mar_bank {0.8 0.4 0.3 0.1}
} $::env(FLOW_DESIGN)]
lassign $adjustments metal1 metal2 metal3 above
set_global_routing_layer_adjustment Metal1 $metal1
set_global_routing_layer_adjustment Metal2 $metal2
set_global_routing_layer_adjustment Metal3 $metal3
set_global_routing_layer_adjustment Metal4-$::env(FLOW_TOP_LAYER) $above
