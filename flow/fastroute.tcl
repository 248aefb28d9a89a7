# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep Metal2 lightly used, where the cells' pins are reached. Metal3 carries most of the
# traffic out of the SRAM channels, whose mouths overflowed at 0.5. These figures serve the
# placer's routability estimate; global routing sets its own (flow/global_route_pre.tcl).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
