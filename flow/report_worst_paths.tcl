# ===========================================================================
# report_worst_paths.tcl : worst paths by class on the final layout
# ===========================================================================

set mode $::env(WORST_MODE)
set corner $::env(CHECK_CORNER)
set report_file $::env(WORST_REPORT)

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

read_db $::env(WORST_DB)
source $::env(RC_TCL)
read_spef $::env(WORST_SPEF)

# The port budgets of the constraints count from the mean arrival of the
# trees, which the constraints measure only once the trees are marked built.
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

# ---------------------------------------------------------------------------
# Path report parser
# ---------------------------------------------------------------------------

# Terms of one path from report_checks -format full -fields input_pin. A
# line on an input pin carries the wire delay into it, a line on an output
# pin the delay of the cell that it leaves. A clock or budget line counts by
# its time column, because the delay column of an input delay leaves out
# the source latency of its clock.
proc path_terms {text} {
    set number {(-?\d+\.\d+)}
    set terms [dict create start "" end "" group "" slack "" arrival "" required "" \
        launch_edge 0.0 launch_tree 0.0 capture_edge 0.0 capture_tree 0.0 input_delay 0.0 \
        output_delay 0.0 bound "" uncertainty 0.0 crpr 0.0 check 0.0 check_name check \
        cells 0.0 wires 0.0 arcs {} unparsed {}]
    set section header
    set previous ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[string match "----*" $line]} {
            if {$section eq "header"} {
                set section launch
                set last 0.0
            }
            continue
        }
        if {$section eq "header"} {
            if {[regexp {^Startpoint: (\S+)} $line all name]} {
                dict set terms start $name
            }
            if {[regexp {^Path Group: (.+)$} $line all name]} {
                dict set terms group $name
            }
            continue
        }
        if {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)$" $line all slack]} {
            dict set terms slack $slack
            set section done
            continue
        }
        if {[regexp "^\\s*$number\\s+data (arrival|required) time$" $line all time kind]} {
            if {$section eq "launch" && $kind eq "arrival"} {
                dict set terms arrival $time
                set section capture
                set last 0.0
            } elseif {$section eq "capture" && $kind eq "required"} {
                dict set terms required $time
                set section summary
            } elseif {$section ne "summary"} {
                dict lappend terms unparsed [string trim $line]
            }
            continue
        }
        if {[regexp "^\\s*(?:$number\\s+)?$number\\s+(\[\\^v\])\\s+(\\S+)\\s+\\((.+)\\)$" $line \
                all delay time edge pin cell]} {
            set last $time
            if {$section eq "launch"} {
                set instance [expr {[string first / $pin] < 0 ? "" : [string range $pin 0 [string last / $pin]-1]}]
                if {$delay eq ""} {
                    dict lappend terms unparsed [string trim $line]
                } elseif {$previous eq "" || $instance ne $previous || $instance eq ""} {
                    dict set terms wires [expr {[dict get $terms wires] + $delay}]
                    dict lappend terms arcs [list $delay wire $pin $cell]
                } else {
                    dict set terms cells [expr {[dict get $terms cells] + $delay}]
                    dict lappend terms arcs [list $delay cell $pin $cell]
                }
                set previous $instance
                dict set terms end $pin
            }
            continue
        }
        if {![regexp "^\\s*$number\\s+$number\\s+(?:\[\\^v\]\\s+)?(.+)$" $line all delay time label]} {
            dict lappend terms unparsed [string trim $line]
            continue
        }
        set delay [expr {$time - $last}]
        set last $time
        set side [expr {$section eq "launch" ? "launch" : "capture"}]
        switch -regexp -matchvar match -- $label {
            {^clock \S+ \((rise|fall) edge\)$} {
                dict set terms ${side}_edge $delay
            }
            {^clock (network delay \((propagated|ideal)\)|source latency)$} {
                dict set terms ${side}_tree [expr {[dict get $terms ${side}_tree] + $delay}]
            }
            {^input external delay$} {
                dict set terms input_delay $delay
            }
            {^output external delay$} {
                dict set terms output_delay $delay
            }
            {^(max|min)_delay$} {
                dict set terms bound $delay
            }
            {^clock uncertainty$} {
                dict set terms uncertainty $delay
            }
            {^clock reconvergence pessimism$} {
                dict set terms crpr $delay
            }
            {^(library|clock gating) (setup|hold|recovery|removal) time$} {
                dict set terms check $delay
                dict set terms check_name [lindex $match 2]
            }
            default {
                dict lappend terms unparsed [string trim $line]
            }
        }
    }
    if {$section ne "done"} {
        dict lappend terms unparsed "the report ends before its slack line"
    }
    return $terms
}

# ---------------------------------------------------------------------------
# Worst path of a set of queries
# ---------------------------------------------------------------------------

set paths_file [file rootname $report_file]_paths.rpt
close [open $paths_file w]

# The worst path end over the queries, each a list of find_timing_paths
# arguments, or "" when no query finds a path.
proc worst_end {queries min_max} {
    set worst ""
    foreach query $queries {
        # An empty object list is already a failure and would stop the search.
        set complete 1
        foreach {option objects} $query {
            if {[llength $objects] == 0} {
                set complete 0
            }
        }
        if {!$complete} {
            continue
        }
        foreach path_end [find_timing_paths {*}$query -path_delay $min_max -group_path_count 1] {
            if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
                set worst $path_end
            }
        }
    }
    return $worst
}

# Report of one path end in full, appended to the paths file, and its terms.
proc end_terms {path_end min_max title} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    with_output_to_variable text [list report_checks -through $start -to $end -path_delay $min_max \
        -format full -fields input_pin -digits 4]
    set stream [open $::paths_file a]
    puts $stream "==== $title"
    puts $stream $text
    close $stream
    set terms [path_terms $text]
    dict set terms is_path_delay [$path_end is_path_delay]
    foreach line [dict get $terms unparsed] {
        lappend ::failures "$title: unparsed line '$line'"
    }
    if {[dict get $terms slack] eq ""} {
        lappend ::failures "$title: no slack in the path report"
        return $terms
    }
    if {abs([dict get $terms slack] - [get_property $path_end slack]) > 0.001} {
        lappend ::failures "$title: report slack [dict get $terms slack] differs from [get_property $path_end slack]"
    }
    set arrival [expr {[dict get $terms launch_edge] + [dict get $terms launch_tree] \
        + [dict get $terms input_delay] + [dict get $terms cells] + [dict get $terms wires]}]
    set required [expr {[dict get $terms capture_edge] + [dict get $terms capture_tree] \
        + [dict get $terms uncertainty] + [dict get $terms crpr] + [dict get $terms check] \
        + [dict get $terms output_delay]}]
    if {[dict get $terms bound] ne ""} {
        set required [expr {$required + [dict get $terms bound]}]
    }
    foreach {kind sum} [list arrival $arrival required $required] {
        if {[dict get $terms $kind] eq "" || abs($sum - [dict get $terms $kind]) > 0.01} {
            lappend ::failures [format "%s: terms add up to %.4f ns, not the %s time '%s'" \
                $title $sum $kind [dict get $terms $kind]]
        }
    }
    return $terms
}

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

# Cells of a class by pattern. A pattern that matches nothing fails the run,
# because the class would otherwise drop out of the report unseen.
proc class_cells {class patterns {filter ""}} {
    set cells {}
    foreach pattern $patterns {
        if {$filter eq ""} {
            set found [get_cells -quiet $pattern]
        } else {
            set found [get_cells -quiet -filter $filter $pattern]
        }
        if {[llength $found] == 0} {
            lappend ::failures "$class: no cells match $pattern"
        }
        lappend cells {*}$found
    }
    return $cells
}

proc class_ports {class patterns} {
    set ports {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {[llength $found] == 0} {
            lappend ::failures "$class: no ports match $pattern"
        }
        lappend ports {*}$found
    }
    return $ports
}

proc macro_pins {class macros patterns} {
    set pins {}
    foreach pattern $patterns {
        set found [get_pins -quiet -of_objects $macros -filter "lib_pin_name =~ $pattern"]
        if {[llength $found] == 0} {
            lappend ::failures "$class: no macro pins match $pattern"
        }
        lappend pins {*}$found
    }
    return $pins
}

set not_macro "ref_name != $::env(SRAM_MASTER)"
set is_macro "ref_name == $::env(SRAM_MASTER)"

# Classes as {name queries}, in the order of the report. Setup is reported
# by class in the functional mode, and hold as the three worst paths.
set min_max [expr {$corner eq "ss" ? "max" : "min"}]
set path_count [expr {$corner eq "ss" ? 1 : 3}]
set classes {}
if {$mode eq "func" && $corner eq "ss"} {
    set class "bank update"
    set bank_macros [class_cells $class $::env(WORST_BANK_CELLS) $is_macro]
    set bank_logic [class_cells $class $::env(WORST_BANK_CELLS) $not_macro]
    set write_pins [macro_pins $class $bank_macros {din0* addr0* wmask0* web0 csb0}]
    lappend classes $class [list [list -from $bank_logic -to $write_pins]]

    set class "SRAM read data"
    set macros [class_cells $class * $is_macro]
    set read_pins [macro_pins $class $macros dout*]
    lappend classes $class [list [list -through $read_pins]]

    set class "filter adder tree"
    set filter [class_cells $class $::env(WORST_FILTER_CELLS) $not_macro]
    lappend classes $class [list [list -from $filter -to $filter]]

    set class "crossbar and steering"
    set crossbar [class_cells $class $::env(WORST_CROSSBAR_CELLS)]
    lappend classes $class [list [list -from $crossbar] [list -to $crossbar]]

    set class "lane inputs"
    lappend classes $class [list [list -from [class_ports $class $::env(WORST_LANE_PORTS)]]]

    set class "output ports"
    lappend classes $class [list [list -to [class_ports $class $::env(WORST_OUTPUT_PORTS)]]]

    # The crossings as the constraints bound them, launching and capturing
    # registers in pairs.
    set class "Gray pointer buses"
    set queries {}
    foreach {source capture} {
        u_lane*.u_buffer.write_gray* u_lane*.u_buffer.u_write_gray_sync.capture*
        u_lane*.u_buffer.read_gray*  u_lane*.u_buffer.u_read_gray_sync.capture*
    } {
        lappend queries [list -from [class_cells $class $source] -to [class_cells $class $capture]]
    }
    lappend classes $class $queries

    set class "other crossings"
    set queries {}
    foreach {source capture} {
        u_lane*.u_buffer.g_entry*.entry*   {u_lane*.u_buffer.entry_kind* u_lane*.u_buffer.entry_lost*
                                            u_lane*.u_buffer.entry_data*}
        u_lane*.u_reset_sync.settled*      u_lane*.u_running_sync.capture*
        u_ring.request*                    u_ring.u_request_sync.capture*
        u_ring.transfer*                   u_ring.config_current*
        u_ring.acknowledge*                u_ring.u_acknowledge_sync.capture*
        u_ring.need_config*                u_ring.u_need_config_sync.capture*
        u_ring.status_request*             u_ring.u_status_request_sync.capture*
        u_ring.status_transfer*            u_ring.status_copy*
        u_ring.status_acknowledge*         u_ring.u_status_acknowledge_sync.capture*
    } {
        lappend queries [list -from [class_cells $class $source] -to [class_cells $class $capture]]
    }
    lappend classes $class $queries

    set class "reset pins"
    lappend classes $class [list [list -from [class_ports $class rst_*_n]]]

}
lappend classes "all paths" [list {}]

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

set crossing_classes {"Gray pointer buses" "other crossings" "reset pins"}
set rows {}
foreach {class queries} $classes {
    if {$path_count == 1} {
        set path_end [worst_end $queries $min_max]
        if {$path_end eq ""} {
            lappend failures "$class: no timed path"
            continue
        }
        set ends [list $path_end]
    } else {
        set ranked {}
        foreach path_end [find_timing_paths -path_delay $min_max -group_path_count $path_count \
                -endpoint_path_count 1] {
            lappend ranked [list [get_property $path_end slack] $path_end]
        }
        set ends [lmap pair [lrange [lsort -real -index 0 $ranked] 0 $path_count-1] {lindex $pair 1}]
        if {[llength $ends] < $path_count} {
            lappend failures "$class: [llength $ends] timed paths, $path_count wanted"
        }
    }
    set rank 0
    foreach path_end $ends {
        incr rank
        set title [expr {$path_count == 1 ? $class : "$class, $rank"}]
        set terms [end_terms $path_end $min_max $title]
        if {$class in $crossing_classes && ![dict get $terms is_path_delay]} {
            lappend failures "$class: worst path is not bounded by set_max_delay"
        }
        lappend rows $title $terms
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Budget terms of a path as {name ns}, each positive where it costs slack
proc budget {terms min_max} {
    set sign [expr {$min_max eq "max" ? 1 : -1}]
    set skew [expr {[dict get $terms launch_tree] - [dict get $terms capture_tree]}]
    return [list \
        cells [expr {$sign * [dict get $terms cells]}] \
        wires [expr {$sign * [dict get $terms wires]}] \
        skew [expr {$sign * $skew}] \
        "CRPR credit" [expr {-$sign * [dict get $terms crpr]}] \
        uncertainty [expr {-$sign * [dict get $terms uncertainty]}] \
        [dict get $terms check_name] [expr {-$sign * [dict get $terms check]}] \
        "input delay" [expr {$sign * [dict get $terms input_delay]}] \
        "output delay" [expr {-$sign * [dict get $terms output_delay]}]]
}

proc largest_arcs {terms count} {
    set arcs {}
    foreach arc [dict get $terms arcs] {
        if {[lindex $arc 0] > 0.0} {
            lappend arcs $arc
        }
    }
    return [lrange [lsort -real -decreasing -index 0 $arcs] 0 $count-1]
}

set verdict [expr {[llength $failures] == 0 ? "pass" : "fail"}]
set stream [open $report_file w]
puts $stream "Worst paths of $::env(DESIGN), mode $mode at $corner"
puts $stream ""
puts $stream "  Database     $::env(WORST_DB)"
puts $stream "  Parasitics   $::env(WORST_SPEF)"
puts $stream "  Libraries    [file tail [lindex [dict get $corner_libraries $corner] 0]], [file tail $::env(SRAM_LIB)]"
puts $stream "  Constraints  [dict get $sdc_files $mode], propagated clocks"
puts $stream [format "  Core clock   %.3f ns" $core_period]
puts $stream "  Checks       [expr {$min_max eq "max" ? "setup" : "hold"}]"
puts $stream ""
puts $stream "Slack and terms in ns. Skew is the launch less the capture clock latency"
puts $stream "(the reverse for hold), so a positive figure costs slack, and the CRPR"
puts $stream "credit is given apart. Cells and wires are the data path from the"
puts $stream "launching clock pin. The full paths are in [file tail $paths_file]."
puts $stream ""
set format "  %-24s %9s  %-44s %s"
puts $stream [format $format Class Slack Startpoint Endpoint]
foreach {title terms} $rows {
    puts $stream [format $format $title [dict get $terms slack] [dict get $terms start] [dict get $terms end]]
}
foreach {title terms} $rows {
    puts $stream ""
    puts $stream "$title: [dict get $terms start] to [dict get $terms end]"
    puts $stream [format "  group %s, slack %s ns%s" [dict get $terms group] [dict get $terms slack] \
        [expr {[dict get $terms bound] eq "" ? "" : [format ", bound %.3f ns" [dict get $terms bound]]}]]
    set line "  terms"
    foreach {name value} [budget $terms $min_max] {
        if {abs($value) >= 0.0005} {
            append line [format " %s %.3f," $name $value]
        }
    }
    puts $stream [string trimright $line ,]
    foreach arc [largest_arcs $terms 3] {
        lassign $arc delay kind pin cell
        puts $stream [format "  %8.4f %-4s %s (%s)" $delay $kind $pin $cell]
    }
}
puts $stream ""
foreach failure $failures {
    puts $stream "FAIL $failure"
}
puts $stream "report_worst_paths $mode $corner: $verdict"
close $stream

foreach failure $failures {
    puts "report_worst_paths $mode $corner: $failure"
}
puts "report_worst_paths $mode $corner: $verdict, see $report_file"
if {$verdict ne "pass"} {
    exit 1
}
