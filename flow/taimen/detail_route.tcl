# Signals up to M7, clock nets from M4

# Global routing had M8 in range only to keep M7 open over the partitions
set_routing_layers -signal M2-M7 -clock M4-M7
