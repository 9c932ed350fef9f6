# ===========================================================================
# check_liberty.tcl : timing models against the netlist's ports
# ===========================================================================

set design $::env(DESIGN)

# ---------------------------------------------------------------------------
# Netlist ports
# ---------------------------------------------------------------------------

foreach library [concat $::env(SLOW_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
puts "check_liberty: netlist has [dict size $ports] ports"

# ---------------------------------------------------------------------------
# Pins of each model
# ---------------------------------------------------------------------------

set failures 0
foreach model $::env(HANDOFF_MODELS) {
    read_liberty $model
    set cell [get_lib_cells [file rootname [file tail $model]]/$design]
    if {[llength $cell] != 1} {
        puts "check_liberty: FAIL $model has no cell $design"
        incr failures
        continue
    }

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
        puts "check_liberty: FAIL [file tail $model]: $fault"
    }
    puts "check_liberty: [file tail $model]: [dict size $pins] pins, [llength $faults] faults"
    incr failures [llength $faults]
}

if {$failures > 0} {
    puts "check_liberty: fail"
    exit 1
}
puts "check_liberty: pass"
