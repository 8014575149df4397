# Clock nets from M4 up
#
# The port trees are matched in wire length, which holds their delay only
# while their hops keep to layers of about the same resistance. Left on M2
# to M6, the router may take a hop onto M2 or M3, at about twice M5's
# resistance per um, as it did with the top's clock before its own limit.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
