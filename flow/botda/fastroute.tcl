# ------------------------------------------------------------------------------
# fastroute.tcl : global routing layers and capacity of the top
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The spine's logic meets the north band only through the two channels
# beside the north SRAM. With the partition's reserve on Metal2 and Metal3
# (0.65 and 0.50) the global route sent nets there round a partition, up to
# 5 mm, so the top keeps a smaller reserve.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
