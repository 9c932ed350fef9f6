# ===========================================================================
# gds.tcl : routed design streamed out with its cell layouts
# ===========================================================================

read_db $::env(ECO_DIR)/eco.odb

# The cells are streamed from the PDK rather than the platform's copy, whose
# layouts of some cells break licon.8a in the full rule deck.
write_gds -tech $::env(KLAYOUT_TECH) \
    -cells [list $::env(CELL_GDS) $::env(SRAM_GDS)] \
    $::env(GDS_DIR)/streamed.gds
