# ===========================================================================
# handoff_sdc.tcl : constraints of one mode made self-contained
# ===========================================================================

set mode_sdc $::env(HANDOFF_MODE_SDC)
set output_sdc $::env(HANDOFF_SDC)

source flow/corners.tcl
read_db $::env(FINAL_DB)
read_spef -corner ss $::env(HANDOFF_SPEF_SS)
read_spef -corner ff $::env(HANDOFF_SPEF_FF)

# The parasitics come before the constraints, so that the reference
# registers that the budgets take while they are read are the ones named
# below, found on the extracted wires.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reference registers of the port budgets
# ---------------------------------------------------------------------------

set references {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set words [at_mean_arrival $clock]
    set position [lsearch -exact $words -reference_pin]
    if {$position < 0} {
        error "handoff_sdc: $clock has no reference register"
    }
    dict set references $clock [get_full_name [lindex $words $position+1]]
}

# ---------------------------------------------------------------------------
# Constraints with their sources inlined
# ---------------------------------------------------------------------------

proc file_lines {path} {
    set stream [open $path]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    return $lines
}

# The procedure of the sign-off installation that the budgets call
# (at_mean_arrival) is replaced by a table of the registers found above, so
# that the file reads without that installation.
proc reference_block {references} {
    set table ""
    dict for {clock pin} $references {
        append table [format "        %-10s {%s}\n" $clock $pin]
    }
    set text [string map [list @TABLE@ $table] {
# ---------------------------------------------------------------------------
# Clock references of the port budgets
# ---------------------------------------------------------------------------

# The budgets count from each clock's mean arrival at its registers. The
# register nearest that mean at the slow and the fast corner of the final
# layout stands for it.
proc at_mean_arrival {clock} {
    set reference_pins {
@TABLE@    }
    return [list -clock $clock -reference_pin [get_pins [dict get $reference_pins $clock]]]
}
}]
    return [split [string trim $text \n] \n]
}

# A value that the source constraints take from the environment, such as
# the core period of a speed grade, is written into every line that uses it
# as the figure that this session read. Its block goes, with the comment
# above it, which speaks of the environment.
proc fixed_value {lines index} {
    if {![regexp {^set (\w+) (\S+)$} [lindex $lines $index] all name default]
        || ![regexp {^if \{\[info exists ::env\((\w+)\)\]\} \{$} [lindex $lines $index+1] all variable]
        || [string trim [lindex $lines $index+2]] ne "set $name \$::env($variable)"
        || [lindex $lines $index+3] ne "\}"} {
        return {}
    }
    return [list $name [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]]
}

set fixed_values {}

# Lines of an SDC with every project SDC that it sources put in its place,
# without that file's banner
proc inlined_lines {lines references} {
    set result {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        dict for {name value} $::fixed_values {
            regsub -all "\\\$$name\\M" $line $value line
        }
        set fixed [fixed_value $lines $index]
        if {[llength $fixed] > 0} {
            dict set ::fixed_values {*}$fixed
            while {[string match "#*" [lindex $result end]] && ![string match "# ---*" [lindex $result end]]} {
                set result [lrange $result 0 end-1]
            }
            incr index 3
            if {[lindex $result end] eq "" && [lindex $lines $index+1] eq ""} {
                incr index
            }
        } elseif {[string match {*::env(*} $line]} {
            error "handoff_sdc: no rule to fix '$line'"
        } elseif {[regexp {^source\s+\S+/sdc\.tcl\s*$} $line]} {
            lappend result {*}[reference_block $references]
        } elseif {[regexp {^source\s+(\S+\.sdc)\s*$} $line all included]} {
            set included_lines [file_lines $included]
            if {![string match "# ===*" [lindex $included_lines 2]]} {
                error "handoff_sdc: $included does not start with its banner"
            }
            lappend result {*}[inlined_lines [lrange $included_lines 3 end] $references]
        } elseif {[regexp {^\s*source\s} $line]} {
            error "handoff_sdc: no rule to inline '$line'"
        } else {
            lappend result $line
        }
    }
    return $result
}

set lines [inlined_lines [file_lines $mode_sdc] $references]
set name [file tail $output_sdc]
set lines [lreplace $lines 1 1 [regsub {^# \S+ : } [lindex $lines 1] "# $name : "]]

set stream [open $output_sdc w]
puts $stream [join $lines \n]
close $stream

# ---------------------------------------------------------------------------
# Figures for the comparison with the written file
# ---------------------------------------------------------------------------

set stream [open $::env(HANDOFF_FIGURES) w]
puts $stream [format "period core_clk %.4f" [get_property [get_clocks core_clk] period]]
foreach corner {ss ff} {
    puts $stream [format "setup %s %.4f %.4f" $corner [worst_slack -max -corner $corner] \
        [total_negative_slack -max -corner $corner]]
    puts $stream [format "hold  %s %.4f %.4f" $corner [worst_slack -min -corner $corner] \
        [total_negative_slack -min -corner $corner]]
}
close $stream
