# ===========================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ===========================================================================

# Needs placed scan flops and the clocks of the SDC. SCAN_CHAINS pairs each
# clock with its number of chains, and the chains take scan_in and scan_out
# bits in that order.

set block [ord::get_db_block]
set band  $::env(SCAN_BAND_HEIGHT)

# Net on an instance pin, made if the pin is open
proc pin_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Drops a net that nothing reads, with the tie or buffer that drives it
proc drop_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [regexp {__(conb|buf|clkbuf)_} [[$driver getMaster] getName]]} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            drop_unread $input
        }
    }
    odb::dbNet_destroy $net
}

# ---------------------------------------------------------------------------
# Scan flops by clock and edge
# ---------------------------------------------------------------------------

set chain_report [open $::env(PLACE_DIR)/scan_chains.txt w]
set chain_index 0
set stitched 0
foreach {clock count} $::env(SCAN_CHAINS) {
    set falling {}
    set rising {}
    foreach edge {fall rise} {
        foreach cell [all_registers -${edge}_clock $clock -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {![regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set row [expr {int($y / [ord::microns_to_dbu $band])}]
            lappend [expr {$edge eq "fall" ? "falling" : "rising"}] [list $inst $x $y $row]
        }
    }

    # Vertical strips of equal count, each snaking through bands of rows
    set flops [lsort -integer -index 1 $rising]
    set size [expr {([llength $flops] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set strip [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set rows {}
        foreach flop $strip {
            dict lappend rows [lindex $flop 3] $flop
        }
        set snake {}
        foreach row [lsort -integer [dict keys $rows]] {
            set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
            lappend snake {*}[lsort -integer $direction -index 1 [dict get $rows $row]]
        }

        # Falling-edge flops lead the first chain of their clock, so that
        # every rising-edge flop shifts after them.
        if {$part == 0} {
            set snake [concat [lsort -integer -index 1 $falling] $snake]
        }
        set chain [lmap flop $snake {lindex $flop 0}]

        # No chain may end on the first stage of a synchronizer.
        while {[llength $chain] > 1 && [string match "*.capture*" [[lindex $chain end] getName]]} {
            set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        }

        # Wiring
        set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
        set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
        set source [$scan_in getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in\[$chain_index\]"]
            $scan_in connect $source
        }
        puts $chain_report "chain $chain_index $clock [llength $chain]"
        foreach inst $chain {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $source
            set source [pin_net $block $inst Q]
            puts $chain_report "  [$inst getName]"
        }
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $source
        if {$old ne "NULL"} {
            drop_unread $old
        }
        incr stitched [llength $chain]
        incr chain_index
    }
}
close $chain_report
puts "scan_stitch: $stitched flops in $chain_index chains"
