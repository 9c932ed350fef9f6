# ===========================================================================
# eco1_timing.tcl : timing of the changed layout by mode
# ===========================================================================

set eco_dir $::env(ECO1_LAYOUT_DIR)
set mode    $::env(ECO1_MODE)

read_db $eco_dir/eco.odb
set block [ord::get_db_block]
source flow/eco_timing.tcl

set summary [open $eco_dir/timing_$mode.rpt w]
puts $summary [format "%-6s setup ss %7.3f  hold ff %7.3f  hold ss %7.3f" $mode \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]

# ---------------------------------------------------------------------------
# Cells of the change
# ---------------------------------------------------------------------------

puts $summary ""
puts $summary [format "%-20s %-34s %9s %9s %9s %9s %9s" Element "Spare cell" "x (um)" "y (um)" \
    "Setup ss" "Hold ff" "Slew ss"]
set stream [open $eco_dir/eco1_elements.txt]
foreach line [split [string trim [read $stream]] \n] {
    lassign $line name cell x y
    set inst [$block findInst $cell]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins $cell/[[$iterm getMTerm] getName]]
        }
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    set slew  [get_property $pin slew_max]
    puts $summary [format "%-20s %-34s %9.1f %9.1f %9s %9s %9s" $name $cell $x $y \
        [expr {$setup eq "INF" ? "-" : [format %.3f $setup]}] \
        [expr {$hold eq "INF" ? "-" : [format %.3f $hold]}] [format %.3f $slew]]
}
close $stream
close $summary

# ---------------------------------------------------------------------------
# Nets of the change
# ---------------------------------------------------------------------------

# Every net that the change routed again, with its routed length, driver,
# the driver's spare group and the worst setup slack through it
set nets_report [open $eco_dir/eco1_nets_$mode.rpt w]
puts $nets_report [format "%-34s %9s %-40s %-22s %9s" Net "Length" Driver "Spare group" "Setup ss"]
set stream [open $eco_dir/touched_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    set length 0.0
    if {[$net getWire] ne "NULL"} {
        set length [expr {double([[$net getWire] getLength]) / [$block getDefUnits]}]
    }
    set driver "-"
    set group "-"
    set slack "-"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set driver "[$inst getName]/[[$iterm getMTerm] getName]"
            regexp {^spare_(.+_[0-9][0-9])_} [$inst getName] -> group
            set value [get_property [get_pins $driver] slack_max]
            set slack [expr {$value eq "INF" ? "-" : [format %.3f $value]}]
        }
    }
    puts $nets_report [format "%-34s %9.1f %-40s %-22s %9s" $name $length $driver $group $slack]
}
close $stream
close $nets_report

foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 \
        -fields {slew capacitance fanout} > $eco_dir/setup_${mode}_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > $eco_dir/hold_${mode}_$corner.rpt
}
report_checks -path_delay max -scenes ss -through [get_nets eco1_*] -group_path_count 10 -digits 3 \
    -fields {slew capacitance fanout} > $eco_dir/eco_paths_${mode}_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical_$mode.rpt
