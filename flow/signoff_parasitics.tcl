# ===========================================================================
# signoff_parasitics.tcl : parasitics extracted as sign-off extracts them
# ===========================================================================

# The router's own extraction reads about 20% more capacitance on a typical
# net than the sign-off command's from the same rules. Every extraction of
# the flow therefore passes the layout as DEF to flow/eco_extract.tcl in
# OpenROAD (RUN_EXTRACT), one corner a session: ss with the maximum and ff
# with the minimum RC rules. Both sessions run side by side, and the timer
# reads their files for its two corners.
proc read_signoff_parasitics {def spef_ss spef_ff} {
    write_def $def

    set sessions {}
    foreach {corner rules spef} [list ss $::env(RCX_MAX_RULES) $spef_ss ff $::env(RCX_MIN_RULES) $spef_ff] {
        file delete -force $spef
        set command [list env EXTRACT_DEF=$def EXTRACT_CORNER=$corner EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
            {*}$::env(RUN_EXTRACT) flow/eco_extract.tcl 2>@1]
        lappend sessions $corner $spef [open |$command r]
    }

    # Each session's output goes to a log beside its file.
    set failed {}
    foreach {corner spef channel} $sessions {
        set log [file rootname $spef]_extract.log
        set stream [open $log w]
        puts -nonewline $stream [read $channel]
        close $stream
        if {[catch {close $channel}] || ![file exists $spef]} {
            lappend failed "$corner (see $log)"
        }
    }
    if {$failed ne {}} {
        error "read_signoff_parasitics: extraction failed at [join $failed {, }]"
    }

    read_spef -corner ss $spef_ss
    read_spef -corner ff $spef_ff
    puts "read_signoff_parasitics: $spef_ss, $spef_ff"
}

# A SPEF file from any other extraction stops the session.
proc require_signoff_spef {spef} {
    set stream [open $spef]
    set header [read $stream 1000]
    close $stream
    if {![regexp -line {^\*PROGRAM "OpenROAD"$} $header]} {
        error "$spef is not from the sign-off extraction"
    }
}
