# ===========================================================================
# spare_cells.tcl : spare gate groups for metal-only changes
# ===========================================================================

# Needs the global placement. Each region gets groups on a grid of
# SPARE_PITCH, and groups in a fence join its group.

source flow/regions.tcl
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Each group has its own tie cells. The first ties the gates' inputs low,
# the second the mux, the buffer and the flop, whose reset it holds high.
# The flop's clock is joined once the trees stand (spare_clocks.tcl).
set gate_cells {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2}
set flop_cells {mux2_2 buf_4 sdfrtp_1}
set flop_pins_low {A0 A1 S A D SCD SCE}

# Master of a cell of the library
proc library_master {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
        error "spare_cells: no cell $name in the library"
    }
    return $master
}

# Row nearest a point, for the site grid and orientation
proc row_at {block x y} {
    set best NULL
    set best_distance {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x >= [$box xMax] ? $x - [$box xMax] + 1 : 0)}]
        set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0)}]
        if {$best_distance eq {} || $dx + $dy < $best_distance} {
            set best $row
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

# Registers of each region's clock, gated or not. A group goes to the one
# nearest its grid point, so that it lies among logic and its flop can later
# join that register's clock leaf with a short wire.
array set registers {}
foreach region $regions {
    set registers([lindex $region 0]) {}
}
foreach inst [$block getInsts] {
    if {![regexp {__s?df} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach region $regions {
        lassign $region name clock box
        lassign $box xlo ylo xhi yhi
        if {$x >= $xlo && $x < $xhi && $y >= $ylo && $y < $yhi} {
            if {[clock_root $inst] eq $clock} {
                lappend registers($name) [list $x $y]
            }
            break
        }
    }
}

# A region without a register of its clock gets no group.
set empty {}
foreach region $regions {
    if {[llength $registers([lindex $region 0])] == 0} {
        lappend empty [lindex $region 0]
    }
}

# Location of the register nearest a point
proc nearest_register {candidates x y} {
    set best {}
    foreach candidate $candidates {
        lassign $candidate cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    return [lrange $best 1 2]
}

set spare_report [open $::env(PLACE_DIR)/spare_cells.txt w]
puts $spare_report [format "%-34s %-26s %-14s %10s %10s" Instance Cell Region "x (um)" "y (um)"]
set group_count 0
set cell_count 0
set unplaced {}

foreach region $regions {
    lassign $region name clock box fence
    if {[lsearch -exact $empty $name] >= 0} {
        continue
    }
    lassign $box xlo ylo xhi yhi
    set columns [expr {max(1, ($xhi - $xlo + $pitch - 1) / $pitch)}]
    set rows    [expr {max(1, ($yhi - $ylo + $pitch - 1) / $pitch)}]

    for {set column 0} {$column < $columns} {incr column} {
        for {set row_index 0} {$row_index < $rows} {incr row_index} {
            set x [expr {$xlo + ($xhi - $xlo) * (2 * $column + 1) / (2 * $columns)}]
            set y [expr {$ylo + ($yhi - $ylo) * (2 * $row_index + 1) / (2 * $rows)}]
            lassign [nearest_register $registers($name) $x $y] x y
            set row [row_at $block $x $y]
            if {$row eq "NULL"} {
                lappend unplaced "$name ($x, $y)"
                continue
            }
            set site_width [[$row getSite] getWidth]
            set row_box [$row getBBox]
            set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - round(40 * $dbu))}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
            set y [[$row getBBox] yMin]
            set group spare_${name}_$column$row_index
            incr group_count

            set gate_tie [odb::dbInst_create $block [library_master conb_1] ${group}_tie0]
            set flop_tie [odb::dbInst_create $block [library_master conb_1] ${group}_tie1]
            set gate_low [odb::dbNet_create $block ${group}_gate_low]
            set flop_low [odb::dbNet_create $block ${group}_flop_low]
            set flop_high [odb::dbNet_create $block ${group}_flop_high]
            [$gate_tie findITerm LO] connect $gate_low
            [$flop_tie findITerm LO] connect $flop_low
            [$flop_tie findITerm HI] connect $flop_high

            set members [list $gate_tie]
            set index 0
            foreach cell $gate_cells {
                set inst [odb::dbInst_create $block [library_master $cell] ${group}_${cell}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $gate_low
                    }
                }
                lappend members $inst
                incr index
            }
            lappend members $flop_tie
            foreach cell $flop_cells {
                set inst [odb::dbInst_create $block [library_master $cell] ${group}_$cell]
                foreach pin $flop_pins_low {
                    set iterm [$inst findITerm $pin]
                    if {$iterm ne "NULL"} {
                        $iterm connect $flop_low
                    }
                }
                if {[$inst findITerm RESET_B] ne "NULL"} {
                    [$inst findITerm RESET_B] connect $flop_high
                }
                lappend members $inst
            }

            # Side by side from the grid point, legalized later with the rest
            foreach inst $members {
                if {$fence ne ""} {
                    [$block findGroup $fence] addInst $inst
                }
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                if {![regexp {__s?df} [[$inst getMaster] getName]]} {
                    $inst setDoNotTouch 1
                }
                puts $spare_report [format "%-34s %-26s %-14s %10.2f %10.2f" [$inst getName] \
                    [[$inst getMaster] getName] $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                set x [expr {$x + [[$inst getMaster] getWidth]}]
                incr cell_count
            }
            foreach net [list $gate_low $flop_low $flop_high] {
                $net setDoNotTouch 1
            }
        }
    }
}
close $spare_report

if {[llength $unplaced] > 0} {
    error "spare_cells: grid points outside every row: [join $unplaced {, }]"
}
puts "spare_cells: $group_count groups, $cell_count cells in [expr {[llength $regions] - [llength $empty]}] regions"
if {[llength $empty] > 0} {
    puts "spare_cells: no register of the region's clock, so no group, in [join $empty {, }]"
}
