# ===========================================================================
# abstract_route.tcl : the block's abstract routed in a test top
# ===========================================================================

set design $::env(DESIGN)
set route_dir $::env(ABSTRACT_ROUTE_DIR)
set start [clock seconds]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(ABSTRACT_LEF)
read_verilog $route_dir/abstract_top.v
link_design ${design}_abstract_top

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]

# ---------------------------------------------------------------------------
# Die and block
# ---------------------------------------------------------------------------

# The block sits 13 times 15.64 um in from the lower left corner. 15.64 um is
# a whole number of the track pitches of li1 to met4 (0.34, 0.46, 0.68 and
# 0.92 um), so the block's pins stay on the tracks of the top.
set margin [expr {13 * 15.64}]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site unithd
source $::env(TRACKS_TCL)
# FIRM is the database's name for a fixed placement.
place_inst -name u_block -location [list $margin $margin] -orientation R0 -status FIRM

# The block's supply pins join special nets, which signal routing leaves
# alone. The test top has no grid of its own to take them further.
add_global_connection -net VDD -inst_pattern {^u_block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_block$} -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------------------
# Top ports
# ---------------------------------------------------------------------------

# Each port is a copy of its block pin on the nearest die edge, so that the
# net runs straight across the margin.
set inst [$block findInst u_block]
set signal_pins 0
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    incr signal_pins
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]

    set distances [dict create \
        west $x1 east [expr {$die_width - $x2}] south $y1 north [expr {$die_height - $y2}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    switch $edge {
        west  { set location [list [expr {$width / 2}] [expr {($y1 + $y2) / 2}]] }
        east  { set location [list [expr {$die_width - $width / 2}] [expr {($y1 + $y2) / 2}]] }
        south { set location [list [expr {($x1 + $x2) / 2}] [expr {$height / 2}]] }
        north { set location [list [expr {($x1 + $x2) / 2}] [expr {$die_height - $height / 2}]] }
    }
    dict incr edge_counts $edge
    place_pin -pin_name [$mterm getName] -layer $layer -location $location -pin_size [list $width $height]
}
puts "abstract_route: $signal_pins signal pins, ports on the edges [dict get $edge_counts]"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# A router that stops fails the check, and the report still tells why.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set faults {}
set route_start [clock seconds]
set stopped [catch {
    global_route -guide_file $route_dir/route.guide -verbose
    detailed_route -output_drc $route_dir/drc.rpt -verbose 1
    drt::check_drc -output_file $route_dir/check_drc.rpt
} message]
set route_time [expr {[clock seconds] - $route_start}]
if {$stopped} {
    lappend faults "the router stopped: $message"
} else {
    write_def $route_dir/abstract_top.def
}

# ---------------------------------------------------------------------------
# Nets and violations
# ---------------------------------------------------------------------------

proc overlaps {a b} {
    return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] &&
                  [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

# A routed net has a wire whose extent reaches its block pin and its port.
set routed 0
set length 0
foreach net [$block getNets] {
    if {$stopped || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$net getName]
    set terms [concat [$net getITerms] [$net getBTerms]]
    set wire [$net getWire]
    if {[llength $terms] != 2} {
        lappend faults "net $name has [llength $terms] pins"
        continue
    }
    if {$wire eq "NULL"} {
        lappend faults "net $name has no wire"
        continue
    }
    set extent [$wire getBBox]
    foreach term $terms {
        if {![overlaps $extent [$term getBBox]]} {
            lappend faults "net $name does not reach [$term getName]"
        }
    }
    incr routed
    set length [expr {$length + [$wire getLength]}]
}
if {$routed != $signal_pins} {
    lappend faults "$routed nets routed for $signal_pins signal pins"
}

# Each violation in a report begins with its type.
set drc_counts {drc.rpt - check_drc.rpt -}
foreach report [dict keys $drc_counts] {
    if {$stopped} {
        continue
    }
    set channel [open $route_dir/$report]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
        lappend faults "$report holds lines that are not read"
    }
    dict set drc_counts $report $violations
    if {$violations > 0} {
        lappend faults "$report lists $violations violations"
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set stream [open $route_dir/abstract_route.rpt w]
puts $stream [format "%-28s %s" "Abstract" $::env(ABSTRACT_LEF)]
puts $stream [format "%-28s %.2f x %.2f um" "Die" $die_width $die_height]
puts $stream [format "%-28s %.2f um on every side" "Margin" $margin]
puts $stream [format "%-28s %d" "Signal pins" $signal_pins]
puts $stream [format "%-28s %s" "Ports by edge" $edge_counts]
puts $stream [format "%-28s %d" "Nets routed" $routed]
puts $stream [format "%-28s %.1f um" "Wirelength" [ord::dbu_to_microns $length]]
puts $stream [format "%-28s %s" "Router DRC violations" [dict get $drc_counts drc.rpt]]
puts $stream [format "%-28s %s" "DRC check after routing" [dict get $drc_counts check_drc.rpt]]
puts $stream [format "%-28s %d s" "Routing time" $route_time]
puts $stream [format "%-28s %d s" "Run time" [expr {[clock seconds] - $start}]]
foreach fault $faults {
    puts $stream "abstract_route: FAIL $fault"
}
puts $stream "abstract_route: [expr {[llength $faults] == 0 ? "pass" : "fail"}]"
close $stream
if {[llength $faults] > 0} {
    exit 1
}
