# ===========================================================================
# report_gate_checks.tcl : placement and slack of the SRAM clock gates
# ===========================================================================

# A report, not a check: the sign-off command judges these checks with
# every other setup and hold check. It reads the final database and the
# parasitics that the flow extracted as sign-off extracts them. It fails
# only when it cannot report every gate.
set mode $::env(GATE_MODE)
set report_file $::env(GATE_REPORT)
set expected_gates [dict create port 20 capture 10]

source flow/corners.tcl
read_db $::env(GATE_DB)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

# The grade sets the core period of the functional constraints through
# CORE_PERIOD.
set core_period [get_property [get_clocks core_clk] period]
if {$::env(GATE_SDC) eq $::env(FUNC_SDC) && abs($core_period - $::env(CORE_PERIOD)) > 0.0005} {
    puts "report_gate_checks $mode: core_clk has a period of $core_period ns, not the grade's $::env(CORE_PERIOD) ns"
    exit 1
}
read_spef -corner ss $::env(GATE_SPEF_SS)
read_spef -corner ff $::env(GATE_SPEF_FF)

# ---------------------------------------------------------------------------
# Gates of the SRAM wrappers
# ---------------------------------------------------------------------------

# A wrapper is recognised by its macro, and its gates by their instance
# names: u_write_gate and u_read_gate clock the macro's ports, and
# u_capture_gate the read data register beside it.
set gates [dict create]
set counts [dict create port 0 capture 0]
foreach pin [get_pins -hierarchical -filter "name == GATE" *] {
    set name [get_full_name $pin]
    if {![regexp {^(.+)\.u_(write|read|capture)_gate\.u_cell/GATE$} $name all wrapper role]} {
        continue
    }
    set macro [get_cells -quiet $wrapper.u_macro]
    if {[llength $macro] != 1 || [get_property $macro ref_name] ne $::env(SRAM_MASTER)} {
        continue
    }
    set kind [expr {$role eq "capture" ? "capture" : "port"}]
    dict incr counts $kind
    dict set gates $wrapper.u_${role}_gate [dict create kind $kind role $role \
        cell [get_property $pin instance] macro $macro]
}

set failures {}
set found [expr {[dict get $counts port] + [dict get $counts capture]}]
set wanted [expr {[dict get $expected_gates port] + [dict get $expected_gates capture]}]
if {$found != $wanted || [dict get $counts port] != [dict get $expected_gates port]} {
    lappend failures [format "%d clock gates at the SRAMs (%d port, %d capture), expected %d (%d port, %d capture)" \
        $found [dict get $counts port] [dict get $counts capture] \
        $wanted [dict get $expected_gates port] [dict get $expected_gates capture]]
}

# ---------------------------------------------------------------------------
# Clock pins behind each gate
# ---------------------------------------------------------------------------

# The walk from GCLK passes the tree's buffers and inverters and stops at
# register and macro clock pins.
proc clock_sinks {pin} {
    set sinks {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_property $load instance]
        if {[get_property $load is_register_clock]} {
            lappend sinks $load
        } elseif {[regexp {__(clk)?(buf|inv)} [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set sinks [concat $sinks [clock_sinks $output]]
            }
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}

set block [ord::get_db_block]
foreach gate [dict keys $gates] {
    set cell [dict get $gates $gate cell]
    set cell_name [get_full_name $cell]
    set sinks [clock_sinks [get_pins $cell_name/GCLK]]
    set gate_box [[$block findInst $cell_name] getBBox]
    set distance 0.0
    foreach sink $sinks {
        set sink_cell [get_full_name [get_property $sink instance]]
        set pin_box [[[$block findInst $sink_cell] findITerm [get_property $sink lib_pin_name]] getBBox]
        set distance [expr {max($distance, (abs([$gate_box xCenter] - [$pin_box xCenter]) \
                                            + abs([$gate_box yCenter] - [$pin_box yCenter])) / 1000.0)}]
    }
    dict set gates $gate sinks $sinks
    dict set gates $gate distance $distance

    set sink_names [lmap sink $sinks {get_full_name $sink}]
    if {[dict get $gates $gate kind] eq "port"} {
        set port [expr {[dict get $gates $gate role] eq "write" ? "clk0" : "clk1"}]
        set macro_pin [get_full_name [dict get $gates $gate macro]]/$port
        if {$sink_names ne [list $macro_pin]} {
            lappend failures "$gate clocks [llength $sinks] pins, not $macro_pin alone"
        }
    } else {
        foreach sink $sinks {
            if {![get_property $sink is_register_clock]} {
                lappend failures "$gate reaches [get_full_name $sink], which is no register clock pin"
            }
        }
        set wrapper [string range $gate 0 [string last . $gate]-1]
        if {[llength [lsearch -all -glob $sink_names "$wrapper.read_data*"]] == 0} {
            lappend failures "$gate clocks no read data register of its wrapper"
        }
    }
}

# ---------------------------------------------------------------------------
# Clock-gating slack
# ---------------------------------------------------------------------------

foreach gate [dict keys $gates] {
    set enable [get_pins [get_full_name [dict get $gates $gate cell]]/GATE]
    foreach corner {ss ff} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -to $enable -path_delay $delay -scene $corner]
            if {[llength $paths] == 0} {
                lappend failures "no $check path to [get_full_name $enable] at $corner"
                dict set gates $gate $check$corner -
            } else {
                dict set gates $gate $check$corner [get_property [lindex $paths 0] slack]
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Nominal latencies at ss
# ---------------------------------------------------------------------------

# Latency of the rising edge at the clock port. Behind an odd number of
# inverters a sink answers it with a falling edge, so the earlier of the
# two is taken. With both corners loaded the latest arrival is that of ss.
proc sink_latency {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

unset_timing_derate

foreach gate [dict keys $gates] {
    set cell_name [get_full_name [dict get $gates $gate cell]]
    set gate_latency [sink_latency [get_pins $cell_name/CLK]]
    set latest ""
    foreach sink [dict get $gates $gate sinks] {
        set latency [sink_latency $sink]
        if {$latest eq "" || $latency > $latest} {
            set latest $latency
        }
    }
    dict set gates $gate lead [expr {$latest eq "" ? "-" : $latest - $gate_latency}]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Worst entry of one column over the gates of a kind
proc worst_entry {gates kind column order} {
    set best {}
    dict for {gate entry} $gates {
        if {[dict get $entry kind] ne $kind || [dict get $entry $column] eq "-"} {
            continue
        }
        set value [dict get $entry $column]
        if {$best eq "" || ($order eq "largest" ? $value > [lindex $best 0] : $value < [lindex $best 0])} {
            set best [list $value $gate]
        }
    }
    return $best
}

proc ns_text {value} {
    if {$value eq "-"} {
        return -
    }
    return [format %.3f $value]
}

set stream [open $report_file w]
puts $stream "Clock gates at the SRAMs of $::env(DESIGN), mode $mode"
puts $stream ""
puts $stream "  Database       $::env(GATE_DB)"
puts $stream "  Constraints    $::env(GATE_SDC)"
puts $stream "  Parasitics     $::env(GATE_SPEF_SS) (ss), $::env(GATE_SPEF_FF) (ff)"
puts $stream [format "  Core clock     %.3f ns" $core_period]
puts $stream ""
puts $stream "A port gate clocks clk0 (write) or clk1 (read) of its macro, and a capture"
puts $stream "gate the read data register beside the macro. Sinks counts the clock pins"
puts $stream "behind the gate, with any spare register that the clock tree stage tied to"
puts $stream "the gated net. Distance is the Manhattan distance in um from the centre"
puts $stream "of the gate to the centre of the clock pin, and for a capture gate to its"
puts $stream "farthest register. Lead is the nominal latency at ss of the clock pin less"
puts $stream "that of the gate's own clock pin, and for a capture gate that of its latest"
puts $stream "register. The slacks in ns are the clock-gating setup and hold checks at"
puts $stream "the gate's enable, with the derates of the constraints."
puts $stream ""
set format "  %-38s %-7s %5s %8s %6s %8s %8s %8s %8s"
puts $stream [format $format Gate Kind Sinks Distance Lead "Setup" "Hold" "Setup" "Hold"]
puts $stream [format $format "" "" "" "(um)" "(ns)" ss ss ff ff]
foreach gate [lsort [dict keys $gates]] {
    set entry [dict get $gates $gate]
    puts $stream [format $format $gate [dict get $entry kind] [llength [dict get $entry sinks]] \
        [format %.1f [dict get $entry distance]] [ns_text [dict get $entry lead]] \
        [ns_text [dict get $entry setupss]] [ns_text [dict get $entry holdss]] \
        [ns_text [dict get $entry setupff]] [ns_text [dict get $entry holdff]]]
}
puts $stream ""

# Worst entries
set worst_rows {}
foreach kind {port capture} {
    foreach {column order label unit precision} {
        distance largest  "Largest distance" um %.1f
        lead     smallest "Smallest lead"    ns %.3f
        setupss  smallest "Worst setup ss"   ns %.3f
        holdss   smallest "Worst hold ss"    ns %.3f
        setupff  smallest "Worst setup ff"   ns %.3f
        holdff   smallest "Worst hold ff"    ns %.3f
    } {
        set best [worst_entry $gates $kind $column $order]
        if {$best ne ""} {
            lappend worst_rows [list "$label, $kind" "[format $precision [lindex $best 0]] $unit" [lindex $best 1]]
        }
    }
}
puts $stream "Worst entries"
puts $stream ""
foreach row $worst_rows {
    puts $stream [format "  %-27s %10s  %s" {*}$row]
}
puts $stream ""

set summary [format "%d gates (%d port, %d capture)" $found [dict get $counts port] [dict get $counts capture]]
foreach failure $failures {
    puts $stream "FAIL $failure"
}
if {[llength $failures] == 0} {
    puts $stream "report_gate_checks $mode: $summary"
} else {
    puts $stream "report_gate_checks $mode: fail"
}
close $stream

foreach failure $failures {
    puts "report_gate_checks $mode: $failure"
}
if {[llength $failures] > 0} {
    puts "report_gate_checks $mode: fail, see $report_file"
    exit 1
}
puts "report_gate_checks $mode: $summary, see $report_file"
