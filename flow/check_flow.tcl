# ===========================================================================
# check_flow.tcl : structural and timing gate on the final database
# ===========================================================================

source flow/corners.tcl
read_db $::env(CHECK_DB)

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------

# Warnings of names that match nothing are counted from this session's log.
puts "check_flow: reading $::env(CHECK_SDC)"
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "check_flow: constraints read"

# Only parasitics extracted as the sign-off command extracts them are timed,
# because the router's own extraction reads about 20% more capacitance.
source flow/signoff_parasitics.tcl
foreach {corner variable} {ss CHECK_SPEF_SS ff CHECK_SPEF_FF} {
    require_signoff_spef $::env($variable)
    read_spef -corner $corner $::env($variable)
}

check_setup -verbose -unconstrained_endpoints

foreach corner {ss ff} {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    puts "check_flow: item setup_$corner [format %.3f $setup]"
    puts "check_flow: item hold_$corner [format %.3f $hold]"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set macros {}
set bad_macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set orient [$inst getOrient]
    if {!$inside || $orient ni {R0 MX} || ![$inst isFixed]} {
        puts "check_flow: macro [$inst getName] inside $inside orient $orient status [$inst getPlacementStatus]"
        incr bad_macros
    }
    lappend macros $inst
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "check_flow: macros [$first getName] and [$second getName] overlap"
            incr bad_macros
        }
    }
}
puts "check_flow: item macros_placed [llength $macros]"
puts "check_flow: item illegal_macros $bad_macros"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            if {$open_supplies < 10} {
                puts "check_flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
            incr open_supplies
        }
    }
}
puts "check_flow: item unconnected_supplies $open_supplies"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "check_flow: net [$net getName] has no wire"
        }
        incr unrouted
    }
}
puts "check_flow: item unrouted_nets $unrouted"
puts "check_flow: done"
