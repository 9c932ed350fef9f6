# ===========================================================================
# place.tcl : timing-driven placement, repair and legalization
# ===========================================================================

set place_dir $::env(PLACE_DIR)

source flow/libraries.tcl
source $::env(NET_RULES_TCL)
read_db $::env(FLOORPLAN_DIR)/floorplan.odb
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global placement
# The reset ports keep their nets whole for the reset trunks. Before any
# buffering their recovery paths miss by tens of ns, and the timing-driven
# placer would otherwise rebuffer a port net ahead of its port buffer.
set_dont_touch [get_nets rst_*]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
unset_dont_touch [get_nets rst_*]

# Scan chains by location
source flow/scan_stitch.tcl

# Spare gate groups, after the chains so that no spare flop joins one
source flow/spare_cells.tcl

# Port buffers
estimate_parasitics -placement
buffer_ports

# Reset trunks
# They are built ahead of the electrical repair, which then buffers only
# their leaves.
set ::env(RESET_TRUNK_REPORT) $place_dir/reset_trunks.rpt
source flow/reset_trunks.tcl

# Electrical repair
# REPAIR_DESIGN_ARGS carries the options that have the nets of scan_en and
# scan_mode buffered too, which the functional mode holds by case analysis.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 {*}$::env(REPAIR_DESIGN_ARGS)

# Legalization
# Legalization and annealing lengthen some wires, so the repair runs once
# more on the legal placement. A tie cell beside some cells breaks the npc
# spacing rule, so it keeps one free site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement
check_placement
report_design_area > $place_dir/place_area.rpt

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $place_dir/place_wns.rpt
report_tns -max -digits 3          > $place_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 3 > $place_dir/place_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $place_dir/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/place_electrical.rpt

# Spare flops on their clock ports, once the placement is final
source flow/spare_ports.tcl

write_db $place_dir/place.odb
write_verilog $place_dir/place.v

# Congestion estimate
# A global route of the saved placement, with the capacity cuts that the
# placer must not see.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $place_dir/place_congestion.rpt
set crowded 0
if {[file exists $place_dir/place_congestion.rpt]} {
    set stream [open $place_dir/place_congestion.rpt]
    set crowded [regexp -all {violation type} [read $stream]]
    close $stream
}

# Summary
set summary [open $place_dir/place_summary.rpt w]
puts $summary "Placement of $::env(DESIGN)"
puts $summary "  Worst setup slack  [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $summary "  Total negative     [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $summary "  Congested gcells   $crowded"
puts $summary "  Reset trunk nets   [llength $trunk_nets]"
set area [open $place_dir/place_area.rpt]
puts $summary "  [string trim [read $area]]"
close $area
close $summary
