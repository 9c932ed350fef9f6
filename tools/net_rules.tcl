# ===========================================================================
# net_rules.tcl : per-net routing rules for the router
# ===========================================================================

# Nets held to a layer range in global and detailed routing
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Nets whose routed length may not pass a bound in um
proc bound_net_length {nets length} {
    set_net_routing -max_length $length $nets
}
