# ===========================================================================
# report_gray_buses.tcl : delay and spread of the Gray pointer buses
# ===========================================================================

set corner $::env(CHECK_CORNER)
set report_file $::env(GRAY_REPORT)
set width $::env(GRAY_WIDTH)
set delay_limit $::env(GRAY_DELAY_LIMIT)
set spread_limit $::env(GRAY_SPREAD_LIMIT)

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

read_db $::env(GRAY_DB)
read_sdc $::env(FUNC_SDC)

# The grade sets the core period through CORE_PERIOD, which the functional
# constraints read.
set core_period [get_property [get_clocks core_clk] period]
if {abs($core_period - $::env(CORE_PERIOD)) > 0.0005} {
    error "core_clk has a period of $core_period ns, not the grade's $::env(CORE_PERIOD) ns"
}

# Before the trees are built the clocks stay ideal, because a propagated clock
# on an unbuffered port net would slow every launch by its slew.
if {$::env(GRAY_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

source $::env(RC_TCL)
if {$::env(GRAY_SPEF) ne ""} {
    read_spef $::env(GRAY_SPEF)
    set parasitics "extracted ($::env(GRAY_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ---------------------------------------------------------------------------
# Bus registers
# ---------------------------------------------------------------------------

# Flops of one register by bit, from names such as prefix[3]$_DFF_PP0_
proc register_bits {prefix} {
    set bits {}
    foreach cell [get_cells -quiet "$prefix*"] {
        set name [get_full_name $cell]
        if {[regexp "^[string map {. \\.} $prefix]\\\\?\\\[(\\d+)\\\\?\\\]" $name all bit]} {
            dict set bits $bit $cell
        }
    }
    return $bits
}

set buses {}
foreach lane $::env(GRAY_LANES) {
    set buffer u_lane$lane.u_buffer
    lappend buses "lane$lane write" $buffer.write_gray $buffer.u_write_gray_sync.capture
    lappend buses "lane$lane read" $buffer.read_gray $buffer.u_read_gray_sync.capture
}

# ---------------------------------------------------------------------------
# Path of every bit
# ---------------------------------------------------------------------------

set paths_file [file rootname $report_file]_paths.rpt
close [open $paths_file w]
set pairs {}
set failures {}
set present {}
set expected {}
foreach {bus source_prefix capture_prefix} $buses {
    set sources [register_bits $source_prefix]
    set captures [register_bits $capture_prefix]
    if {[dict size $sources] == 0 && [dict size $captures] == 0} {
        lappend failures "$bus: no registers $source_prefix or $capture_prefix"
        continue
    }
    dict set present $bus 1
    foreach bit [dict keys $sources] {
        if {$bit >= $width} {
            lappend failures "$bus: bit $bit is beyond the width of $width"
        }
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $sources $bit] || ![dict exists $captures $bit]} {
            lappend failures "$bus: bit $bit has no launching or capturing flop"
            continue
        }
        set source [dict get $sources $bit]
        set capture [dict get $captures $bit]
        dict set expected $bus $bit 1
        dict set pairs [get_full_name $source] [get_full_name $capture] [list $bus $bit]
        report_checks -from $source -to $capture -path_delay max \
            -format full_clock_expanded -digits 4 >> $paths_file
    }
}

# ---------------------------------------------------------------------------
# Launch to capture from the path report
# ---------------------------------------------------------------------------

# The delay of a bit is its data arrival at the capturing D less the arrival
# of the launching clock at the source flop, which is the path delay that the
# -ignore_clock_latency bound of the constraints covers.
set point_pattern {^\s*-?\d+\.\d+\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(.*\)$}
set label_pattern {^\s*(-?\d+\.\d+\s+)?-?\d+\.\d+\s{2,}[a-z].*$}

set stream [open $paths_file]
set text [read $stream]
close $stream
set delays {}
foreach block [lrange [split [string map [list "\nStartpoint: " \x01] "\n$text"] \x01] 1 end] {
    set lines [split $block \n]
    regexp {^(\S+)} [lindex $lines 0] all start
    set end ""
    set launch ""
    set arrival ""
    set section header
    foreach line [lrange $lines 1 end] {
        if {$section eq "header"} {
            regexp {^Endpoint: (\S+)} $line all end
            if {[string match "----*" $line]} {
                set section path
            }
        } elseif {$section eq "path"} {
            if {[regexp {^\s*(-?\d+\.\d+)\s+data arrival time$} $line all arrival]} {
                set section required
            } elseif {[regexp $point_pattern $line all time pin]} {
                if {$launch eq "" && [string first "$start/" $pin] == 0} {
                    set launch $time
                }
            } elseif {![regexp $label_pattern $line]} {
                lappend failures "unparsed line in $paths_file: '[string trim $line]'"
            }
        }
    }
    if {![dict exists $pairs $start $end]} {
        lappend failures "unexpected path from $start to $end in $paths_file"
        continue
    }
    lassign [dict get $pairs $start $end] bus bit
    if {$launch eq "" || $arrival eq ""} {
        lappend failures "$bus: bit $bit path has no launching clock pin or no data arrival"
        continue
    }
    dict set delays $bus $bit [expr {$arrival - $launch}]
}

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

set bit_rows {}
set bus_rows {}
foreach {bus source_prefix capture_prefix} $buses {
    if {![dict exists $present $bus]} {
        lappend bus_rows [list $bus 0 - - fail]
        continue
    }
    set bus_delays {}
    set bus_failed 0
    for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $expected $bus $bit]} {
            set bus_failed 1
            continue
        }
        if {![dict exists $delays $bus $bit]} {
            lappend failures "$bus: bit $bit has no timed path"
            set bus_failed 1
            continue
        }
        set delay [dict get $delays $bus $bit]
        lappend bus_delays $delay
        set result pass
        if {$delay > $delay_limit} {
            lappend failures [format "%s: bit %d delay %.3f ns over %.3f ns" $bus $bit $delay $delay_limit]
            set result fail
            set bus_failed 1
        }
        lappend bit_rows [list $bus $bit [format %.3f $delay] $result]
    }
    if {[llength $bus_delays] == 0} {
        lappend bus_rows [list $bus 0 - - fail]
        continue
    }
    set longest [tcl::mathfunc::max {*}$bus_delays]
    set spread [expr {$longest - [tcl::mathfunc::min {*}$bus_delays]}]
    if {$spread > $spread_limit} {
        lappend failures [format "%s: spread %.3f ns over %.3f ns" $bus $spread $spread_limit]
        set bus_failed 1
    }
    lappend bus_rows [list $bus [llength $bus_delays] [format %.3f $longest] [format %.3f $spread] \
        [expr {$bus_failed ? "fail" : "pass"}]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set verdict [expr {[llength $failures] == 0 ? "pass" : "fail"}]
set stream [open $report_file w]
puts $stream "Gray pointer buses of $::env(DESIGN) at $corner"
puts $stream ""
puts $stream "  Database     $::env(GRAY_DB)"
puts $stream "  Libraries    [file tail [lindex [dict get $corner_libraries $corner] 0]]"
puts $stream "  Parasitics   $parasitics"
puts $stream "  Clocks       $::env(GRAY_CLOCKS)"
puts $stream [format "  Core clock   %.3f ns" $core_period]
puts $stream [format "  Limits       delay %.3f ns, spread %.3f ns" $delay_limit $spread_limit]
puts $stream ""
puts $stream "Delay in ns from the launching clock pin to the capturing D pin, with the"
puts $stream "derates of the constraints. The spread is the longest less the shortest"
puts $stream "delay of a bus. The paths are in [file tail $paths_file]."
puts $stream ""
set format "  %-12s %4s %9s %7s  %s"
puts $stream [format $format Bus Bits "Delay max" Spread Result]
foreach row $bus_rows {
    puts $stream [format $format {*}$row]
}
puts $stream ""
set format "  %-12s %3s %7s  %s"
puts $stream [format $format Bus Bit Delay Result]
foreach row $bit_rows {
    puts $stream [format $format {*}$row]
}
puts $stream ""
foreach failure $failures {
    puts $stream "FAIL $failure"
}
puts $stream "report_gray_buses $corner: $verdict"
close $stream

foreach failure $failures {
    puts "report_gray_buses $corner: $failure"
}
puts "report_gray_buses $corner: $verdict, see $report_file"
if {$verdict ne "pass"} {
    exit 1
}
