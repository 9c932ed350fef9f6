# ===========================================================================
# hold_eco.tcl : slew, load and hold repair on extracted wires
# ===========================================================================

# Needs the routed design without fill, both corners' libraries and
# flow/signoff_parasitics.tcl. Only new and resized cells move, and only
# their nets are routed again.

set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

read_signoff_parasitics $eco_dir/hold_eco.def $eco_dir/hold_eco_ss.spef $eco_dir/hold_eco_ff.spef

set hold_before [worst_slack -min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_cells 0
if {$hold_before < $margin || $electrical_before > 0} {
    # Cells as they stand, held in place
    array set master_of {}
    set held {}
    foreach inst [$block getInsts] {
        set master_of([$inst getName]) [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }

    # Slew and load misses on the extracted wires are mended first, since
    # the repair before routing saw only estimates.
    global_route -start_incremental
    if {$electrical_before > 0} {
        repair_design -slew_margin 5 -cap_margin 5 {*}$::env(REPAIR_DESIGN_ARGS)
    }

    # Hold repair runs only where an end misses the margin, because every
    # call also pads the ends that meet it narrowly (1,965 buffers on release
    # 2.0, after a slew repair of one net).
    set hold_repaired [worst_slack -min]
    if {$hold_repaired < $margin} {
        repair_timing -hold -hold_margin $margin {*}$::env(HOLD_REPAIR_ARGS)
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net on a new or resized cell are routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} {
            continue
        }
        incr hold_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/hold_eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
puts [format "hold_eco: worst hold %.3f ns and %d slew or load misses before, %d cells added or resized" \
    $hold_before $electrical_before $hold_cells]
