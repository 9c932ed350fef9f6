# ===========================================================================
# route_check.tcl : router check of the whole finished design
# ===========================================================================

detailed_route -check_only -output_drc $::env(ECO_DIR)/eco_drc.rpt
