# ===========================================================================
# gate_checks_bad.tcl : final database with a fault at the SRAM gates
# ===========================================================================

read_db $::env(GATE_DB)
set block [ord::get_db_block]

set capture_gates {}
foreach inst [$block getInsts] {
    if {[string match *.u_capture_gate.u_cell [$inst getName]]} {
        lappend capture_gates [$inst getName]
    }
}
if {[llength $capture_gates] == 0} {
    puts "gate_checks_bad: no capture gates in $::env(GATE_DB)"
    exit 1
}

# no_capture leaves each wrapper with its two port gates, as in release
# 2.0. cut_enable leaves the enable of one capture gate unconnected.
switch $::env(GATE_FAULT) {
    no_capture {
        foreach name $capture_gates {
            odb::dbInst_destroy [$block findInst $name]
        }
        puts "gate_checks_bad: [llength $capture_gates] capture gates removed"
    }
    cut_enable {
        set name [lindex [lsort $capture_gates] 0]
        [[$block findInst $name] findITerm GATE] disconnect
        puts "gate_checks_bad: enable of $name cut"
    }
    default {
        puts "gate_checks_bad: unknown fault $::env(GATE_FAULT)"
        exit 1
    }
}

write_db $::env(GATE_BAD_DB)
