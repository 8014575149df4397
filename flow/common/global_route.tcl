# Clock nets from M3 up
#
# The port trees are matched in wire length, which holds their delay only
# while their hops keep to layers of about the same resistance, so the
# clock stays off M2 (46 ohm/um against M5's 19 as the flow estimates
# them). M3 stays open to it, since with the clock from M4 up the limiter's
# west edge, where the port trees leave the pin, ran out of vertical tracks
# on M5 in global routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M3-$::env(MAX_ROUTING_LAYER)
