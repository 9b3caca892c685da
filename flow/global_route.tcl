# ==============================================================================
# global_route.tcl  Routing resources ahead of global routing
# ==============================================================================

source $::env(WMP_ROOT)/flow/padding.tcl

# The placer reads the flow's mild adjustment (fastroute.tcl). The router gets
# more headroom on the lower layers, which carry the cells' pins and most
# short nets, so that detailed routing finds space where global routing
# put the wires.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
