# ===========================================================================
# libraries.tcl : LEF and slow-corner Liberty for the layout stages
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

foreach library [concat $::env(SLOW_LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty $library
}

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
