# ===========================================================================
# hold_classes.tcl : hold buffers counted by the endpoints they serve
# ===========================================================================

# Works on the design in the session, or reads HOLD_DB, and writes
# HOLD_CLASS_REPORT. Hold buffers are the cells that repair_timing -hold
# names hold<N>.

if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    foreach library [concat $::env(SLOW_LIB_FILES) $::env(SRAM_LIB)] {
        read_liberty $library
    }
    read_db $::env(HOLD_DB)
    set block [ord::get_db_block]
}

foreach pattern {lane*_rxd* out_* scan_in* scan_out*} {
    if {[llength [get_ports -quiet $pattern]] == 0} {
        error "hold_classes: no port matches $pattern"
    }
}

# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

array set kind_of_master {}
proc master_kind {master} {
    global kind_of_master
    set name [$master getName]
    if {![info exists kind_of_master($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master isBlock]} {
            set kind_of_master($name) macro
        } elseif {$cell eq ""} {
            set kind_of_master($name) physical
        } elseif {[get_property $cell is_sequential]} {
            set kind_of_master($name) register
        } elseif {[get_property $cell is_buffer]} {
            set kind_of_master($name) buffer
        } else {
            set kind_of_master($name) logic
        }
    }
    return $kind_of_master($name)
}

# Input port that drives a cell's input through buffers alone, or empty
proc driving_port {inst} {
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
        }
    }
    for {set depth 0} {$input ne "" && $depth < 100} {incr depth} {
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input ""
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [master_kind [$driver getMaster]] eq "buffer"} {
                foreach pin [$driver getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                        set input $pin
                    }
                }
            }
        }
    }
    return ""
}

# Register, macro and port pins reached from a cell's output through
# buffers and logic
proc served_endpoints {inst} {
    set endpoints {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    array set seen {}
    while {[llength $queue] > 0 && [array size seen] < 5000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[info exists seen($net)]} {
            continue
        }
        set seen($net) 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend endpoints [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            switch [master_kind [$load getMaster]] {
                register {
                    lappend endpoints [list register [$load getName] [[$iterm getMTerm] getName]]
                }
                macro {
                    lappend endpoints [list macro [$load getName] [[$iterm getMTerm] getName]]
                }
                buffer - logic {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $endpoints
}

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

# Capture registers of the crossings that the constraints bound
set crossing_patterns {*_sync.capture* *.u_buffer.entry_kind* *.u_buffer.entry_lost* *.u_buffer.entry_data*
                       u_ring.config_current* u_ring.status_copy*}

proc endpoint_class {endpoint} {
    lassign $endpoint kind name pin
    if {$kind eq "port"} {
        if {[string match scan_out* $name]} {
            return scan
        }
        if {[string match out_* $name]} {
            return output
        }
        return core
    }
    if {$kind eq "macro"} {
        return sram
    }
    if {$pin eq "SCD"} {
        return scan
    }
    foreach pattern $::crossing_patterns {
        if {[string match $pattern $name]} {
            return crossing
        }
    }
    return core
}

set classes {lane scan output crossing sram core}
set class_titles [dict create lane "Lane inputs" scan "Scan paths" output "Output ports" \
    crossing "Crossings" sram "SRAM inputs" core "Core logic"]
foreach class $classes {
    dict set buffers $class 0
    dict set delay_cells $class 0
    dict set endpoints_of $class {}
}
set shared 0
set unserved {}

foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
        continue
    }
    set endpoints [served_endpoints $inst]
    if {[llength $endpoints] == 0} {
        lappend unserved [$inst getName]
        continue
    }
    set port [driving_port $inst]
    set found {}
    foreach endpoint $endpoints {
        lappend found [endpoint_class $endpoint]
    }
    set found [lsort -unique $found]
    if {[string match lane*_rxd* $port]} {
        set class lane
    } elseif {[string match scan_in* $port]} {
        set class scan
    } else {
        # A buffer ahead of ends of several classes counts in the first of
        # them in the order of the table.
        foreach class $classes {
            if {$class in $found} {
                break
            }
        }
    }
    if {[llength $found] > 1} {
        incr shared
    }
    dict incr buffers $class
    if {[regexp {__(dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        dict incr delay_cells $class
    }
    dict set endpoints_of $class [concat [dict get $endpoints_of $class] $endpoints]
}

if {[llength $unserved] > 0} {
    error "hold_classes: [llength $unserved] hold buffers reach no register, macro or port: [lrange $unserved 0 9]"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set total 0
set total_delay 0
set report [open $::env(HOLD_CLASS_REPORT) w]
puts $report "Hold buffers of [$block getName] by the endpoints that they serve"
puts $report ""
puts $report [format "  %-14s %8s %12s %10s" Class Buffers "Delay cells" Endpoints]
foreach class $classes {
    set count [dict get $buffers $class]
    set delay [dict get $delay_cells $class]
    set ends [llength [lsort -unique [dict get $endpoints_of $class]]]
    puts $report [format "  %-14s %8d %12d %10d" [dict get $class_titles $class] $count $delay $ends]
    incr total $count
    incr total_delay $delay
}
puts $report [format "  %-14s %8d %12d" Total $total $total_delay]
puts $report ""
puts $report "  Buffers ahead of ends of more than one class  $shared"
close $report
puts "hold_classes: $total hold buffers, see $::env(HOLD_CLASS_REPORT)"
