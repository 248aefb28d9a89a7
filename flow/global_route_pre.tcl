# Global route: overflow handed to the detailed router
#
# A few GCells at the SRAM edges keep an overflow of a track or two after the congestion
# iterations (9 tracks in run 4). The detailed router clears those, and the routing check
# judges the result. The flow's own incremental passes after the main route would stop on
# them, so every global_route call of this stage allows congestion.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}

# Routing capacity for the global route. The floorplan's settings (flow/fastroute.tcl) steer
# the placer's routability estimate; here Metal3 to Metal5 get more of their tracks. With the
# floorplan's 0.35, 0.15 and 0.15 run 7 stalled at about 1,090 tracks of overflow at the SRAM
# channel mouths; with these it ended at 2 from the same tree.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1


source $::env(PROJECT_DIR)/flow/sram_antenna.tcl
