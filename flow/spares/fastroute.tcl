# Global routing layers and capacity of release 2.1
# Release 2.0's reserve, 10 points less on Metal2 and Metal3. With the spare cells, the hub's gated
# trunks and the fenced units, global routing ended 2 to 30 tracks over the reserve on a few
# gcell edges, each of which still had free tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
