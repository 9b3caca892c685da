# ==============================================================================
# fastroute.tcl  Routing layers
# ==============================================================================

# Signals stay on met1 to met4. met5 carries only the supply straps.
set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
