# ===========================================================================
# synth.tcl : synthesis of peebles_hist at the slow corner
# ===========================================================================

set design  $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Libraries, standard cells first for the units
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)
read_lef $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF)

# Register rules
# Registers stay one to one with the RTL and hold its polarity, so that the
# sign-off RTL check and the equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources and constraints
set include_options {}
foreach folder $::env(RTL_INCLUDE) {
    lappend include_options -include $folder
}
read_rtl -top $design {*}$include_options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(FUNC_SDC)

# Aim at 85% of the period, because the estimate misses the scan flops'
# setup, the lane-strip regions and the detours round the macros, and at the
# full period the adders come out as ripple chains with no slack left.
set_layout_estimate -figures {aim 0.85}

# Build
synthesize -stages $out_dir/stages

# Reports
report_results               > $out_dir/synth_results.rpt
report_cell_usage -flat      > $out_dir/synth_cells.rpt
report_design_area           > $out_dir/synth_area.rpt
report_estimate              > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt

write_netlist $out_dir/synth.v

# Summary, standard cells apart from the SRAMs
proc report_text {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}
regexp {\n\s*(\d+)\s+([\d.]+) cells} [report_text $out_dir/synth_cells.rpt] all cell_count cell_area
regexp {registers (\d+)} [report_text $out_dir/synth_results.rpt] all register_count
set macro_count 0
set macro_area 0.0
regexp "\\n\\s*(\\d+)\\s+(\[\\d.\]+)\\s+$::env(SRAM_MASTER)" [report_text $out_dir/synth_cells.rpt] \
    all macro_count macro_area
set summary [open $out_dir/synth_summary.rpt w]
puts $summary "Synthesis of $design at the slow corner"
puts $summary [format "  Standard cells       %8d" [expr {$cell_count - $macro_count}]]
puts $summary [format "  Registers            %8d" $register_count]
puts $summary [format "  Standard-cell area   %11.1f um2" [expr {$cell_area - $macro_area}]]
puts $summary [format "  SRAM macros          %8d  %11.1f um2" $macro_count $macro_area]
close $summary
