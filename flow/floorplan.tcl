# ===========================================================================
# floorplan.tcl : outline, scan flops, macros, taps, pins and grid
# ===========================================================================

set plan_dir $::env(FLOORPLAN_DIR)

source flow/libraries.tcl

# The technology LEF gives the cuts no resistance, so the kit's value for
# one cut of each layer is set here and kept in every later database.
foreach {layer ohms} $::env(CUT_RESISTANCES) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

read_verilog $::env(SYNTH_DIR)/synth.v
link_design $::env(DESIGN)

# Scan flops
source $plan_dir/scan_twins.tcl
source flow/scan_swap.tcl

# Outline and rows
source $plan_dir/outline.tcl
source $::env(TRACKS_TCL)

# Macros and lane regions
source $plan_dir/macros.tcl
source $plan_dir/regions.tcl

# Taps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $::env(ROW_MIN_WIDTH)

# Pins
source $plan_dir/pins.tcl

# Power grid
source flow/pdn.tcl

# Reports
report_design_area
report_design_area > $plan_dir/floorplan_area.rpt

write_db  $plan_dir/floorplan.odb
write_def $plan_dir/floorplan.def
