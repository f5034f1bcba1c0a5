# the upper layers carry the lane buses and give up less capacity than the pin layers
set_global_routing_layer_adjustment M2-M3 $::env(LOWER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M4-M7 $::env(UPPER_LAYER_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
