# ===========================================================================
# clock_eco.tcl : clock trees balanced on extracted wires
# ===========================================================================

# Rounds that lose skew or slack are taken back, with their wiring. Only
# the slow corner's rules are extracted, which is where the skew is set.
repair_clock_tree {*}$::env(CLOCK_REPAIR_ARGS) \
    -extract_args [list -ext_model_file $::env(RCX_MAX_RULES)] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                      -top_routing_layer $::env(MAX_ROUTING_LAYER)]
