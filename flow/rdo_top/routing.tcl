# Most of the strip's wiring runs east to west, and over the banks only
# Metal5 is open, so the horizontal layers keep less capacity in reserve for
# the detailed router than in the partition.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
