# ===========================================================================
# reset_nets.tcl : buffer trees of the reset ports
# ===========================================================================

# Nets and buffers from each rst_* port down to the first cell that is not a
# buffer. Returns a dict with the lists nets and buffers; the port nets
# themselves are among the nets, and no port buffer is among the buffers.
proc reset_trees {block} {
    set nets {}
    set buffers {}
    foreach port [get_ports rst_*] {
        set port_net [[$block findBTerm [get_full_name $port]] getNet]
        set queue [list $port_net]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lappend nets $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
                    continue
                }
                if {$net ne $port_net} {
                    lappend buffers [$inst getName]
                }
                lappend queue [[$inst getFirstOutput] getNet]
            }
        }
    }
    return [dict create nets $nets buffers $buffers]
}
