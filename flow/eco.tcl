# ===========================================================================
# eco.tcl : clock trees balanced again on the routed wires
# ===========================================================================

set eco_dir $::env(ECO_DIR)

source flow/corners.tcl
read_db $::env(ROUTE_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]
source $::env(RC_TCL)
source flow/signoff_parasitics.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_spef -corner ss $::env(ROUTE_DIR)/ss.spef
read_spef -corner ff $::env(ROUTE_DIR)/ff.spef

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

set before {}
foreach corner {ss ff} {
    lappend before [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
}

# ---------------------------------------------------------------------------
# Clock trees on extracted wires
# ---------------------------------------------------------------------------

# The core trunk into the lane strip runs down the channel west of the 1064 nm
# column, where the extracted wires carry about half again the capacitance of
# the estimate, and its branch arrives up to 0.5 ns after the macros. The
# trees are balanced again on the extracted wires, with the changed clock
# nets routed again, so fill is taken out to give the clock cells room.
remove_fillers
source $::env(CLOCK_ECO_TCL)

# The clock ECO moves leaf arrivals by up to 0.08 ns, which the hold repair
# of the routing stage could not foresee, so hold is repaired once more on
# the extracted wires.
source flow/hold_eco.tcl

set ::env(DECAP_REPORT) $eco_dir/decap.rpt
source flow/decap_fill.tcl
global_connect
check_placement
source $::env(ROUTE_CHECK_TCL)
set ::env(SPARE_REPORT) $eco_dir/spare_cells.rpt
source flow/spare_report.tcl
set drc_count [count_lines $eco_dir/eco_drc.rpt {^\s*violation type}]

set antenna_count [check_antennas -report_file $eco_dir/antennas.rpt]

write_db  $eco_dir/eco.odb
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $eco_dir/final.v

# ---------------------------------------------------------------------------
# Extraction and timing
# ---------------------------------------------------------------------------

read_signoff_parasitics $eco_dir/final.def $eco_dir/ss.spef $eco_dir/ff.spef

foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 3 > $eco_dir/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $eco_dir/hold_$corner.rpt
    report_checks -path_delay max -scenes $corner -format end -slack_max 0 -group_path_count 1000 \
        > $eco_dir/setup_ends_$corner.rpt
    report_checks -path_delay min -scenes $corner -format end -slack_max 0 -group_path_count 1000 \
        > $eco_dir/hold_ends_$corner.rpt
    report_clock_skew -setup -scenes $corner -digits 3 > $eco_dir/skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
report_design_area > $eco_dir/area.rpt

# Reset paths
# With scan_mode free, each pin's worst path is that of either mode.
set reset_paths {}
foreach port [lsort [get_ports rst_*]] {
    set path [lindex [find_timing_paths -path_delay max -scenes ss -from $port] 0]
    lappend reset_paths [list [get_full_name $port] [get_property $path slack] [get_property $path arrival] \
        [get_full_name [get_property $path endpoint]]]
}

# Hold buffers by class
set ::env(HOLD_CLASS_REPORT) $eco_dir/hold_classes.rpt
source flow/hold_classes.tcl

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set summary [open $eco_dir/eco_summary.rpt w]
puts $summary "ECO of $::env(DESIGN): clock trees and hold on parasitics extracted as for sign-off"
puts $summary ""
puts $summary [format "  %-22s %9s %9s" "" Before After]
lassign $before setup_ss hold_ss setup_ff hold_ff
puts $summary [format "  %-22s %9.3f %9.3f" "Setup slack ss (ns)" $setup_ss [worst_slack -max -corner ss]]
puts $summary [format "  %-22s %9.3f %9.3f" "Setup slack ff (ns)" $setup_ff [worst_slack -max -corner ff]]
puts $summary [format "  %-22s %9.3f %9.3f" "Hold slack ss (ns)" $hold_ss [worst_slack -min -corner ss]]
puts $summary [format "  %-22s %9.3f %9.3f" "Hold slack ff (ns)" $hold_ff [worst_slack -min -corner ff]]
puts $summary ""
puts $summary [format "  Setup TNS ss           %9.3f ns" [total_negative_slack -max -corner ss]]
puts $summary [format "  Hold TNS ss, ff        %9.3f %9.3f ns" \
    [total_negative_slack -min -corner ss] [total_negative_slack -min -corner ff]]
puts $summary "  Router DRC violations  $drc_count"
puts $summary "  Antenna violations     $antenna_count"
puts $summary "  Hold ECO cells         $hold_cells"
puts $summary "  Hold buffers           $total, by class in hold_classes.rpt"
puts $summary "  Decap cells            $total_count, [format %.1f [expr {$total_capacitance / 1000.0}]] pF"
set stream [open $eco_dir/area.rpt]
puts $summary "  [string trim [read $stream]]"
close $stream
puts $summary ""
puts $summary "  Reset paths at ss      Slack   Arrival (ns)"
foreach reset $reset_paths {
    lassign $reset port slack arrival endpoint
    puts $summary [format "    %-18s %7.3f %9.3f   %s" $port $slack $arrival $endpoint]
}
close $summary
