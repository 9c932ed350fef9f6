# ===========================================================================
# spare_report.tcl : spare groups by region and their reach
# ===========================================================================

# Groups are known by their first tie cell. The reach is the Manhattan
# distance from each logic cell to the nearest group.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set groups {}
array set cells_by_master {}
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {[string match spare_* $name]} {
        incr cells_by_master($master)
        if {[string match *_tie0 $name]} {
            regexp {^spare_(.+)_[0-9]+_tie0$} $name -> region
            lappend groups [list $region $x $y]
        }
    } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller] && \
              ![regexp {__(decap|tapvpwrvgnd|fill)_} $master]} {
        lappend logic [list $x $y]
    }
}
if {[llength $groups] == 0} {
    error "spare_report: no spare group in the design"
}

set distances {}
foreach cell $logic {
    lassign $cell x y
    set nearest {}
    foreach group $groups {
        set distance [expr {abs($x - [lindex $group 1]) + abs($y - [lindex $group 2])}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
        }
    }
    lappend distances $nearest
}
set distances [lsort -integer $distances]
set count [llength $distances]

set report [open $::env(SPARE_REPORT) w]
puts $report "Spare groups: [llength $groups], cells: [array size cells_by_master] kinds"
foreach master [lsort [array names cells_by_master]] {
    puts $report [format "  %-28s %5d" $master $cells_by_master($master)]
}
array set by_region {}
foreach group $groups {
    incr by_region([lindex $group 0])
}
puts $report "Groups by region"
foreach region [lsort [array names by_region]] {
    puts $report [format "  %-16s %3d" $region $by_region($region)]
}
puts $report [format "Distance from %d logic cells to the nearest group (um): median %.0f, 99%% %.0f, most %.0f" \
    $count [expr {double([lindex $distances [expr {$count / 2}]]) / $dbu}] \
    [expr {double([lindex $distances [expr {$count * 99 / 100}]]) / $dbu}] \
    [expr {double([lindex $distances end]) / $dbu}]]
close $report
