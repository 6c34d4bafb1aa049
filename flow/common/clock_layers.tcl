# the clock layers that the floorplan set do not reach the global router of a later session
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
