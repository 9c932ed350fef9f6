# ===========================================================================
# boundary_arcs.tcl : port timing in the terms of a Liberty model
# ===========================================================================

# Every figure counts from zero arrival at the port and from the clock edge
# at the clock port, as the arcs of a model do. Setup is the data delay less
# the capture clock's latency plus the library setup time, and hold is that
# latency less the data delay plus the library hold time. A clock-to-output
# is the arrival at the output after the launching edge at the clock port.
# Only paths that one clock launches and captures are taken, or that start at
# an input without a clock, so that no alignment of edges between clocks
# enters a figure.

proc clock_port {clock} {
    return [get_full_name [lindex [$clock sources] 0]]
}

proc edge_name {transition} {
    return [expr {$transition in {^ rise} ? "rise" : "fall"}]
}

proc port_clocks {} {
    set clocks {}
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            lappend clocks $clock
        }
    }
    return $clocks
}

proc data_inputs {} {
    set clock_pins {}
    foreach clock [port_clocks] {
        lappend clock_pins [clock_port $clock]
    }
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_pins} {
            lappend ports $port
        }
    }
    return $ports
}

# Keep the worst figure of each arc: the smallest early delay to an output,
# the largest of every other kind.
proc keep_worst {kind key value through} {
    upvar #0 boundary_arcs arcs
    if {[dict exists $arcs $kind $key]} {
        set kept [lindex [dict get $arcs $kind $key] 0]
        if {[string match *_min $kind] ? $value >= $kept : $value <= $kept} {
            return
        }
    }
    dict set arcs $kind $key [list $value $through]
}

proc measure_inputs {ports} {
    upvar #0 unclocked_ends unclocked
    foreach port $ports {
        set name [get_full_name $port]
        foreach data_edge {rise fall} {
            set path_ends [find_timing_paths -${data_edge}_from $port -path_delay min_max \
                               -group_path_count 1000000 -endpoint_path_count 100]
            foreach path_end $path_ends {
                set clock [$path_end target_clk]
                if {$clock eq "NULL"} {
                    dict incr unclocked $name
                    continue
                }
                set launch [get_property $path_end startpoint_clock]
                if {$launch ni [list "" "NULL" $clock]} {
                    continue
                }
                set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                set through [get_full_name [$path_end pin]]
                set max [expr {[$path_end min_max] eq "max"}]
                if {[$path_end is_output_delay]} {
                    set key [list $through $name $data_edge [edge_name [$path_end end_transition]]]
                    keep_worst [expr {$max ? "through_max" : "through_min"}] $key [expr {$delay * 1e9}] $through
                    continue
                }
                set latency [$path_end target_clk_delay]
                set margin [$path_end margin]
                set key [list $name [clock_port $clock] [edge_name [[$path_end target_clk_edge] transition]] $data_edge]
                if {$max} {
                    keep_worst setup $key [expr {($delay - $latency + $margin) * 1e9}] $through
                } else {
                    keep_worst hold $key [expr {($latency - $delay + $margin) * 1e9}] $through
                }
            }
        }
    }
}

proc measure_outputs {} {
    foreach clock [port_clocks] {
        set edge_times [$clock waveform]
        foreach launch_edge {rise fall} edge_time $edge_times {
            foreach output_edge {rise fall} {
                set path_ends [find_timing_paths -${launch_edge}_from $clock -${output_edge}_to [all_outputs] \
                                   -path_delay min_max -group_path_count 1000000 -endpoint_path_count 24]
                foreach path_end $path_ends {
                    if {![$path_end is_output_delay] || [$path_end target_clk] ne $clock} {
                        continue
                    }
                    set port [get_full_name [$path_end pin]]
                    set kind [expr {[$path_end min_max] eq "max" ? "output_max" : "output_min"}]
                    set delay [expr {([$path_end data_arrival_time] - $edge_time) * 1e9}]
                    set start [get_full_name [[[$path_end path] start_path] pin]]
                    keep_worst $kind [list $port [clock_port $clock] $launch_edge $output_edge] $delay $start
                }
            }
        }
    }
}

# One line an arc: kind, pin, related pin, its edge, the pin's edge, the
# figure in ns and the register pin behind it. The ports measured and the
# path ends without a clock follow as comments.
proc write_boundary_arcs {file_name} {
    global boundary_arcs unclocked_ends
    set boundary_arcs {}
    set unclocked_ends {}
    measure_outputs
    measure_inputs [data_inputs]

    set stream [open $file_name w]
    foreach kind [lsort [dict keys $boundary_arcs]] {
        foreach key [lsort [dict keys [dict get $boundary_arcs $kind]]] {
            lassign [dict get $boundary_arcs $kind $key] value through
            puts $stream [format "%-11s %-18s %-11s %-4s %-4s %10.5f %s" $kind {*}$key $value $through]
        }
    }
    foreach port [concat [data_inputs] [all_outputs]] {
        puts $stream "# port [get_full_name $port] [get_property $port direction]"
    }
    dict for {port count} $unclocked_ends {
        puts $stream "# unclocked $port $count"
    }
    close $stream
}
