# ===========================================================================
# scan_swap.tcl : every flop to its scan twin
# ===========================================================================

# Needs scan_twins (master to twin) from the floorplan script. Until the
# chains are stitched by location, each scan flop shifts its own output
# (SCD from Q), which keeps the shift paths and their load in the timing.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]

    # Connections of the plain flop
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $connections Q]} {
        dict set connections Q [odb::dbNet_create $block "${name}_shift"]
    }

    # Twin in its place
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [dict get $connections Q]
    incr swapped
}
puts "scan_swap: $swapped flops swapped to their scan twins"
