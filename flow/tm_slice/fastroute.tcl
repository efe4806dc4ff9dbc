# ============================================================================
# fastroute.tcl -- slice routing layers and global route reserves
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The spine's buses cross the line between each side and the centre on the
# horizontal layers of the arm alone, and there the stock reserve of a
# quarter of the tracks leaves fewer tracks than nets, and so do the layers
# over the link macros. M2 keeps that reserve for the rails and pin access of
# the cells, the layers above keep 10 %.
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3-M7 0.10
