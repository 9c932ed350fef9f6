# ===========================================================================
# decap_fill.tcl : decoupling cells in the free rows, then plain fill
# ===========================================================================

# Needs the legal placement. Decap cells go first into the rows beside the
# filter, the bank update logic and the larger clock drivers, then into
# every other free stretch of three sites or more. Plain fill closes the
# rest. Macro halos and hard blockages stay free of decap cells.

source flow/regions.tcl
set window [expr {round($::env(DECAP_WINDOW) * $dbu)}]

# Cells from largest to smallest, with their capacitance in fF
set decap_cells {}
foreach {cell capacitance} $::env(DECAP_CELLS) {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "decap_fill: no cell $cell in the library"
    }
    lappend decap_cells [list $master $capacitance]
}
set decap_cells [lsort -integer -decreasing -index 0 \
    [lmap entry $decap_cells {list [[lindex $entry 0] getWidth] {*}$entry}]]

# ---------------------------------------------------------------------------
# Occupied stretches of each row
# ---------------------------------------------------------------------------

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Marks a box as taken in every row that it overlaps
proc take_box {xlo ylo xhi yhi} {
    global taken row_height core_ylo
    set first [expr {($ylo - $core_ylo) / $row_height}]
    set last  [expr {($yhi - $core_ylo - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend taken($index) [list $xlo $xhi]
    }
}

array set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        take_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                 [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Free stretches of a row as site-aligned pairs of x
proc free_stretches {row} {
    global taken row_height core_ylo
    set box [$row getBBox]
    set index [expr {([$box yMin] - $core_ylo) / $row_height}]
    set origin [$box xMin]
    set site [[$row getSite] getWidth]
    set stretches {}
    set x $origin
    set spans {}
    if {[info exists taken($index)]} {
        set spans [lsort -integer -index 0 $taken($index)]
    }
    foreach span $spans {
        lassign $span xlo xhi
        if {$xhi <= $x || $xlo >= [$box xMax]} {
            continue
        }
        set end [expr {$origin + (($xlo - $origin) / $site) * $site}]
        if {$end > $x} {
            lappend stretches [list $x $end]
        }
        set x [expr {max($x, $origin + (($xhi - $origin + $site - 1) / $site) * $site)}]
    }
    if {[$box xMax] > $x} {
        lappend stretches [list $x [$box xMax]]
    }
    return $stretches
}

# ---------------------------------------------------------------------------
# Decap placement
# ---------------------------------------------------------------------------

set first_classes {filter bank_update clock_driver}
array set placed_count {}
array set placed_capacitance {}
foreach class [concat $first_classes rest] {
    set placed_count($class) 0
    set placed_capacitance($class) 0.0
}
set decap_index 0

# Fills one stretch of one row from the largest cell down
proc fill_stretch {row xlo xhi class} {
    global block decap_cells decap_index placed_count placed_capacitance row_height core_ylo taken
    set y [[$row getBBox] yMin]
    set x $xlo
    foreach entry $decap_cells {
        lassign $entry width master capacitance
        while {$xhi - $x >= $width} {
            set inst [odb::dbInst_create $block $master DECAP_$decap_index]
            incr decap_index
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr placed_count($class)
            set placed_capacitance($class) [expr {$placed_capacitance($class) + $capacitance}]
            set x [expr {$x + $width}]
        }
    }
    if {$x > $xlo} {
        lappend taken([expr {($y - $core_ylo) / $row_height}]) [list $xlo $x]
    }
}

# Windows around the cells of each first class
array set windows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set class ""
    if {[string match "u_filter.*" $name]} {
        set class filter
    } elseif {[regexp {^u_bank_[0-9]+_[0-9]\.} $name] && ![string match "*.u_set*" $name]} {
        set class bank_update
    } elseif {[regexp {__clk(buf|inv)_(8|16)$} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            set class clock_driver
        }
    }
    if {$class eq ""} {
        continue
    }
    set box [$inst getBBox]
    lappend windows($class) [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                                  [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
foreach class $first_classes {
    if {![info exists windows($class)]} {
        error "decap_fill: no cell of class $class found"
    }
}

# First classes in order, each within its windows
foreach class $first_classes {
    array unset in_row
    array set in_row {}
    foreach box $windows($class) {
        lassign $box xlo ylo xhi yhi
        set first [expr {max(0, ($ylo - $core_ylo) / $row_height)}]
        set last  [expr {($yhi - $core_ylo - 1) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            lappend in_row($index) [list $xlo $xhi]
        }
    }
    foreach row $rows {
        set index [expr {([[$row getBBox] yMin] - $core_ylo) / $row_height}]
        if {![info exists in_row($index)]} {
            continue
        }
        set in_row($index) [lsort -integer -index 0 $in_row($index)]
        foreach stretch [free_stretches $row] {
            lassign $stretch free_lo free_hi
            foreach span $in_row($index) {
                lassign $span span_lo span_hi
                set origin [[$row getBBox] xMin]
                set lo [expr {max($free_lo, $origin + (($span_lo - $origin + $site_width - 1) / $site_width) * $site_width)}]
                set hi [expr {min($free_hi, $origin + (($span_hi - $origin) / $site_width) * $site_width)}]
                if {$hi > $lo} {
                    fill_stretch $row $lo $hi $class
                    set free_lo [expr {max($free_lo, $hi)}]
                }
            }
        }
    }
}

# Every other free stretch
foreach row $rows {
    foreach stretch [free_stretches $row] {
        fill_stretch $row {*}$stretch rest
    }
}

# ---------------------------------------------------------------------------
# Plain fill and report
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)

set report [open $::env(DECAP_REPORT) w]
puts $report [format "%-16s %8s %12s" "Placed for" Cells "Cap. (pF)"]
set total_count 0
set total_capacitance 0.0
foreach class [concat $first_classes rest] {
    set count $placed_count($class)
    set capacitance $placed_capacitance($class)
    puts $report [format "%-16s %8d %12.1f" $class $count [expr {$capacitance / 1000.0}]]
    incr total_count $count
    set total_capacitance [expr {$total_capacitance + $capacitance}]
}
puts $report [format "%-16s %8d %12.1f" total $total_count [expr {$total_capacitance / 1000.0}]]
puts $report ""

# By region of the floorplan, each cell counted where its origin lies
array set capacitance_of {}
foreach entry $decap_cells {
    set capacitance_of([[lindex $entry 1] getName]) [lindex $entry 2]
}
puts $report [format "%-16s %8s %12s %14s" Region Cells "Cap. (pF)" "Area (mm2)"]
array set region_count {}
array set region_capacitance {}
foreach region [concat $regions [list [list elsewhere]]] {
    set region_count([lindex $region 0]) 0
    set region_capacitance([lindex $region 0]) 0.0
}
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set where elsewhere
    foreach region $regions {
        lassign [lindex $region 2] xlo ylo xhi yhi
        if {$x >= $xlo && $x < $xhi && $y >= $ylo && $y < $yhi} {
            set where [lindex $region 0]
            break
        }
    }
    incr region_count($where)
    set region_capacitance($where) [expr {$region_capacitance($where) + \
        $capacitance_of([[$inst getMaster] getName])}]
}
foreach region [concat $regions [list [list elsewhere]]] {
    set name [lindex $region 0]
    set count $region_count($name)
    set area ""
    if {[llength $region] > 2} {
        lassign [lindex $region 2] xlo ylo xhi yhi
        set area [format %.3f [expr {double($xhi - $xlo) * ($yhi - $ylo) / $dbu / $dbu / 1e6}]]
    }
    puts $report [format "%-16s %8d %12.1f %14s" $name $count [expr {$region_capacitance($name) / 1000.0}] $area]
}
close $report
puts "decap_fill: $total_count decap cells, [format %.1f [expr {$total_capacitance / 1000.0}]] pF"
