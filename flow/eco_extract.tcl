# ===========================================================================
# eco_extract.tcl : parasitics of a routed DEF, as sign-off extracts
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance.
foreach {layer ohms} $::env(CUT_RESISTANCES) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# One corner a session, maximum RC for ss and minimum RC for ff
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
