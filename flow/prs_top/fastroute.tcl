# The top's channels are 10.8 um wide and carry the table buses as long straight wires with few cell pins
# to reach, so the horizontal layers keep more of their tracks for global routing than the platform's
# quarter. The routed top of run F2 used 76% of the M4 tracks and 61% of the M6 tracks in the channel
# under lane 1, where those buses turn to the table pins, with no violation after detailed routing; with
# the platform's quarter, global routing overflowed there by 2,340. M7 crosses the partitions with the
# links and keeps the platform's figure.
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
