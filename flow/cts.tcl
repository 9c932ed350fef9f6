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

# The reset trunks stand from placement and are kept from repair, which
# buffers and sizes only their leaves. It works to a tighter bound than the
# constraints' 6 ns, so that the routed paths keep a margin.
set_max_delay $::env(RESET_REPAIR_BOUND) -ignore_clock_latency -from [get_ports rst_*]

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 {*}$::env(REPAIR_DESIGN_ARGS)

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Hold at the port buffers
# The lane inputs count from laneK_clk at its pin and the output ports from
# the tree's mean arrival, so both need delay to cover the tree at ff. Each
# port buffer takes the first of HOLD_PORT_CELLS that meets the hold margin
# at ff with HOLD_PORT_SETUP_MARGIN of setup left at ss, and is then kept.
# Left to itself, the repair chains two or three cells behind each lane
# input, and puts a delay cell of 1.58 ns at ss on an output that has the
# setup slack for it.
proc size_port_buffer {port} {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
        set side -from
    } else {
        set buffer [[[$bterm getNet] getFirstOutput] getInst]
        set side -to
    }
    set kept [$buffer getMaster]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes ff $side $port] 0] slack]
    foreach cell $::env(HOLD_PORT_CELLS) {
        if {$hold >= $::env(HOLD_SLACK_MARGIN)} {
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss $side $port] 0] slack]
        if {$setup < $::env(HOLD_PORT_SETUP_MARGIN)} {
            break
        }
        set kept [$buffer getMaster]
        set hold [get_property [lindex [find_timing_paths -path_delay min -scenes ff $side $port] 0] slack]
    }
    $buffer swapMaster $kept
    set_dont_touch [get_cells [$buffer getName]]
    return [$kept getName]
}

set port_buffer_cells [dict create]
foreach port [get_ports {lane*_rxd* out_*}] {
    dict lappend port_buffer_cells [size_port_buffer $port] [get_full_name $port]
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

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
puts $summary "  Reset trunk nets kept   [llength [get_nets -quiet rst_*_trunk_*]]"
dict for {cell ports} $port_buffer_cells {
    puts $summary [format "  Port buffers %-34s %3d" $cell [llength $ports]]
}
puts $summary "  Lane tree cells outside their band  $band_misses"
set area [open $cts_dir/cts_area.rpt]
puts $summary "  [string trim [read $area]]"
close $area
close $summary
