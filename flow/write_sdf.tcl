# ===========================================================================
# write_sdf.tcl : SDF of the final layout at one corner
# ===========================================================================

set corner $::env(SDF_CORNER)

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

set corner_libraries [dict create ss $::env(SLOW_LIB_FILES) ff $::env(FAST_LIB_FILES)]
# The SRAM has a typical view only, which stands in at both corners.
foreach library [concat [dict get $corner_libraries $corner] $::env(SRAM_LIB)] {
    read_liberty $library
}

read_db $::env(SDF_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
read_spef $::env(SDF_SPEF)

# ---------------------------------------------------------------------------
# Delays
# ---------------------------------------------------------------------------

# The netlist keeps the flat names of synthesis, such as
# u_lane0.u_buffer.write_gray[0]$_DFF_PP0_, so the divider is the slash and
# every dot stays inside a name.
write_sdf {*}$::env(SDF_ARGS) -divider / -digits 4 -no_timestamp $::env(SDF_FILE)
puts "write_sdf $corner: $::env(SDF_FILE)"
