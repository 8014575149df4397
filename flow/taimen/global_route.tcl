# M7 open over the partitions, clock nets from M4 up

# The global router blocks a block's area on the top routing layer when the
# layer under it is obstructed there, as a layer that no via can reach. M7
# over the partitions is reached along M7 itself from the channels, so M8 is
# put in range at no capacity: M7 stays open, and no wire goes on M8.
#
# The tree is built and balanced with clock wires at M5's resistance. Left
# on M2 to M7, the router put three quarters of their length on M2 and M3
# (35 ohm/um on average against M5's 19). The mean arrival at SS came 68 ps
# later than the tree's estimate, and u_slice3 55 ps further from it.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# Repair buffers, as after the clock tree
source $::env(TOP_DIR)/hold_buffers.tcl
