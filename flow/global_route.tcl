# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# Leave room on the lower layers for the detailed router
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep the clock spine's nets on met3 and met4
# Each name in CLOCK_LAYER_NETS must match a net, so that a renamed spine
# cannot drop out of the list unseen.
source $::env(NET_LAYERS_HOOK)
foreach pattern $::env(CLOCK_LAYER_NETS) {
  set nets [get_nets -quiet $pattern]
  if {![llength $nets]} {
    utl::error FLW 991 "CLOCK_LAYER_NETS: no net matches $pattern"
  }
  route_on_layers met3-met4 $nets
}

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
