# ===========================================================================
# eco_timing.tcl : sign-off timing of a routed database
# ===========================================================================

# Sourced after read_db. ECO_SPEF_SS and ECO_SPEF_FF name the parasitics of
# the slow and fast corners, written by flow/eco_extract.tcl from the
# database's DEF. ECO_SDC names the mode's constraints (default FUNC_SDC).

# Corners and libraries
define_corners ss ff

# The SRAM has a typical view only, which stands in at both corners.
foreach library [concat $::env(SLOW_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty -corner ss $library
}
foreach library [concat $::env(FAST_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty -corner ff $library
}

# Wire estimates and cut resistances
source $::env(RC_TCL)

# setRC.tcl writes its via values into the database, and those give via3 a
# ninth and via4 a sixty-fifth of the kit's resistance. The kit's values are
# set again after it, so that the database carries what sign-off extracts
# with. A later source of setRC.tcl undoes this.
foreach {layer ohms} $::env(CUT_RESISTANCES) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Constraints and derates
set ::clock_tree_built 1
if {[info exists ::env(ECO_SDC)]} {
    read_sdc $::env(ECO_SDC)
} else {
    read_sdc $::env(FUNC_SDC)
}
set_propagated_clock [all_clocks]

# Parasitics
# The router's own extraction reads about 20% more capacitance on a typical
# net than the sign-off extraction from the same rules, so only files of
# flow/eco_extract.tcl are read here, such as those of the routing and ECO
# stages. A missing file stops the session, because the nets would otherwise
# keep their estimates.
foreach {corner variable} {ss ECO_SPEF_SS ff ECO_SPEF_FF} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        error "eco_timing: $variable names no SPEF file"
    }
    read_spef -corner $corner $::env($variable)
}
