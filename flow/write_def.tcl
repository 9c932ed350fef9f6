# ===========================================================================
# write_def.tcl : placed design as DEF
# ===========================================================================

read_db $::env(PLACE_DIR)/place.odb
write_def $::env(PLACE_DIR)/placed.def
