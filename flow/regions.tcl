# ===========================================================================
# regions.tcl : standard-cell regions of the floorplan, found by query
# ===========================================================================

# Sets regions to a list of name, clock, box (in database units) and the
# group of its fence, if it has one. The boxes come from the macros and from
# the lane fences.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set core      [$block getCoreArea]
set core_xlo  [$core xMin]
set core_ylo  [$core yMin]
set core_xhi  [$core xMax]
set core_yhi  [$core yMax]

# ---------------------------------------------------------------------------
# Macro columns
# ---------------------------------------------------------------------------

# Bounding box of the macros whose names match a pattern
proc macro_box {block pattern} {
    set box {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set bbox [$inst getBBox]
        set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq {}} {
            set box $edges
        } else {
            lassign $box xlo ylo xhi yhi
            set box [list [expr {min($xlo, [lindex $edges 0])}] [expr {min($ylo, [lindex $edges 1])}] \
                          [expr {max($xhi, [lindex $edges 2])}] [expr {max($yhi, [lindex $edges 3])}]]
        }
    }
    if {$box eq {}} {
        error "regions: no macro matches $pattern"
    }
    return $box
}

# Rows across a column: below, between and above its stacked macros
proc column_gaps {block pattern bottom top} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
        }
    }
    set gaps {}
    set below $bottom
    foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $below} {
            lappend gaps [list $below [lindex $span 0]]
        }
        set below [lindex $span 1]
    }
    if {$top > $below} {
        lappend gaps [list $below $top]
    }
    return $gaps
}

set column_1064 [macro_box $block "u_bank_1064_*"]
set column_532  [macro_box $block "u_bank_532_*"]
set wave_pair   [macro_box $block "u_seabed.u_wave*"]
lassign [lmap width $::env(CHANNEL_WIDTHS) {expr {round($width * $dbu)}}] \
    west_channel middle_channel east_channel wave_channel

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Each region is a name, its clock and a box.
set regions {}

# Lane bands, from the fences of the floorplan, whose groups new cells in
# them must join
set strip_xhi [expr {[lindex $column_1064 0] - $west_channel}]
for {set lane 0} {$lane < 4} {incr lane} {
    set fence [$block findRegion lane$lane]
    if {$fence eq "NULL"} {
        error "regions: no fence lane$lane"
    }
    set box [lindex [$fence getBoundaries] 0]
    lappend regions [list lane$lane lane${lane}_clk \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lane$lane]
}

# Bank channels beside and between the columns
lappend regions [list bank_west core_clk \
    [list $strip_xhi $core_ylo [lindex $column_1064 0] $core_yhi]]
lappend regions [list bank_middle core_clk \
    [list [lindex $column_1064 2] $core_ylo [lindex $column_532 0] $core_yhi]]
set filter_xlo [expr {[lindex $column_532 2] + $east_channel}]
lappend regions [list bank_east core_clk \
    [list [lindex $column_532 2] $core_ylo $filter_xlo $core_yhi]]
foreach {name column pattern} [list 1064 $column_1064 "u_bank_1064_*" 532 $column_532 "u_bank_532_*"] {
    set index 0
    foreach gap [column_gaps $block $pattern $core_ylo $core_yhi] {
        lappend regions [list bank_${name}_gap$index core_clk \
            [list [lindex $column 0] [lindex $gap 0] [lindex $column 2] [lindex $gap 1]]]
        incr index
    }
}

# Filter column with the channel west of the waveform pair, search logic
# below the pair, and the output registers' fence in the east strip
lappend regions [list filter core_clk \
    [list $filter_xlo $core_ylo [lindex $wave_pair 0] $core_yhi]]
lappend regions [list search core_clk \
    [list [lindex $wave_pair 0] $core_ylo [lindex $wave_pair 2] [lindex $wave_pair 1]]]
set fence [$block findRegion output]
if {$fence eq "NULL"} {
    error "regions: no fence output"
}
set box [lindex [$fence getBoundaries] 0]
lappend regions [list output core_clk [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] output]

# Clock port that a register's clock pin is reached from, through buffers,
# inverters and clock gates, or empty
array set root_of_net {}
proc clock_root {inst} {
    global root_of_net
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    set net [$clock_pin getNet]
    set path {}
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists root_of_net($net)]} {
            set root $root_of_net($net)
            break
        }
        lappend path $net
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set clock_input [$driver findITerm CLK]
        if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    foreach visited $path {
        set root_of_net($visited) $root
    }
    return $root
}

