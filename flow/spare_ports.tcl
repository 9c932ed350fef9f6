# ===========================================================================
# spare_ports.tcl : spare flops on their clock port for the placed design
# ===========================================================================

# Every register of the placed design must be clocked, for the checks of
# the placed constraints, so each spare flop joins its region's clock port
# here. The tree stage takes them off before it builds the trees and joins
# them to a leaf afterwards (spare_clocks.tcl).

set block [ord::get_db_block]
set attached 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_*_sdfrtp_1 $name]} {
        continue
    }
    set clock core_clk
    if {[regexp {^spare_lane([0-3])_} $name -> lane]} {
        set clock lane${lane}_clk
    }
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    incr attached
}
puts "spare_ports: $attached spare flops on their clock ports"
