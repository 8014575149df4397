# Clock nets on M5 and M6
#
# The port trees are matched in wire length, which holds their delay only
# while every hop takes the same layers. Routed on M3 to M6, a slice's
# chains took M3 (36 ohm/um as the flow estimates it) or M6 (12 ohm/um) as
# the router found room, and the port registers' spread grew from 6.6 ps at
# the tree stage to 39.2 ps at SS on the extracted wires (s48). On M5 and
# M6 alone every hop runs vertically on M5 and horizontally on M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
