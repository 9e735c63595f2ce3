# signals on M2 to M7 above the M1 pins, the clock tree on M5 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# the last edges over capacity sat over the lowest pins of the tables next to the die's edge, where the macro
# straps on M5 and M6 leave few tracks and every edge still had free ones, so those layers keep a smaller reserve.
set_global_routing_layer_adjustment M5-M6 0.1
