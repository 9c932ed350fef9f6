# ===========================================================================
# corners.tcl : LEF and Liberty at the slow and fast corners
# ===========================================================================

define_corners ss ff

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

# The SRAM has a typical view only, which stands in at both corners.
foreach library [concat $::env(SLOW_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty -corner ss $library
}
foreach library [concat $::env(FAST_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty -corner ff $library
}
