# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Hold back a third of M7
# The blockages take the chip's tracks out of M7, and this keeps the router's plan from filling the rest where a
# blockage covers only part of a routing cell.
set_global_routing_layer_adjustment M7 $::env(MQA_M7_ADJUSTMENT)
