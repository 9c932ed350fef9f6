# ===========================================================================
# pdn.tcl : power grid, met1 rails, met4 and met5 straps
# ===========================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, pins on met5
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::env(PDN_MET4_WIDTH) \
    -pitch $::env(PDN_MET4_PITCH) -offset [expr {$::env(PDN_MET4_PITCH) / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $::env(PDN_MET5_WIDTH) \
    -pitch $::env(PDN_MET5_PITCH) -offset [expr {$::env(PDN_MET5_PITCH) / 2}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid
# The met5 straps of the core grid cross every SRAM and drop onto the two
# met4 legs of its supply ring.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
    -orient {R0 MX} -halo $::env(MACRO_PLACE_HALO) -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
