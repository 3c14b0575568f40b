# nets held to a range of routing layers, by the router's own setting for each net
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
