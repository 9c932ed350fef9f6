# ===========================================================================
# clock_nets.tcl : walks of a clock tree from its port
# ===========================================================================

set tree_cell_pattern {__(clk)?(buf|inv|bufinv|bufbuf|clkinvlp|clkdlybuf4s\d+)_\d+$}
set clock_gate_pattern {__sdlclkp_\d+$}

# Nets of a clock's tree, from the port through buffers, inverters and
# clock gates down to the register and macro pins
proc clock_tree_nets {block clock} {
    set nets {}
    set queue [list [[$block findBTerm $clock] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[regexp $::tree_cell_pattern $master_name] || [regexp $::clock_gate_pattern $master_name]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Buffers and inverters of a clock's tree, those behind its gates included
proc clock_tree_cells {block clock} {
    set cells {}
    foreach net [clock_tree_nets $block $clock] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp $::tree_cell_pattern [[[$driver getInst] getMaster] getName]]} {
            lappend cells [$driver getInst]
        }
    }
    return $cells
}

# True if a clock net reaches a register, macro or clock gate directly
proc drives_sink {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] &&
            ![regexp $::tree_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
