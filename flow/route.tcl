# ===========================================================================
# route.tcl : global route, repair, antennas, detailed route and fill
# ===========================================================================

set route_dir $::env(ROUTE_DIR)

source flow/corners.tcl
source $::env(NET_RULES_TCL)
read_db $::env(CTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]
# Reset chains are repaired to a tighter bound, as in the clock tree stage.
set_max_delay $::env(RESET_REPAIR_BOUND) -ignore_clock_latency -from [get_ports rst_*]
source $::env(RC_TCL)
source flow/signoff_parasitics.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Number of places named in a report file
proc count_lines {file pattern} {
    if {![file exists $file]} {
        return 0
    }
    set stream [open $file]
    set count [regexp -all -line $pattern [read $stream]]
    close $stream
    return $count
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Trunk lengths
# A trunk net that detours round a crowded macro channel arrives late, which
# the tree built on placement estimates cannot foresee. Each trunk net is
# held to a length near its pins' span, so that it is routed first and gives
# way last.
set trunk_bounds 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    bound_net_length [get_nets [$net getName]] [expr {$::env(TRUNK_LENGTH_FACTOR) * $span + 50.0}]
    incr trunk_bounds
}
puts "route: $trunk_bounds trunk nets held to $::env(TRUNK_LENGTH_FACTOR) times their span plus 50 um"

# Reset trunks on their layers
hold_net_layers [get_nets rst_*_trunk_*] $::env(RESET_TRUNK_LAYERS)

global_route -congestion_report_file $route_dir/congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt

estimate_parasitics -global_routing
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 3 > $route_dir/global_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $route_dir/global_hold_$corner.rpt
}
set global_figures {}
foreach corner {ss ff} {
    lappend global_figures [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
# Antenna repair puts repeaters at the far ends of long nets, which can
# leave the driver a slew over its limit.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10 {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement
global_route -end_incremental
check_placement

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $route_dir/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
set drc_count [count_lines $route_dir/route_drc.rpt {^\s*violation type}]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set antenna_count [check_antennas -report_file $route_dir/antennas.rpt]

write_db  $route_dir/route.odb
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $route_dir/route.v

# ---------------------------------------------------------------------------
# Extraction and timing
# ---------------------------------------------------------------------------

# Reports judge the constraints' own reset bound.
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
read_signoff_parasitics $route_dir/route.def $route_dir/ss.spef $route_dir/ff.spef

foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 3 > $route_dir/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $route_dir/hold_$corner.rpt
    report_checks -path_delay max -scenes $corner -format end -slack_max 0 -group_path_count 1000 \
        > $route_dir/setup_ends_$corner.rpt
    report_checks -path_delay min -scenes $corner -format end -slack_max 0 -group_path_count 1000 \
        > $route_dir/hold_ends_$corner.rpt
    report_clock_skew -setup -scenes $corner -digits 3 > $route_dir/skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $route_dir/electrical.rpt
report_design_area > $route_dir/area.rpt

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set summary [open $route_dir/route_summary.rpt w]
puts $summary "Routing of $::env(DESIGN)"
puts $summary ""
puts $summary "  Global route, estimated parasitics"
lassign $global_figures setup_ss hold_ss setup_ff hold_ff
puts $summary [format "    Setup slack ss %7.3f ns   ff %7.3f ns" $setup_ss $setup_ff]
puts $summary [format "    Hold slack  ss %7.3f ns   ff %7.3f ns" $hold_ss $hold_ff]
puts $summary "    Gcells over the reduced capacity  [count_lines $route_dir/congestion_repair.rpt {violation type}]"
puts $summary ""
puts $summary "  Detailed route, extracted parasitics"
foreach corner {ss ff} {
    puts $summary [format "    Setup slack %s  %7.3f ns   TNS %9.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
    puts $summary [format "    Hold slack  %s  %7.3f ns   TNS %9.3f ns" $corner \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $summary "    Router DRC violations    $drc_count"
puts $summary "    Antenna violations       $antenna_count"
set stream [open $route_dir/area.rpt]
puts $summary "    [string trim [read $stream]]"
close $stream
close $summary
