# ===========================================================================
# spare_clocks.tcl : spare flops joined to a nearby leaf of their tree
# ===========================================================================

# Needs the clock trees. A spare flop joined to the
# clock port before the tree builder is balanced as a sink of its own, and
# the few flops far from other sinks lengthened the core tree by up to
# 0.8 ns. Each spare flop is joined instead to the clock net of the nearest
# register of its clock, gated or not, so that it adds a short wire to a
# leaf that already drives its neighbours.

source flow/regions.tcl

# Registers by clock, with their clock nets
array set sinks {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {__s?df} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root $inst]
    if {$clock ne ""} {
        lassign [$inst getLocation] x y
        lappend sinks($clock) [list $x $y [[$inst findITerm CLK] getNet]]
    }
}

set joined 0
set farthest 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_*_sdfrtp_1 $name]} {
        continue
    }
    set clock core_clk
    if {[regexp {^spare_lane([0-3])_} $name -> lane]} {
        set clock lane${lane}_clk
    }
    if {![info exists sinks($clock)]} {
        error "spare_clocks: no register of $clock"
    }
    lassign [$inst getLocation] x y
    set nearest {}
    foreach sink $sinks($clock) {
        set distance [expr {abs($x - [lindex $sink 0]) + abs($y - [lindex $sink 1])}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [lindex $sink 2]]
        }
    }
    [$inst findITerm CLK] connect [lindex $nearest 1]
    set farthest [expr {max($farthest, [lindex $nearest 0])}]
    incr joined
}
puts [format "spare_clocks: %d spare flops joined to a leaf net, farthest %.0f um from its register" \
    $joined [expr {double($farthest) / [$block getDefUnits]}]]
