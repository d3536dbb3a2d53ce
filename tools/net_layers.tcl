# Routing layers of chosen nets

# Keep each net to a range of layers in the router and the repairs
proc route_on_layers {layers nets} {
  foreach net $nets {
    set_net_routing -layers $layers $net
  }
}
