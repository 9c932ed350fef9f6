# ===========================================================================
# reset_trunks.tcl : repeater trunks of the reset distribution
# ===========================================================================

# Needs the globally placed design with its port buffers. Every net of
# reset_nets.tcl is rebuilt as a trunk of repeaters, kept from later
# repair, with a leaf buffer for each tile of loads. Writes
# RESET_TRUNK_REPORT.

source flow/reset_nets.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set trunk_master [[ord::get_db] findMaster $::env(RESET_TRUNK_CELL)]
lassign $::env(RESET_LEAF_CELLS) small_leaf large_leaf
set small_leaf_master [[ord::get_db] findMaster $small_leaf]
set large_leaf_master [[ord::get_db] findMaster $large_leaf]
set pitch      $::env(RESET_TRUNK_PITCH)
set tile       $::env(RESET_LEAF_TILE)
set leaf_loads $::env(RESET_LEAF_LOADS)

# Every tap counts as 50 um of trunk wire, between the input of a leaf
# buffer and that of a repeater on met3 and met4.
set tap_length 50.0

# Weight of the path from the driver against the wire added when the tree
# joins a leaf (0 gives a spanning tree, 1 a star)
set path_weight 0.4

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

# Macro outlines with their halo, and the core, in um
set keepouts {}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo_x - 2}] \
                               [expr {[$box yMin] / double($dbu) - $halo_y - 2}] \
                               [expr {[$box xMax] / double($dbu) + $halo_x + 2}] \
                               [expr {[$box yMax] / double($dbu) + $halo_y + 2}]]
    }
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu) + 5}] [expr {[$core yMin] / double($dbu) + 5}] \
                   [expr {[$core xMax] / double($dbu) - 5}] [expr {[$core yMax] / double($dbu) - 5}]]

# Fences that new cells inside them must join
set fences {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                         [lindex [$region getGroups] 0]]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest point outside every macro and inside the core
proc free_point {point} {
    lassign $point x y
    lassign $::core_box xlo ylo xhi yhi
    set x [expr {min(max($x, $xlo), $xhi)}]
    set y [expr {min(max($y, $ylo), $yhi)}]
    foreach pass {1 2} {
        foreach box $::keepouts {
            lassign $box bxlo bylo bxhi byhi
            if {$x <= $bxlo || $x >= $bxhi || $y <= $bylo || $y >= $byhi} {
                continue
            }
            set moves [list [list [expr {$x - $bxlo}] $bxlo $y] [list [expr {$bxhi - $x}] $bxhi $y] \
                            [list [expr {$y - $bylo}] $x $bylo] [list [expr {$byhi - $y}] $x $byhi]]
            lassign [lindex [lsort -real -index 0 $moves] 0] move x y
        }
    }
    return [list $x $y]
}

# Point at a distance along the route from a child to its parent, which
# runs along x first and then along y
proc route_point {child parent along} {
    lassign $child cx cy
    lassign $parent px py
    set run_x [expr {abs($px - $cx)}]
    if {$along <= $run_x} {
        return [list [expr {$cx + ($px > $cx ? $along : -$along)}] $cy]
    }
    set rest [expr {$along - $run_x}]
    return [list $px [expr {$cy + ($py > $cy ? $rest : -$rest)}]]
}

# ---------------------------------------------------------------------------
# Trunk of one net
# ---------------------------------------------------------------------------

# Builds the trunk of a net whose buffers are gone: leaf buffers over the
# tiles of its loads, a tree over them from the driver, and repeaters where
# the wire that one driver sees would pass the pitch. A leaf joins the net
# that drives it at its own place, so the branches below a leaf hang on
# that same net. Returns the trunk nets, the new cells, their counts and
# the longest route from the driver in um.
proc build_trunk {prefix driver loads is_port} {
    global block pitch tile leaf_loads tap_length path_weight
    set driver_net [$driver getNet]
    set root [center_of [$driver getInst]]

    # Loads by tile, split where a tile holds more than one leaf may drive
    array set tiles {}
    foreach load $loads {
        lassign [center_of [$load getInst]] x y
        lappend tiles([expr {int($x / $tile)}],[expr {int($y / $tile)}]) [list $x $y $load]
    }
    set clusters {}
    foreach key [lsort [array names tiles]] {
        set members [lsort -real -index 0 $tiles($key)]
        for {set first 0} {$first < [llength $members]} {incr first $leaf_loads} {
            lappend clusters [lrange $members $first [expr {$first + $leaf_loads - 1}]]
        }
    }

    # Node 0 is the driver, nodes 1 to n the leaves at their loads' centroid.
    set nodes [list [dict create point $root kind root parent -1]]
    foreach cluster $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $cluster {
            set sum_x [expr {$sum_x + [lindex $member 0]}]
            set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set count [llength $cluster]
        set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        lappend nodes [dict create point [free_point $centroid] kind leaf parent -1 \
            loads [lmap member $cluster {lindex $member 2}]]
    }

    # Tree over the leaves, each joined where path and wire cost least
    set path_length [dict create 0 0.0]
    set order {0}
    set open {}
    for {set index 1} {$index < [llength $nodes]} {incr index} {
        lappend open $index
    }
    while {[llength $open] > 0} {
        set best {}
        foreach candidate $open {
            set point [dict get [lindex $nodes $candidate] point]
            foreach joined $order {
                set cost [expr {$path_weight * [dict get $path_length $joined] + \
                    [distance $point [dict get [lindex $nodes $joined] point]]}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $candidate $joined]
                }
            }
        }
        lassign $best cost candidate joined
        lset nodes $candidate [dict replace [lindex $nodes $candidate] parent $joined]
        dict set path_length $candidate [expr {[dict get $path_length $joined] + \
            [distance [dict get [lindex $nodes $candidate] point] [dict get [lindex $nodes $joined] point]]}]
        lappend order $candidate
        set open [lsearch -all -inline -not -exact $open $candidate]
    }

    # Repeaters, from the far leaves up. Each node carries the length of
    # wire below it that the driver above still sees.
    set carried_by [dict create]
    foreach index [lreverse $order] {
        set node [lindex $nodes $index]
        set children [lsearch -all -exact [lmap other $nodes {dict get $other parent}] $index]
        set branches {}
        foreach child $children {
            set child_point [dict get [lindex $nodes $child] point]
            set edge [distance $child_point [dict get $node point]]
            set carried [dict get $carried_by $child]
            set along 0.0
            set head $child
            while {$carried + $edge - $along > $pitch} {
                set along [expr {$along + max($pitch - $carried, 0.0)}]
                set point [free_point [route_point $child_point [dict get $node point] $along]]
                lappend nodes [dict create point $point kind repeater parent $index]
                set repeater [expr {[llength $nodes] - 1}]
                lset nodes $head [dict replace [lindex $nodes $head] parent $repeater]
                set head $repeater
                set carried $tap_length
            }
            lappend branches [list [expr {$carried + $edge - $along}] $head]
        }

        # Branches that together pass the pitch are shared out over
        # repeaters at the node.
        set own [expr {[dict get $node kind] eq "leaf" ? $tap_length : 0.0}]
        set total $own
        foreach branch $branches {
            set total [expr {$total + [lindex $branch 0]}]
        }
        if {$total > $pitch} {
            set total $own
            set share $pitch
            foreach branch [lsort -real -decreasing -index 0 $branches] {
                lassign $branch length head
                if {$share + $length > $pitch} {
                    lappend nodes [dict create point [dict get $node point] kind repeater parent $index]
                    set repeater [expr {[llength $nodes] - 1}]
                    set share $tap_length
                    set total [expr {$total + $tap_length}]
                }
                lset nodes $head [dict replace [lindex $nodes $head] parent $repeater]
                set share [expr {$share + $length}]
            }
        }
        dict set carried_by $index $total
    }

    # Cells
    # A port buffer becomes the first repeater. A bypass multiplexer gets a
    # repeater beside it, because it is small.
    foreach load $loads {
        $load disconnect
    }
    set trunk_nets {}
    set new_cells {}
    set repeaters 0
    set leaves 0
    if {$is_port} {
        [$driver getInst] swapMaster $::trunk_master
        $driver_net rename ${prefix}_trunk_0
        set output_net [dict create 0 $driver_net]
    } else {
        set inst [odb::dbInst_create $block $::trunk_master ${prefix}_root]
        [$inst findITerm A] connect $driver_net
        set output_net [dict create 0 [odb::dbNet_create $block ${prefix}_trunk_0]]
        [$inst findITerm X] connect [dict get $output_net 0]
        lappend trunk_nets $driver_net
        lappend new_cells [list $inst $root]
        incr repeaters
    }
    lappend trunk_nets [dict get $output_net 0]

    set cell_of [dict create]
    for {set index 1} {$index < [llength $nodes]} {incr index} {
        set node [lindex $nodes $index]
        if {[dict get $node kind] eq "repeater"} {
            set inst [odb::dbInst_create $block $::trunk_master ${prefix}_repeater_$index]
            set net [odb::dbNet_create $block ${prefix}_trunk_$index]
            lappend trunk_nets $net
            incr repeaters
        } else {
            set count [llength [dict get $node loads]]
            set master [expr {$count > 8 ? $::large_leaf_master : $::small_leaf_master}]
            set inst [odb::dbInst_create $block $master ${prefix}_leaf_buffer_$index]
            set net [odb::dbNet_create $block ${prefix}_leaf_$index]
            foreach load [dict get $node loads] {
                $load connect $net
            }
            incr leaves
        }
        [$inst findITerm X] connect $net
        dict set output_net $index $net
        dict set cell_of $index $inst
        lappend new_cells [list $inst [dict get $node point]]
    }

    # Each input on the net of the nearest driver above, past any leaves
    dict for {index inst} $cell_of {
        set above [dict get [lindex $nodes $index] parent]
        while {[dict get [lindex $nodes $above] kind] eq "leaf"} {
            set above [dict get [lindex $nodes $above] parent]
        }
        [$inst findITerm A] connect [dict get $output_net $above]
    }

    # Cells at their points, in the fence that holds them, legalized later
    foreach cell $new_cells {
        lassign $cell inst point
        lassign $point x y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] \
                          [expr {round($y * $::dbu - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
        foreach fence $::fences {
            lassign $fence xlo ylo xhi yhi group
            if {$x > $xlo && $x < $xhi && $y > $ylo && $y < $yhi} {
                $group addInst $inst
            }
        }
    }

    # Longest route from the driver to a leaf
    set longest 0.0
    dict for {index inst} $cell_of {
        set length 0.0
        for {set step $index} {$step != 0} {set step $parent} {
            set parent [dict get [lindex $nodes $step] parent]
            set length [expr {$length + [distance [dict get [lindex $nodes $step] point] \
                                                   [dict get [lindex $nodes $parent] point]]}]
        }
        set longest [expr {max($longest, $length)}]
    }
    return [dict create nets $trunk_nets cells [lmap cell $new_cells {lindex $cell 0}] \
        repeaters $repeaters leaves $leaves longest $longest]
}

# ---------------------------------------------------------------------------
# Trunks
# ---------------------------------------------------------------------------

set distribution [reset_nets $block]

# Roots at their loads
# A bypass multiplexer whose loads lie far from it starts its trunk at their
# centroid, so it moves there with the synchronizer registers ahead of it
# and their tie cells. The trunk of the port then reaches it.
foreach net $distribution {
    set driver [dict get $net driver]
    set loads [dict get $net loads]
    if {[dict get $net kind] ne "bypass" || [llength $loads] < $leaf_loads} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [center_of [$load getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centroid [free_point [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]]
    set root [$driver getInst]
    if {[distance [center_of $root] $centroid] < $pitch / 2.0} {
        continue
    }

    # Registers ahead of the root's inputs, then ahead of their D pins
    set moved [list $root]
    for {set index 0} {$index < [llength $moved]} {incr index} {
        set inst [lindex $moved $index]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
                ($index > 0 && [[$iterm getMTerm] getName] ne "D")} {
                continue
            }
            foreach source [[$iterm getNet] getITerms] {
                set ahead [$source getInst]
                if {[$source isOutputSignal] && $ahead ni $moved &&
                    ([is_register $ahead] || [string match *__conb_* [[$ahead getMaster] getName]])} {
                    lappend moved $ahead
                }
            }
        }
    }

    foreach inst $moved {
        set master [$inst getMaster]
        $inst setLocation [expr {round([lindex $centroid 0] * $dbu - [$master getWidth] / 2)}] \
                          [expr {round([lindex $centroid 1] * $dbu - [$master getHeight] / 2)}]
    }
    puts "reset_trunks: [llength $moved] cells of [$root getName] moved to [format {%.0f %.0f} {*}$centroid] um"
}

# Buffers on the reset nets go first.
set old_buffers {}
foreach net $distribution {
    foreach inst [dict get $net buffers] {
        lappend old_buffers [$inst getName]
    }
}
# An empty list would take out every buffer of the design.
if {[llength $old_buffers] > 0} {
    remove_buffers {*}$old_buffers
}

set report [open $::env(RESET_TRUNK_REPORT) w]
puts $report [format "%-12s %-7s %-40s %6s %6s %9s %9s" Port Kind Driver Loads Leaves Repeaters "Route um"]
set trunk_cells {}
set trunk_nets {}
set counts [dict create]
foreach net $distribution {
    set port [dict get $net port]
    set driver [dict get $net driver]
    dict incr counts $port
    set trunk [build_trunk ${port}_[dict get $counts $port] $driver [dict get $net loads] \
        [expr {[dict get $net kind] eq "port"}]]
    lappend trunk_cells {*}[dict get $trunk cells]
    lappend trunk_nets {*}[dict get $trunk nets]
    lappend trunk_cells [$driver getInst]
    puts $report [format "%-12s %-7s %-40s %6d %6d %9d %9.0f" $port [dict get $net kind] \
        [[$driver getInst] getName] [llength [dict get $net loads]] [dict get $trunk leaves] \
        [dict get $trunk repeaters] [dict get $trunk longest]]
}
close $report

# Trunks kept as built, on met3 and met4
# The port buffers and bypass multiplexers stay too, so that no repair
# moves a load onto a trunk net.
set_dont_touch [get_cells [lsort -unique [lmap inst $trunk_cells {$inst getName}]]]
set_dont_touch [get_nets -of_objects [get_ports rst_*]]
set trunk_net_names [lmap net $trunk_nets {$net getName}]
set_dont_touch [get_nets $trunk_net_names]
hold_net_layers [get_nets $trunk_net_names] $::env(RESET_TRUNK_LAYERS)
puts "reset_trunks: [llength $distribution] nets, [llength $trunk_nets] trunk nets, see $::env(RESET_TRUNK_REPORT)"
