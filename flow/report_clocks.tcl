# ===========================================================================
# report_clocks.tcl : insertion delay and skew of every clock tree
# ===========================================================================

set corner $::env(CHECK_CORNER)
set report_file $::env(CLOCK_REPORT)

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

set corner_libraries [dict create ss $::env(SLOW_LIB_FILES) ff $::env(FAST_LIB_FILES)]
# The SRAM has a typical view only, which stands in at both corners.
foreach library [concat [dict get $corner_libraries $corner] $::env(SRAM_LIB)] {
    read_liberty $library
}

read_db $::env(CLOCK_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The grade sets the core period through CORE_PERIOD, which the functional
# constraints read.
set core_period [get_property [get_clocks core_clk] period]
if {abs($core_period - $::env(CORE_PERIOD)) > 0.0005} {
    error "core_clk has a period of $core_period ns, not the grade's $::env(CORE_PERIOD) ns"
}

source $::env(RC_TCL)
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ---------------------------------------------------------------------------
# Sink latencies
# ---------------------------------------------------------------------------

# Latency of the rising edge at the clock port. A sink behind an odd number of
# inverters answers it with a falling edge, and the other edge arrives half a
# period later, so the earlier of the two is the one wanted.
proc sink_latency {pin early_late} {
    return [expr {min([get_property $pin arrival_${early_late}_rise], \
                      [get_property $pin arrival_${early_late}_fall])}]
}

set macro_count [llength [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"]]

set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port_nets {}
    foreach source [get_property $clock sources] {
        lappend port_nets [get_full_name [get_nets -of_objects $source]]
    }
    set sinks [all_registers -clock $name -clock_pins]
    set macro_pins 0
    set untreed 0
    set derated {}
    foreach pin $sinks {
        if {[get_property [get_property $pin instance] ref_name] eq $::env(SRAM_MASTER)} {
            incr macro_pins
        }
        if {[get_full_name [get_property $pin net]] in $port_nets} {
            incr untreed
        }
        lappend derated [list [sink_latency $pin min] [sink_latency $pin max]]
    }
    dict set clocks $name [dict create sinks $sinks macro_pins $macro_pins untreed $untreed derated $derated]
}

# Derated latencies above, nominal ones below
unset_timing_derate

foreach name [dict keys $clocks] {
    set nominal {}
    foreach pin [dict get $clocks $name sinks] {
        lappend nominal [list [sink_latency $pin max] [get_full_name $pin]]
    }
    dict set clocks $name nominal [lsort -real -index 0 $nominal]
}

# ---------------------------------------------------------------------------
# Macro clock pins and their gates
# ---------------------------------------------------------------------------

# Each macro port is clocked through its own gate. The gate's clock pin is
# found by walking back from the macro pin through buffers and inverters.
set gate_rows {}
set gate_misses {}
foreach macro [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"] {
    foreach port {clk0 clk1} {
        set pin [get_pins [get_full_name $macro]/$port]
        set gate_pin ""
        set net [get_nets -of_objects $pin]
        for {set depth 0} {$depth < 8 && $gate_pin eq ""} {incr depth} {
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [get_property $driver instance]
            set master [get_property $cell ref_name]
            if {[string match *sdlclkp* $master]} {
                set gate_pin [get_pins [get_full_name $cell]/CLK]
            } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
                set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
            } else {
                break
            }
        }
        set macro_latency [sink_latency $pin max]
        if {$gate_pin eq ""} {
            lappend gate_misses "[get_full_name $pin] has no clock gate"
            lappend gate_rows [list [get_full_name $pin] [format %.3f $macro_latency] - - -]
            continue
        }
        set gate_latency [sink_latency $gate_pin max]
        # A gate is placed beside its pin, so that the gated net is short.
        set block [ord::get_db_block]
        set gate_box [[$block findInst [get_full_name [get_property $gate_pin instance]]] getBBox]
        set pin_box [[[$block findInst [get_full_name $macro]] findITerm $port] getBBox]
        set distance [expr {(abs([$gate_box xCenter] - [$pin_box xCenter]) \
                             + abs([$gate_box yCenter] - [$pin_box yCenter])) / 1000.0}]
        lappend gate_rows [list [get_full_name $pin] [format %.3f $macro_latency] \
            [format %.3f $gate_latency] [format %.3f [expr {$macro_latency - $gate_latency}]] \
            [format %.1f $distance]]
        if {$distance > $::env(CLOCK_GATE_DISTANCE)} {
            lappend gate_misses [format "%s is %.1f um from its gate, over %.1f um" \
                [get_full_name $pin] $distance $::env(CLOCK_GATE_DISTANCE)]
        }
    }
}

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

set limits {}
foreach {name skew_limit insertion_limit} $::env(CLOCK_LIMITS) {
    dict set limits $name [list [format %.3f $skew_limit] [format %.3f $insertion_limit]]
}

set failures {}
set rows {}
set extremes {}
foreach name [lsort [dict keys $clocks]] {
    set sinks [dict get $clocks $name sinks]
    set macro_pins [dict get $clocks $name macro_pins]
    lassign {- -} skew_limit insertion_limit
    if {[dict exists $limits $name]} {
        lassign [dict get $limits $name] skew_limit insertion_limit
    }

    if {[llength $sinks] == 0} {
        lappend failures "$name has no sinks"
        lappend rows [list $name 0 0 - - - $insertion_limit $skew_limit fail]
        continue
    }
    set untreed [dict get $clocks $name untreed]
    if {$untreed > 0} {
        lappend failures "$name has no tree: $untreed sinks hang on the port net"
    }
    if {$name eq "core_clk" && $macro_pins != 2 * $macro_count} {
        lappend failures "core_clk reaches $macro_pins macro clock pins of [expr {2 * $macro_count}]"
    }

    set nominal [dict get $clocks $name nominal]
    lassign [lindex $nominal 0] earliest earliest_pin
    lassign [lindex $nominal end] latest latest_pin
    set insertion $latest
    set skew [expr {$latest - $earliest}]
    set early_min [tcl::mathfunc::min {*}[lmap pair [dict get $clocks $name derated] {lindex $pair 0}]]
    set late_max [tcl::mathfunc::max {*}[lmap pair [dict get $clocks $name derated] {lindex $pair 1}]]
    set derated_skew [expr {$late_max - $early_min}]
    lappend extremes [format "  %-10s earliest %7.3f %s" $name $earliest $earliest_pin]
    lappend extremes [format "  %-10s latest   %7.3f %s" $name $latest $latest_pin]

    set result pass
    if {$insertion_limit ne "-" && $insertion > $insertion_limit} {
        lappend failures [format "%s insertion delay %.3f ns over %.3f ns" $name $insertion $insertion_limit]
        set result fail
    }
    if {$skew_limit ne "-" && $skew > $skew_limit} {
        lappend failures [format "%s skew %.3f ns over %.3f ns" $name $skew $skew_limit]
        set result fail
    }
    if {$untreed > 0} {
        set result fail
    }
    if {$skew_limit eq "-" && $insertion_limit eq "-" && $result eq "pass"} {
        set result reported
    }
    lappend rows [list $name [llength $sinks] $macro_pins \
        [format %.3f $insertion] [format %.3f $skew] [format %.3f $derated_skew] \
        $insertion_limit $skew_limit $result]
}

set failures [concat $failures $gate_misses]

foreach name [dict keys $limits] {
    if {![dict exists $clocks $name]} {
        lappend failures "$name is not a clock of the design"
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set verdict [expr {[llength $failures] == 0 ? "pass" : "fail"}]
set stream [open $report_file w]
puts $stream "Clock trees of $::env(DESIGN) at $corner"
puts $stream ""
puts $stream "  Database     $::env(CLOCK_DB)"
puts $stream "  Libraries    [file tail [lindex [dict get $corner_libraries $corner] 0]]"
puts $stream "  Parasitics   $parasitics"
puts $stream [format "  Core clock   %.3f ns" $core_period]
puts $stream ""
puts $stream "Latencies in ns from the rising edge at the clock port to every register and"
puts $stream "macro clock pin. Insertion delay and skew are nominal. The derated skew"
puts $stream "applies the OCV derates of the constraints and is not held to a limit."
puts $stream ""
set format "  %-10s %6s %6s %9s %7s %8s %9s %7s  %s"
puts $stream [format $format Clock Sinks Macro Insertion Skew Derated Insertion Skew Result]
puts $stream [format $format "" "" pins "" "" skew limit limit ""]
foreach row $rows {
    puts $stream [format $format {*}$row]
}
puts $stream ""
puts $stream "Earliest and latest sinks (nominal)"
puts $stream ""
puts $stream [join $extremes \n]
puts $stream ""
puts $stream "Macro clock pins and their gates, with nominal latencies in ns and the"
puts $stream "Manhattan distance from the gate to the pin"
puts $stream ""
set format "  %-36s %8s %8s %8s %9s"
puts $stream [format $format "Macro pin" Pin Gate "Gate to" "Distance"]
puts $stream [format $format "" latency latency pin "(um)"]
foreach row $gate_rows {
    puts $stream [format $format {*}$row]
}
puts $stream ""
foreach failure $failures {
    puts $stream "FAIL $failure"
}
puts $stream "report_clocks $corner: $verdict"
close $stream

foreach failure $failures {
    puts "report_clocks $corner: $failure"
}
puts "report_clocks $corner: $verdict, see $report_file"
if {$verdict ne "pass"} {
    exit 1
}
