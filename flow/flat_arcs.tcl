# ===========================================================================
# flat_arcs.tcl : port timing of the final netlist at one corner
# ===========================================================================

source flow/boundary_arcs.tcl
set design $::env(DESIGN)

# ---------------------------------------------------------------------------
# Netlist, parasitics and the model's constraints
# ---------------------------------------------------------------------------

# The SRAM has a typical view only, which stands in at every corner.
foreach library [concat $::env(ARCS_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(ARCS_SPEF)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Arcs
# ---------------------------------------------------------------------------

write_boundary_arcs $::env(FLAT_ARCS)
puts "flat_arcs: [llength [data_inputs]] data inputs and [llength [all_outputs]] outputs measured"

# ---------------------------------------------------------------------------
# Wrapper for the models
# ---------------------------------------------------------------------------

# A top with the block as its only instance and every pin on a port of the
# same name, in which a model is read as the chip would read it.
set buses {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        set base $name
        dict set buses $base {}
    }
    dict set directions $base $direction
}

set stream [open $::env(ARCS_WRAPPER) w]
puts $stream "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set range ""
    if {[llength $indices] > 0} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $stream "  [dict get $directions $base] $range$base;"
}
set connections {}
foreach base [dict keys $buses] {
    lappend connections ".$base\($base\)"
}
puts $stream "  $design u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
