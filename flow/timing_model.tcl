# ===========================================================================
# timing_model.tcl : Liberty model of the final layout at one corner
# ===========================================================================

set design $::env(DESIGN)
set corner $::env(MODEL_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

# The SRAM has a typical view only, which stands in at every corner.
foreach library [concat $::env(MODEL_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty $library
}

read_db $::env(FINAL_DB)

# Parasitics of the sign-off extraction, at this corner only
source flow/signoff_parasitics.tcl
require_signoff_spef $::env(MODEL_SPEF)
read_spef $::env(MODEL_SPEF)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL_LIB)
