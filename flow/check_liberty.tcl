# ===========================================================================
# check_liberty.tcl : pins and arcs of one timing model
# ===========================================================================

source flow/boundary_arcs.tcl
set design $::env(DESIGN)
set model $::env(HANDOFF_MODEL)
set model_name [file tail $model]

# ---------------------------------------------------------------------------
# Model in the wrapper
# ---------------------------------------------------------------------------

read_liberty $model
set cell [get_lib_cells [file rootname $model_name]/$design]
if {[llength $cell] != 1} {
    puts "check_liberty: FAIL $model_name has no cell $design"
    puts "check_liberty: fail"
    exit 1
}

# The wrapper has a port for every port of the netlist.
read_verilog $::env(ARCS_WRAPPER)
link_design ${design}_wrapper

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
puts "check_liberty: netlist has [dict size $ports] ports"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# A bus is listed beside its bits and is left out.
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {![dict exists $ports $name] && [dict exists $ports "$name\[0\]"]} {
        continue
    }
    dict set pins $name [get_property $pin direction]
}

set faults {}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        lappend faults "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
        lappend faults "$name is [dict get $pins $name], the netlist's port is $direction"
    }
}
dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
        lappend faults "$name is no port of the netlist"
    }
}

foreach fault $faults {
    puts "check_liberty: FAIL $model_name: $fault"
}
puts "check_liberty: $model_name: [dict size $pins] pins, [llength $faults] faults"
if {[llength $faults] > 0} {
    puts "check_liberty: fail"
    exit 1
}

# ---------------------------------------------------------------------------
# Arcs as the chip reads them
# ---------------------------------------------------------------------------

# Clocks, loads and derates of the model's constraints
read_sdc $::env(ARCS_WRAPPER_SDC)
set_propagated_clock [all_clocks]

# Every port is constrained against every clock, and only the paths that one
# clock launches and captures are measured. The warning of clocks without a
# common period that this gives is kept out of the log.
suppress_msg 1010
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay [data_inputs]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

write_boundary_arcs $::env(MODEL_ARCS)
puts "check_liberty: $model_name: arcs written to $::env(MODEL_ARCS)"
