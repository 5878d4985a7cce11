# Tau slice routing layers

# Signals on M2 to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate every layer as the platform does, and M7 by a further third for the reserved tracks
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.50
