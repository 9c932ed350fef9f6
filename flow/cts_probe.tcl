# ===========================================================================
# cts_probe.tcl : first clock tree on a copy of the placed design
# ===========================================================================

set probe_dir $::env(CTS_PROBE_DIR)

# Libraries at both corners
define_corners ss ff
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
foreach library [concat $::env(SLOW_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty -corner ss $library
}
# The SRAM has a typical view only, which stands in at both corners.
foreach library [concat $::env(FAST_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty -corner ff $library
}

read_db $::env(PLACE_DIR)/place.odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock trees
clock_tree_synthesis {*}$::env(CTS_ARGS)
detailed_placement
write_db $probe_dir/cts_probe.odb

# The port budgets count from the mean clock arrival, which the constraints
# find only once the trees are built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold with the trees, before any repair
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 3 > $probe_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 3 > $probe_dir/hold_ff.rpt
report_checks -path_delay min -scenes ff -format end -group_path_count 100 > $probe_dir/hold_ff_ends.rpt
report_checks -path_delay max -scenes ss -format end -group_path_count 100 > $probe_dir/setup_ss_ends.rpt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Insertion delay and skew by corner, with the derates of the SDC and
# without them
foreach derated {yes no} {
    if {$derated eq "no"} {
        unset_timing_derate
    }
    foreach corner {ss ff} {
        report_clock_latency -scenes $corner -digits 3 > $probe_dir/latency_${corner}_$derated.rpt
        report_clock_skew -setup -scenes $corner -digits 3 > $probe_dir/skew_${corner}_$derated.rpt
    }
}

# Summary
set summary [open $probe_dir/cts_probe.rpt w]
puts $summary "Clock trees of the placed design, before timing repair"
puts $summary ""
puts $summary [format "  Worst setup slack, ss         %7.3f ns" $setup_slack]
puts $summary [format "  Worst hold slack, ss and ff   %7.3f ns" $hold_slack]
puts $summary ""
puts $summary "Latency at register and macro clock pins (ns)"
puts $summary ""
puts $summary [format "  %-10s %-6s %-8s %9s %9s %9s" Clock Corner Derates Earliest Latest Spread]
foreach derated {yes no} {
    foreach corner {ss ff} {
        set stream [open $probe_dir/latency_${corner}_$derated.rpt]
        set text [read $stream]
        close $stream
        # First rise -> rise block of each clock
        foreach block [lrange [split [string map [list "\nClock " \x01] "\n$text"] \x01] 1 end] {
            set clock [lindex $block 0]
            regexp {(-?[\d.]+)\s+(-?[\d.]+) latency\s+(-?[\d.]+) skew} $block all earliest latest spread
            puts $summary [format "  %-10s %-6s %-8s %9s %9s %9s" $clock $corner $derated $earliest $latest $spread]
        }
    }
}
close $summary
