# ===========================================================================
# clock_eco.tcl : clock trees balanced on extracted wires
# ===========================================================================

# repair_clock_tree extracts the routed design with the tool's own
# extract_parasitics at the start and after each round, and judges the round
# on those parasitics and on the faults that the extraction finds. While it
# runs, that command is followed by the flow's read_signoff_parasitics, whose
# files replace the tool's parasitics of every net, so that rounds are judged
# at both corners as the sign-off command extracts. Rounds that lose skew or
# slack are taken back, with their wiring.
rename extract_parasitics pnr_extract_parasitics
set clock_eco_extractions 0
proc extract_parasitics {args} {
    pnr_extract_parasitics {*}$args
    incr ::clock_eco_extractions
    read_signoff_parasitics $::eco_dir/clock_eco.def $::eco_dir/clock_eco_ss.spef $::eco_dir/clock_eco_ff.spef
}

try {
    repair_clock_tree {*}$::env(CLOCK_REPAIR_ARGS) \
        -extract_args [list -ext_model_file $::env(RCX_MAX_RULES)] \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                          -top_routing_layer $::env(MAX_ROUTING_LAYER)]
} finally {
    rename extract_parasitics {}
    rename pnr_extract_parasitics extract_parasitics
}

# A tool that no longer calls the command by name would judge its rounds on
# its own extraction unseen.
if {$clock_eco_extractions == 0} {
    error "clock_eco: repair_clock_tree read no parasitics from the sign-off extraction"
}
puts "clock_eco: $clock_eco_extractions extractions as for sign-off"
