# ===========================================================================
# cts.tcl : clock trees and timing repair at both corners
# ===========================================================================

set cts_dir $::env(CTS_DIR)

source flow/corners.tcl
read_db $::env(PLACE_DIR)/place.odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
source flow/clock_nets.tcl

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Spare flops stay out of the trees' balance (spare_clocks.tcl).
foreach inst [$block getInsts] {
    if {[string match spare_*_sdfrtp_1 [$inst getName]]} {
        [$inst findITerm CLK] disconnect
    }
}

# The trunk rule below is given by net, so the tree builder adds none.
estimate_parasitics -placement
clock_tree_synthesis {*}$::env(CTS_ARGS) -apply_ndr none

# Trunk rule
# Every net of the core tree that drives only tree cells belongs to its trunk.
create_ndr -name clock_trunk \
    -width   [list met3 $::env(CTS_TRUNK_WIDTH) met4 $::env(CTS_TRUNK_WIDTH)] \
    -spacing [list met3 $::env(CTS_TRUNK_SPACING) met4 $::env(CTS_TRUNK_SPACING)]

set trunk_nets {}
foreach clock $::env(CTS_TRUNK_CLOCKS) {
    foreach net [clock_tree_nets $block $clock] {
        if {![drives_sink $net]} {
            lappend trunk_nets $net
        }
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Lane trees in their bands
# Tree cells join no region, so each lane's buffers are put into its band's
# group, which legalization keeps them inside.
foreach lane {0 1 2 3} {
    set group [$block findGroup lane$lane]
    foreach inst [clock_tree_cells $block lane${lane}_clk] {
        $group addInst $inst
    }
}

# Spare flops on the nearest leaf
source flow/spare_clocks.tcl

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the constraints
# find only once the trees stand.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Repair runs with scan_en and scan_mode free, so that the shift paths and
# the reset bypass of shift mode are repaired along with the functional ones.
unset_case_analysis [get_ports {scan_en scan_mode}]

# The reset pins reach the far lane bands through about 3 mm of buffered
# wire, which placement estimates read short. Repair works to a tighter
# bound than the constraints' 6 ns, so that the routed chains keep it.
set_max_delay $::env(RESET_REPAIR_BOUND) -ignore_clock_latency -from [get_ports rst_*]

# Reset nets
# Placement buffered the reset nets for slew alone, because the functional
# mode times no path through the reset bypass of shift mode, and each repair
# added buffers beside the last ones. Those chains are taken out, down to the
# first cell that is not a buffer, so that repair builds each net for its
# 6 ns bound. The buffers on the port nets stay, because every port must
# meet a buffer.
source flow/reset_nets.tcl
set reset_buffers [dict get [reset_trees $block] buffers]
# An empty list would take out every buffer of the design.
if {[llength $reset_buffers] > 0} {
    remove_buffers {*}$reset_buffers
}
# Repair may drop a port buffer once the chain behind it is gone, so the
# port nets are kept as they are.
set_dont_touch [get_nets -of_objects [get_ports rst_*]]

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 {*}$::env(REPAIR_DESIGN_ARGS)

# The lane inputs count from laneK_clk at its pin, so hold repair puts delay
# cells behind each lane port to cover the lane tree's insertion delay.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area > $cts_dir/cts_area.rpt
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 3 > $cts_dir/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $cts_dir/hold_$corner.rpt
    report_clock_skew -setup -scenes $corner -digits 3 > $cts_dir/skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $cts_dir/cts_electrical.rpt

set band_misses 0
foreach lane {0 1 2 3} {
    set box [[lindex [[$block findRegion lane$lane] getBoundaries] 0] getBox]
    foreach inst [clock_tree_cells $block lane${lane}_clk] {
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            incr band_misses
        }
    }
}

write_db $cts_dir/cts.odb
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $cts_dir/cts.v

set summary [open $cts_dir/cts_summary.rpt w]
puts $summary "Clock trees and repair of $::env(DESIGN)"
foreach corner {ss ff} {
    puts $summary [format "  Worst setup slack, %s   %7.3f ns" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "  Worst hold slack, %s    %7.3f ns" $corner [worst_slack -min -corner $corner]]
}
puts $summary [format "  Total negative, ss      %7.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "  Trunk nets              [llength $trunk_nets]"
puts $summary "  Reset buffers rebuilt   [llength $reset_buffers]"
puts $summary "  Lane tree cells outside their band  $band_misses"
set area [open $cts_dir/cts_area.rpt]
puts $summary "  [string trim [read $area]]"
close $area
close $summary
