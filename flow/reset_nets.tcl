# ===========================================================================
# reset_nets.tcl : reset distribution nets found from the rst_* ports
# ===========================================================================

set reset_buffer_pattern {__(clk)?buf_\d+$}
set reset_pins {RESET_B SET_B}

# Loads of a net down through its buffers. Returns a dict with the lists
# loads (input pins of other cells) and buffers (instances).
proc net_loads {net} {
    set loads {}
    set buffers {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp $::reset_buffer_pattern [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend queue [[$inst getFirstOutput] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [dict create loads $loads buffers $buffers]
}

proc is_register {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_sequential]}]
}

# Distribution nets of the reset ports, as a list of dicts with the keys
# port, kind (port or bypass), driver (the output pin that drives the net),
# loads and buffers. Each port has the net behind its port buffer, and each
# cell on such a net whose output reaches an asynchronous set or reset pin
# (the bypass multiplexers of the synchronizers, and the gates that merge
# two resets) has a net of its own, down to any depth. A cell on the nets of
# two ports is listed once.
proc reset_nets {block} {
    set nets {}
    set drivers {}
    foreach port [lsort [get_ports rst_*]] {
        set name [get_full_name $port]
        set port_loads [[[$block findBTerm $name] getNet] getITerms]
        if {[llength $port_loads] != 1 ||
            ![regexp $::reset_buffer_pattern [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
            error "reset_nets: $name must drive its port buffer alone"
        }
        set queue [list port [[[lindex $port_loads 0] getInst] getFirstOutput]]
        while {[llength $queue] > 0} {
            set queue [lassign $queue kind driver]
            set tree [net_loads [$driver getNet]]
            lappend nets [dict create port $name kind $kind driver $driver \
                loads [dict get $tree loads] buffers [dict get $tree buffers]]
            foreach load [dict get $tree loads] {
                set inst [$load getInst]
                set output [$inst getFirstOutput]
                if {[is_register $inst] || $output eq "NULL" || [$output getNet] eq "NULL" ||
                    [lsearch -exact $drivers $output] >= 0} {
                    continue
                }
                foreach iterm [dict get [net_loads [$output getNet]] loads] {
                    if {[[$iterm getMTerm] getName] in $::reset_pins} {
                        lappend drivers $output
                        lappend queue bypass $output
                        break
                    }
                }
            }
        }
    }
    return $nets
}
