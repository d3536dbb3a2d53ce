# Global route settings

source [file join [file dirname [info script]] padding.tcl]

# Leave room on the lower layers for the detailed router
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep the clock trunk on met3 and met4
foreach net [get_nets -quiet {clk clock_trunk_* clock_tap_* clock_gate_feed}] {
  set_net_routing -layers met3-met4 $net
}

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
