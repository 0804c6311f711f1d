# Davao-TAS global routing layers

# Route clocks on Metal3 to Metal5, leaving Metal2 to the cells' pins
# Metal3 carries the strip registers' clock chains, since Metal5 in the
# strips is all supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Leave part of every layer to the detailed router: most on Metal2, where the
# cells' pins crowd it, and little on the upper layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
