#==============================================================================
# fastroute.tcl : EQIC global routing layers and capacity
#==============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the cell pins and Metal3 their escapes, so global routing
# leaves more of their tracks to detailed routing there. Metal3 keeps back
# 40%, not half: the overflow left over the lanes was horizontal and mostly
# on Metal3, and detailed routing still ended clean at this value.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
