# Router commands the layout scripts call by their own names

# Keep nets on a range of routing layers, pin access aside
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers {*}$nets
}
