# ===========================================================================
# eco1.tcl : metal-only change built from the spare groups
# ===========================================================================

set eco_dir $::env(ECO1_LAYOUT_DIR)

read_db $::env(ECO1_START_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Parasitics of the released layout, extracted as the sign-off command
# extracts them
set ::env(ECO_SPEF_SS) $::env(ECO1_RELEASED_SPEF_SS)
set ::env(ECO_SPEF_FF) $::env(ECO1_RELEASED_SPEF_FF)
source flow/eco_timing.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set log [open $eco_dir/eco1_steps.rpt w]
proc step_timing {log title} {
    puts $log [format "%-34s setup ss %7.3f  hold ff %7.3f  hold ss %7.3f" $title \
        [worst_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
    flush $log
}
step_timing $log "Released layout"

source $::env(ECO1_GATES_TCL)
source $::env(ECO1_TAPS_TCL)

# ---------------------------------------------------------------------------
# Registers, spare cells and clock roots
# ---------------------------------------------------------------------------

source flow/regions.tcl

# Registers by their RTL name, without escapes and the mapping suffix
array set register {}
foreach inst [$block getInsts] {
    if {[regexp {__s?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set register([regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}]) $inst
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_register {name} {
    global register
    if {![info exists register($name)]} {
        error "eco1: no register $name in the released layout"
    }
    return $register($name)
}

# Spare cells by kind. A gate is free while its output is open, a flop
# while its Q is open.
set kinds {inv inv_2 nand2 nand2_2 nor2 nor2_2 mux2 mux2_2 buf buf_4 flop sdfrtp_1}
array set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[0-9]+_(inv_2|nand2_2|nor2_2|mux2_2|buf_4|sdfrtp_1)(_[0-9]+)?$} [$inst getName] -> region cell]} {
        continue
    }
    set output [expr {$cell eq "sdfrtp_1" ? "Q" : ([string match *mux2* $cell] || [string match buf* $cell] ? "X" : "Y")}]
    if {[[$inst findITerm $output] getNet] ne "NULL"} {
        continue
    }
    set kind [lindex $kinds [expr {[lsearch -exact $kinds $cell] - 1}]]
    lappend spares($kind) $inst
}
foreach {kind cell} $kinds {
    if {![info exists spares($kind)]} {
        error "eco1: no free spare $cell"
    }
}
puts $log "Free spare cells: [join [lmap {kind cell} $kinds {format "%s %d" $kind [llength $spares($kind)]}] {, }]"

# Net of each input reference
proc source_net {reference} {
    global block eco_net
    lassign [split $reference :] kind name
    switch $kind {
        q {
            return [[[find_register $name] findITerm Q] getNet]
        }
        d {
            return [lindex [d_chain $name] 0]
        }
        port {
            # Past the input buffer and any hold buffers before it
            set net [[$block findBTerm $name] getNet]
            while {[llength [input_pins $net]] == 1} {
                set inst [[lindex [input_pins $net] 0] getInst]
                if {![regexp {__(buf|clkbuf|dlygate)[a-z0-9]*_} [[$inst getMaster] getName]]} {
                    break
                }
                set net [[$inst findITerm X] getNet]
            }
            return $net
        }
        tap {
            global eco_tap
            set net [$block findNet $eco_tap($name)]
            if {$net eq "NULL"} {
                error "eco1: no net $eco_tap($name) for the tap $name"
            }
            return $net
        }
        eco {
            if {![info exists eco_net($name)]} {
                error "eco1: no gate or flop drives $name"
            }
            return $eco_net($name)
        }
    }
    error "eco1: unknown reference $reference"
}

# A register's D pin is often fed by a chain of repeaters that the repair
# put in. The old D value is taken where the chain starts, next to the logic
# that makes it, and a new D value enters the chain there, so that the
# repeaters still drive the long wire. Returns the net at the start of the
# chain and the first pin of the chain.
proc d_chain {name} {
    global chain_of
    if {![info exists chain_of($name)]} {
        set chain_of($name) [find_chain $name]
    }
    return $chain_of($name)
}

proc find_chain {name} {
    set pin [[find_register $name] findITerm D]
    set net [$pin getNet]
    set parity 0
    while {[llength [$net getITerms]] == 2} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(buf|inv|clkbuf|clkinv)_} [[$driver getMaster] getName] -> kind]} {
            break
        }
        if {[string match *inv $kind]} {
            set parity [expr {1 - $parity}]
        }
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
    if {$parity} {
        error "eco1: the repeaters before $name/D invert"
    }
    return [list $net $pin]
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Location of the driver of an existing net
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "eco1: net [$net getName] has no driver"
}

# ---------------------------------------------------------------------------
# Spare cell of each element
# ---------------------------------------------------------------------------

# An element is a gate or flop of the change. It takes the free spare of its
# kind nearest the mean of what it names after "near", or else of its inputs
# that are placed.
array set element_kind {}
array set element_inputs {}
array set element_near {}
array set flop_clock {}
set elements {}
foreach flop $eco_flops {
    lassign $flop name clock inputs near
    set element_kind($name) flop
    set element_inputs($name) $inputs
    set element_near($name) [lrange $near 1 end]
    set flop_clock($name) $clock
    lappend elements $name
}
foreach gate $eco_gates {
    lassign $gate name kind inputs near
    set element_kind($name) $kind
    set element_inputs($name) $inputs
    set element_near($name) [lrange $near 1 end]
    lappend elements $name
}

proc flop_fits {inst clock} {
    global fits_cache
    set key "[$inst getName] $clock"
    if {![info exists fits_cache($key)]} {
        set fits_cache($key) [flop_on_leaf $inst $clock]
    }
    return $fits_cache($key)
}

proc flop_on_leaf {inst clock} {
    # Only a spare flop on an ungated leaf of its clock can stand for a
    # register of the RTL on that clock.
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_root $inst] ne $clock} {
        return 0
    }
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [regexp {dlclkp|dlxtp|dfxtp|and|or|mux} [[$driver getMaster] getName]]} {
            return 0
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Point of a reference: a placed element, or the driver of a net of the
# released layout
proc reference_point {reference} {
    global location
    lassign [split $reference :] kind name
    if {$kind eq "const"} {
        return {}
    }
    if {$kind eq "eco"} {
        if {[info exists location($name)]} {
            return $location($name)
        }
        return {}
    }
    return [driver_location [source_net $reference]]
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

array set chosen {}
array set location {}
set taken [dict create]
foreach name $elements {
    set points {}
    set references $element_near($name)
    if {[llength $references] == 0} {
        set references [dict values $element_inputs($name)]
    }
    foreach reference $references {
        set point [reference_point $reference]
        if {$point ne {}} {
            lappend points $point
        }
    }
    if {[llength $points] == 0} {
        error "eco1: $name has nothing placed to stand near"
    }
    set target [mean $points]
    set kind $element_kind($name)
    set best {}
    foreach inst $spares($kind) {
        if {[dict exists $taken [$inst getName]] || ($kind eq "flop" && ![flop_fits $inst $flop_clock($name)])} {
            continue
        }
        set d [distance [center $inst] $target]
        if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d $inst]
        }
    }
    if {$best eq {}} {
        error "eco1: no free spare $kind for $name"
    }
    set inst [lindex $best 1]
    dict set taken [$inst getName] $name
    set chosen($name) $inst
    set location($name) [center $inst]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

proc attach {iterm net} {
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

array set eco_net {}
foreach name $elements {
    set inst $chosen($name)
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block eco1_$name]
    [output_pin $inst] connect $net
    touch $net
    set eco_net($name) $net
}

# A const:0 input keeps its tie, and a const:1 input moves to the tie of
# the group that holds its spare's reset high.
foreach name $elements {
    set inst $chosen($name)
    foreach {pin reference} $element_inputs($name) {
        if {$reference eq "const:0"} {
            continue
        }
        if {$reference eq "const:1"} {
            regexp {^(spare_.+_[0-9][0-9])_} [$inst getName] -> group
            attach [$inst findITerm $pin] [$block findNet ${group}_flop_high]
            continue
        }
        attach [$inst findITerm $pin] [source_net $reference]
    }
}

# Drives are resolved after the gates, which read the old D nets.
foreach drive $eco_drives {
    lassign $drive target pin reference
    attach [lindex [d_chain $target] 1] [source_net $reference]
}

# ---------------------------------------------------------------------------
# Flop reset and scan
# ---------------------------------------------------------------------------

# Root of a reset net through buffers and inverters, with their parity
proc reset_root {net} {
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf|inv|clkinv)_} [[$driver getMaster] getName]]} {
            return [list $net $parity]
        }
        if {[string match *inv* [[$driver getMaster] getName]]} {
            set parity [expr {1 - $parity}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list $net $parity]
}

# Each flop takes the reset net of the nearest register that shares the
# reference register's reset root, and joins the scan chain of its clock
# after the nearest chain flop of that clock.
set chain_report {}
foreach flop $eco_flops {
    lassign $flop name clock
    set inst $chosen($name)
    set root [reset_root [[[find_register $eco_reset_reference] findITerm RESET_B] getNet]]
    lassign [center $inst] x y
    set best {}
    foreach register_name [array names register] {
        set candidate $register($register_name)
        set reset_pin [$candidate findITerm RESET_B]
        if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
            continue
        }
        lassign [center $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best ne {} && $distance >= [lindex $best 0]} {
            continue
        }
        if {[reset_root [$reset_pin getNet]] ne $root} {
            continue
        }
        set best [list $distance [$reset_pin getNet]]
    }
    attach [$inst findITerm RESET_B] [lindex $best 1]

    # Chain link of the same clock where the flop adds the least wire
    set best {}
    foreach register_name [array names register] {
        set candidate $register($register_name)
        if {[$candidate findITerm SCD] eq "NULL" || [clock_root $candidate] ne $clock} {
            continue
        }
        set next ""
        foreach iterm [[[$candidate findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            continue
        }
        set here [list $x $y]
        set added [expr {[distance [center $candidate] $here] + [distance $here [center [$next getInst]]] \
                         - [distance [center $candidate] [center [$next getInst]]]}]
        if {$best eq {} || $added < [lindex $best 0]} {
            set best [list $added $candidate $next]
        }
    }
    lassign $best distance previous next_scan
    attach [$inst findITerm SCD] [[$previous findITerm Q] getNet]
    attach [$inst findITerm SCE] [[$previous findITerm SCE] getNet]
    attach $next_scan $eco_net($name)
    lappend chain_report [list $name [$inst getName] [$previous getName] [[$next_scan getInst] getName]]
}

# ---------------------------------------------------------------------------
# Buffers on long nets
# ---------------------------------------------------------------------------

# A spare gate drives a long wire slowly at the slow corner, and its slew
# would pass the limit, so a net longer than its driver's reach is driven
# through a spare buffer near the driver, taken on the way to the loads.
# On a net of the released layout only the new branch counts, from the
# nearest pin that the net already had.
array set reach_of $::env(ECO1_REACH)
foreach kind [array names reach_of] {
    set reach_of($kind) [expr {round($reach_of($kind) * $dbu)}]
}

proc driver_reach {iterm} {
    global reach_of
    set cell [[[$iterm getInst] getMaster] getName]
    foreach kind {nor2 nand2 mux2 buf} {
        if {[string match *__${kind}_* $cell]} {
            return $reach_of($kind)
        }
    }
    if {[string match *__inv_* $cell]} {
        return $reach_of(inv)
    }
    return $reach_of(register)
}

proc new_loads {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]] \
                && [[$iterm getMTerm] getName] ni {SCD SCE RESET_B}} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc stage_length {net driver loads released} {
    set length 0
    set pins [expr {$released ? [lmap iterm [$net getITerms] {expr {$iterm in $loads ? [continue] : $iterm}}] \
                              : [list $driver]}]
    foreach load $loads {
        set nearest {}
        foreach pin $pins {
            set d [distance [center [$pin getInst]] [center [$load getInst]]]
            if {$nearest eq {} || $d < $nearest} {
                set nearest $d
            }
        }
        set length [expr {$released ? max($length, $nearest) : $length + $nearest}]
    }
    return $length
}

# Nets on the worst paths take the buffers first.
proc net_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
            return [expr {$slack eq "INF" ? 1e9 : $slack}]
        }
    }
    return 1e9
}

set order {}
foreach name [dict keys $touched] {
    lappend order [list [net_slack [dict get $touched $name]] $name]
}

set buffered {}
set used_buffers [dict create]
set long_nets {}
foreach name [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}] {
    set net [dict get $touched $name]
    if {[string match spare_* $name] || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set loads [expr {$driver eq "" ? {} : [new_loads $net $driver]}]
    if {[llength $loads] == 0} {
        continue
    }
    set released [expr {![string match eco1_* $name]}]
    for {set hop 0} {$hop < 4} {incr hop} {
        set length [stage_length $net $driver $loads $released]
        if {$length <= [driver_reach $driver]} {
            break
        }
        set from [center [$driver getInst]]
        set sx 0
        set sy 0
        foreach iterm $loads {
            lassign [center [$iterm getInst]] lx ly
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
        }
        set middle [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
        set best {}
        foreach buffer $spares(buf) {
            if {[dict exists $used_buffers [$buffer getName]]} {
                continue
            }
            set near [distance $from [center $buffer]]
            if {[distance [center $buffer] $middle] >= [distance $from $middle]} {
                continue
            }
            if {$best eq {} || $near < [lindex $best 0]} {
                set best [list $near $buffer]
            }
        }
        if {$best eq {}} {
            break
        }
        set buffer [lindex $best 1]
        dict set used_buffers [$buffer getName] [$net getName]
        $buffer setDoNotTouch 0
        set hop_net [odb::dbNet_create $block eco1_hop_[llength $buffered]]
        foreach iterm $loads {
            attach $iterm $hop_net
        }
        attach [$buffer findITerm A] $net
        [$buffer findITerm X] connect $hop_net
        touch $hop_net
        lappend buffered [list [$net getName] [$buffer getName] [llength $loads] [expr {double([lindex $best 0]) / $dbu}]]
        set net $hop_net
        set driver [$buffer findITerm X]
        set released 0
    }
    set length [stage_length $net $driver $loads $released]
    if {$length > [driver_reach $driver]} {
        lappend long_nets [list [$net getName] [expr {double($length) / $dbu}]]
    }
}

step_timing $log "Spares joined, released parasitics"

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

global_route -start_incremental
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco1_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)

# The router's check of the whole design, as for release 1.0
set ::env(ECO_DIR) $eco_dir
source $::env(ROUTE_CHECK_TCL)

set antenna_count [check_antennas -report_file $eco_dir/antennas.rpt]
check_placement

# ---------------------------------------------------------------------------
# Scan chains as they now stand
# ---------------------------------------------------------------------------

# Each chain is followed from its scan input through the scan data pins,
# past the buffers that the repair put on the way.
proc scan_next {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set reached {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop $inst]
                }
                if {[regexp {__(buf|clkbuf|dlygate[a-z0-9]*|inv|clkinv)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend reached [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $reached
    }
    return {}
}

set chain_file [open $eco_dir/scan_chains.txt w]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        lassign [scan_next $net] kind next
        if {$kind ne "flop"} {
            break
        }
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    if {$kind ne "port" || $next ne "scan_out\[$index\]"} {
        error "eco1: chain $index does not end at scan_out\[$index\]"
    }
    puts $chain_file "chain $index [clock_root [lindex $flops 0]] [llength $flops]"
    foreach flop $flops {
        puts $chain_file "  [$flop getName]"
    }
}
close $chain_file

write_db  $eco_dir/eco.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $eco_dir/final.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

puts $log ""
set elements_file [open $eco_dir/eco1_elements.txt w]
foreach name $elements {
    set inst $chosen($name)
    lassign [center $inst] x y
    puts $elements_file [format "%-20s %-34s %9.1f %9.1f" $name [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $buffered {
    set inst [$block findInst [lindex $entry 1]]
    lassign [center $inst] x y
    puts $elements_file [format "%-20s %-34s %9.1f %9.1f" buffer [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $elements_file
puts $log ""
puts $log "Buffers on long nets"
foreach entry $buffered {
    puts $log [format "  %-30s %-34s %2d loads, %6.0f um from the driver" {*}$entry]
}
puts $log ""
puts $log "Stages still longer than their driver's reach"
foreach entry $long_nets {
    puts $log [format "  %-30s %6.0f um" {*}$entry]
}
puts $log ""
puts $log "Scan chains"
foreach entry $chain_report {
    puts $log [format "  %-12s %-34s after %s, before %s" {*}$entry]
}
puts $log ""
puts $log "Nets routed again: [dict size $touched]"
puts $log "Antenna violations: $antenna_count"
close $log

set stream [open $eco_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $stream $name
}
close $stream
