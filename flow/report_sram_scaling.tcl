# ===========================================================================
# report_sram_scaling.tcl : SRAM paths with the macro scaled to ss
# ===========================================================================

set mode $::env(WORST_MODE)
set report_file $::env(WORST_REPORT)
set path_count $::env(WORST_RATIO_PATHS)
set margin $::env(WORST_SRAM_MARGIN)

# ---------------------------------------------------------------------------
# Design at ss, with a typical corner for the cell ratio
# ---------------------------------------------------------------------------

# The typical corner shares the slow corner's parasitics, so that the two
# differ by their libraries alone.
define_corners ss tt

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

foreach library [concat $::env(SLOW_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty -corner ss $library
}
foreach library [concat $::env(TYPICAL_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty -corner tt $library
}

read_db $::env(WORST_DB)
source $::env(RC_TCL)
read_spef -corner ss $::env(WORST_SPEF)
read_spef -corner tt $::env(WORST_SPEF)

set ::clock_tree_built 1
set sdc_files [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]

# The grade sets the core period through CORE_PERIOD, which the functional
# constraints read.
set core_period [get_property [get_clocks core_clk] period]
if {$mode eq "func" && abs($core_period - $::env(CORE_PERIOD)) > 0.0005} {
    error "core_clk has a period of $core_period ns, not the grade's $::env(CORE_PERIOD) ns"
}

set failures {}
set sram_cells [get_lib_cells */$::env(SRAM_MASTER)]
set macros [get_cells -quiet -filter "ref_name == $::env(SRAM_MASTER)" *]
if {[llength $macros] == 0} {
    lappend failures "no instances of $::env(SRAM_MASTER)"
}

# ---------------------------------------------------------------------------
# Path classes at the macro pins
# ---------------------------------------------------------------------------

proc macro_pins {class patterns} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet -of_objects $::macros -filter "lib_pin_name =~ $pattern"]
        if {[llength $found] == 0} {
            lappend ::failures "$class: no macro pins match $pattern"
        }
        lappend pins {*}$found
    }
    return $pins
}

set classes [list \
    "read data"              -through [macro_pins "read data" {dout0* dout1*}] \
    "write data"             -to      [macro_pins "write data" din0*] \
    "write address, enables" -to      [macro_pins "write address, enables" {addr0* wmask0* web0 csb0}] \
    "read address, enable"   -to      [macro_pins "read address, enable" {addr1* csb1}]]

# ---------------------------------------------------------------------------
# Path reports
# ---------------------------------------------------------------------------

set paths_file [file rootname $report_file]_paths.rpt
close [open $paths_file w]

# Report of the worst path through the given arguments at one corner
proc path_text {scene title arguments} {
    with_output_to_variable text [list report_checks {*}$arguments -path_delay max -scenes $scene \
        -format full -fields input_pin -digits 4]
    set stream [open $::paths_file a]
    puts $stream "==== $title, $scene"
    puts $stream $text
    close $stream
    if {![regexp -line {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $text all slack]} {
        lappend ::failures "$title: no slack in the $scene report"
    }
    return $text
}

# Pins of the data path as {pin edge delay cell}, the launching clock pin
# first. A line on an output pin carries the delay of its cell.
proc data_pins {text} {
    set pins {}
    set started 0
    foreach line [split $text \n] {
        if {[string match "----*" $line]} {
            set started 1
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+data arrival time$} $line]} {
            break
        }
        if {$started && [regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((.+)\)$} $line \
                all delay time edge pin cell]} {
            lappend pins [list $pin $edge $delay $cell]
        }
    }
    return $pins
}

# Cell arcs of a data path as {output_pin delay cell}, standard cells only
proc cell_arcs {pins} {
    set arcs {}
    set previous ""
    foreach entry $pins {
        lassign $entry pin edge delay cell
        set instance [string range $pin 0 [string last / $pin]-1]
        if {[string first / $pin] > 0 && $instance eq $previous && $cell ne $::env(SRAM_MASTER)} {
            lappend arcs [list $pin $delay $cell]
        }
        set previous [expr {[string first / $pin] > 0 ? $instance : ""}]
    }
    return $arcs
}

# Arguments that force one path, edge by edge
proc path_arguments {pins} {
    set arguments {}
    set last [expr {[llength $pins] - 1}]
    set index 0
    foreach entry $pins {
        lassign $entry pin edge
        set transition [expr {$edge eq "^" ? "rise" : "fall"}]
        if {[string first / $pin] > 0} {
            set object [get_pins $pin]
        } else {
            set object [get_ports $pin]
        }
        if {$index == 0} {
            lappend arguments -${transition}_from $object
        } elseif {$index == $last} {
            lappend arguments -${transition}_to $object
        } else {
            lappend arguments -${transition}_through $object
        }
        incr index
    }
    return $arguments
}

proc report_number {text pattern} {
    if {[regexp -line $pattern $text all value]} {
        return $value
    }
    return ""
}

# ---------------------------------------------------------------------------
# Slack with the typical view
# ---------------------------------------------------------------------------

set slack_pattern {^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$}
set check_pattern {^\s*(-?\d+\.\d+)\s+\S+\s+library setup time$}
set typical {}
set worst_ends {}
foreach {class side objects} $classes {
    if {[llength $objects] == 0} {
        continue
    }
    set ends [find_timing_paths $side $objects -path_delay max -scenes ss \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        lappend failures "$class: no timed path"
        continue
    }
    set ranked {}
    foreach path_end $ends {
        lappend ranked [list [get_property $path_end slack] $path_end]
    }
    set ranked [lsort -real -index 0 $ranked]
    set worst [lindex $ranked 0 1]
    set arguments [list -through [get_property $worst startpoint] -to [get_property $worst endpoint]]
    dict set worst_ends $class $arguments
    set text [path_text ss "$class, typical view" $arguments]
    dict set typical $class [dict create slack [report_number $text $slack_pattern] \
        ends [lmap pair [lrange $ranked 0 $path_count-1] {lindex $pair 1}]]
}

# ---------------------------------------------------------------------------
# Cell delay ratio, ss to tt
# ---------------------------------------------------------------------------

# The standard cells of the same paths are timed at both corners, each path
# forced edge by edge at tt, and the ratio is that of the summed delays.
set slow_sum 0.0
set typical_sum 0.0
set arc_count 0
set path_ratios {}
dict for {class figures} $typical {
    set index 0
    foreach path_end [dict get $figures ends] {
        incr index
        set title "$class, path $index"
        set slow_pins [data_pins [path_text ss $title [list -through [get_property $path_end startpoint] \
            -to [get_property $path_end endpoint]]]]
        set typical_pins [data_pins [path_text tt $title [path_arguments $slow_pins]]]
        set slow_arcs [cell_arcs $slow_pins]
        set typical_arcs [cell_arcs $typical_pins]
        if {[lmap arc $slow_arcs {lindex $arc 0}] ne [lmap arc $typical_arcs {lindex $arc 0}]} {
            lappend failures "$title: the path at tt does not pass the pins of the path at ss"
            continue
        }
        set slow 0.0
        set fast 0.0
        foreach slow_arc $slow_arcs typical_arc $typical_arcs {
            set slow [expr {$slow + [lindex $slow_arc 1]}]
            set fast [expr {$fast + [lindex $typical_arc 1]}]
        }
        if {$fast <= 0.0} {
            continue
        }
        set slow_sum [expr {$slow_sum + $slow}]
        set typical_sum [expr {$typical_sum + $fast}]
        incr arc_count [llength $slow_arcs]
        lappend path_ratios [expr {$slow / $fast}]
    }
}
if {$typical_sum <= 0.0} {
    lappend failures "no standard-cell arcs timed at both corners"
    set ratio 1.0
} else {
    set ratio [expr {$slow_sum / $typical_sum}]
}

# ---------------------------------------------------------------------------
# Macro derated by the ratio
# ---------------------------------------------------------------------------

# Delay of the macro's own arc in a data path, or ""
proc macro_arc {pins} {
    set previous ""
    foreach entry $pins {
        lassign $entry pin edge delay cell
        set instance [string range $pin 0 [string last / $pin]-1]
        if {$cell eq $::env(SRAM_MASTER) && $instance eq $previous} {
            return $delay
        }
        set previous $instance
    }
    return ""
}

# The late derates that the constraints give the macro are read off its own
# arc and check, so that the scaled view keeps them.
set arc_derate 1.0
set check_derate 1.0
if {[dict exists $worst_ends "read data"] && [dict exists $worst_ends "write data"]} {
    set read_arguments [dict get $worst_ends "read data"]
    set write_arguments [dict get $worst_ends "write data"]
    set derated_arc [macro_arc [data_pins [path_text ss "read data, constraints' derate" $read_arguments]]]
    set derated_check [report_number [path_text ss "write data, constraints' derate" $write_arguments] \
        $check_pattern]

    set_timing_derate -late -cell_delay 1.0 $sram_cells
    set_timing_derate -late -cell_check 1.0 $sram_cells
    set plain_arc [macro_arc [data_pins [path_text ss "read data, no derate" $read_arguments]]]
    set plain_check [report_number [path_text ss "write data, no derate" $write_arguments] $check_pattern]

    foreach {name derated plain} [list arc $derated_arc $plain_arc check $derated_check $plain_check] {
        if {$derated eq "" || $plain eq "" || $plain == 0.0} {
            lappend failures "no macro $name delay in the read or write data path"
        } else {
            set ${name}_derate [expr {$derated / $plain}]
        }
    }
} else {
    lappend failures "no read or write data path to take the macro's derates from"
}

# The derate may go over 2, which the timer warns of and accepts.
set scaled_arc_derate [expr {$ratio * $arc_derate}]
set scaled_check_derate [expr {$ratio * $check_derate}]
set_timing_derate -late -cell_delay $scaled_arc_derate $sram_cells
set_timing_derate -late -cell_check $scaled_check_derate $sram_cells

set rows {}
foreach {class side objects} $classes {
    if {![dict exists $typical $class]} {
        continue
    }
    set ends [find_timing_paths $side $objects -path_delay max -scenes ss -group_path_count 1]
    set worst ""
    foreach path_end $ends {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        lappend failures "$class: no timed path with the scaled macro"
        continue
    }
    set text [path_text ss "$class, scaled" [list -through [get_property $worst startpoint] \
        -to [get_property $worst endpoint]]]
    set scaled [report_number $text $slack_pattern]
    set figures [dict get $typical $class]
    set change [expr {$scaled eq "" ? "-" : [format %.4f [expr {$scaled - [dict get $figures slack]}]]}]
    set result pass
    if {$scaled eq "" || $scaled < $margin} {
        lappend failures [format "%s: scaled slack %s ns, under the %.3f ns margin" $class $scaled $margin]
        set result fail
    }
    lappend rows [list $class [dict get $figures slack] $scaled $change $result \
        [report_number $text {^Startpoint: (\S+)}] [lindex [data_pins $text] end 0]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set verdict [expr {[llength $failures] == 0 ? "pass" : "fail"}]
set stream [open $report_file w]
puts $stream "SRAM paths of $::env(DESIGN) with the macro scaled to ss, mode $mode"
puts $stream ""
puts $stream "  Database     $::env(WORST_DB)"
puts $stream "  Parasitics   $::env(WORST_SPEF), at both corners"
puts $stream "  Libraries    [file tail [lindex $::env(SLOW_LIB_FILES) 0]] against\
    [file tail [lindex $::env(TYPICAL_LIB_FILES) 0]]"
puts $stream "  Macro view   [file tail $::env(SRAM_LIB)]"
puts $stream "  Constraints  [dict get $sdc_files $mode], propagated clocks"
puts $stream [format "  Core clock   %.3f ns" $core_period]
puts $stream [format "  Margin       %.3f ns of scaled slack on every class" $margin]
puts $stream ""
puts $stream "The ratio is the summed standard-cell delay of the same paths at ss and at"
puts $stream "tt, each path held to its pins and edges, over the $path_count worst endpoints"
puts $stream "of each class. The macro's late arc and check derates are multiplied by it."
puts $stream "The figures with the scaled macro are estimates."
puts $stream ""
puts $stream [format "  Paths timed              %d, %d cell arcs" [llength $path_ratios] $arc_count]
puts $stream [format "  Cell delay ss, tt        %.3f ns, %.3f ns" $slow_sum $typical_sum]
puts $stream [format "  Ratio ss to tt           %.3f" $ratio]
if {[llength $path_ratios] > 0} {
    set sorted [lsort -real $path_ratios]
    puts $stream [format "  Path ratios              %.3f to %.3f, median %.3f" [lindex $sorted 0] \
        [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}
puts $stream [format "  Macro arc derate         %.3f, scaled %.3f" $arc_derate $scaled_arc_derate]
puts $stream [format "  Macro check derate       %.3f, scaled %.3f" $check_derate $scaled_check_derate]
puts $stream ""
puts $stream "Setup slack in ns of the worst path of each class, with the typical view and"
puts $stream "with the scaled macro. The path named is the worst with the scaled macro."
puts $stream ""
set format "  %-24s %9s %9s %9s %6s  %-44s %s"
puts $stream [format $format Class Typical Scaled Change Result Startpoint Endpoint]
foreach row $rows {
    puts $stream [format $format {*}$row]
}
puts $stream ""
foreach failure $failures {
    puts $stream "FAIL $failure"
}
puts $stream "report_sram_scaling $mode: $verdict"
close $stream

foreach failure $failures {
    puts "report_sram_scaling $mode: $failure"
}
puts "report_sram_scaling $mode: $verdict, see $report_file"
if {$verdict ne "pass"} {
    exit 1
}
