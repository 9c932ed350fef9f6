# ===========================================================================
# report_gate_checks.tcl : clock-gating slack of the SRAM port gates
# ===========================================================================

# A report, not a check: the sign-off command judges these checks with
# every other setup and hold check. It reads the final database and the
# parasitics that the flow extracted as sign-off extracts them.
source flow/corners.tcl
read_db $::env(GATE_DB)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

# The grade sets the core period of the functional constraints through
# CORE_PERIOD.
set core_period [get_property [get_clocks core_clk] period]
if {$::env(GATE_SDC) eq $::env(FUNC_SDC) && abs($core_period - $::env(CORE_PERIOD)) > 0.0005} {
    error "report_gate_checks: core_clk has a period of $core_period ns, not the grade's $::env(CORE_PERIOD) ns"
}
read_spef -corner ss $::env(GATE_SPEF_SS)
read_spef -corner ff $::env(GATE_SPEF_FF)

set names {}
foreach pin [get_pins -hierarchical -filter "name == GATE" *] {
    set name [get_full_name $pin]
    if {[regexp {\.u_(set[01]|wave[01])\.u_(read|write)_gate\.u_cell/GATE$} $name]} {
        lappend names $name
    }
}
if {[llength $names] != 20} {
    error "report_gate_checks: [llength $names] SRAM port gates found, expected 20"
}

set stream [open $::env(GATE_REPORT) w]
puts $stream [format "Constraints %s, core clock %.3f ns" $::env(GATE_SDC) $core_period]
puts $stream ""
puts $stream [format "%-46s %8s %8s %8s %8s" "Gate enable" "Setup ss" "Hold ss" "Setup ff" "Hold ff"]
set worst [dict create]
foreach name [lsort $names] {
    set row {}
    foreach corner {ss ff} {
        foreach kind {max min} {
            set paths [find_timing_paths -to [get_pins $name] -path_delay $kind -scene $corner]
            if {[llength $paths] == 0} {
                error "report_gate_checks: no $kind path to $name at $corner"
            }
            set slack [get_property [lindex $paths 0] slack]
            lappend row [format %.3f $slack]
            if {![dict exists $worst $corner$kind] || $slack < [lindex [dict get $worst $corner$kind] 0]} {
                dict set worst $corner$kind [list $slack $name]
            }
        }
    }
    puts $stream [format "%-46s %8s %8s %8s %8s" $name {*}$row]
}
puts $stream ""
foreach {key label} {ssmax "setup ss" ssmin "hold ss" ffmax "setup ff" ffmin "hold ff"} {
    lassign [dict get $worst $key] slack name
    puts $stream [format "Worst %-9s %7.3f ns  %s" $label $slack $name]
}
close $stream
puts "report_gate_checks: 20 gates, see $::env(GATE_REPORT)"
