# ===========================================================================
# timing_trace.tcl : one path of the final layout under a timing set-up
# ===========================================================================

set setup $::env(TRACE_SETUP)
set report_file $::env(TRACE_REPORT)

# ---------------------------------------------------------------------------
# Timing set-up
# ---------------------------------------------------------------------------

# flow: as the ECO stage and the worst-path reports time the layout, with
# the slow corner alone, on the SPEF that the flow writes, which is the
# sign-off extraction since release 2.0. router: the same, with the
# router's own extraction redone on the kit's cut resistances. eco: the
# sign-off set-up of flow/eco_timing.tcl.
if {$setup eq "eco"} {
    read_db $::env(TRACE_DB)
    source flow/eco_timing.tcl
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    foreach library [concat $::env(SLOW_LIB_FILES) $::env(SRAM_LIB)] {
        read_liberty $library
    }
    read_db $::env(TRACE_DB)
    source $::env(RC_TCL)
    if {$setup eq "router"} {
        foreach {layer ohms} $::env(CUT_RESISTANCES) {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        extract_parasitics -ext_model_file $::env(RCX_MAX_RULES)
        write_spef $::env(TRACE_SPEF)
    }
    read_spef $::env(TRACE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# The grade sets the core period through CORE_PERIOD, which the functional
# constraints read.
set core_period [get_property [get_clocks core_clk] period]
if {abs($core_period - $::env(CORE_PERIOD)) > 0.0005} {
    error "core_clk has a period of $core_period ns, not the grade's $::env(CORE_PERIOD) ns"
}

# Only the ECO set-up defines corners by name.
set corner_args [expr {$setup eq "eco" ? {-corner ss} : {}}]
set_cmd_units -capacitance fF

# Cut resistances and worst slacks
set stream [open $report_file w]
puts $stream "Timing set-up $setup"
puts $stream [format "Core clock %.3f ns" $core_period]
puts $stream ""
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts $stream [format "Cut resistance %-5s %9.4f ohm" [$layer getName] [$layer getResistance]]
    }
}
set ends {}
foreach path_end [find_timing_paths -path_delay max {*}$corner_args -group_path_count 1] {
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}
lassign [lindex [lsort -real -index 0 $ends] 0] slack endpoint
puts $stream [format "Worst setup slack ss %9.4f ns at %s" [worst_slack -max {*}$corner_args] $endpoint]
if {$setup eq "eco"} {
    puts $stream [format "Worst hold slack ff  %9.4f ns" [worst_slack -min -corner ff]]
}
close $stream

# Drivers without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set stream [open $report_file a]
puts $stream $text
close $stream

# Traced path
set path [list -from [get_pins $::env(TRACE_FROM)] -to [get_pins $::env(TRACE_TO)]]
with_output_to_variable text [list report_checks {*}$path -path_delay max {*}$corner_args \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4]
set stream [open $report_file a]
puts $stream $text
close $stream
puts "timing_trace $setup: written $report_file"
