# ===========================================================================
# check_sdc.tcl : hand-off constraints read on the final layout
# ===========================================================================

source flow/corners.tcl
read_db $::env(FINAL_DB)
read_spef -corner ss $::env(HANDOFF_SPEF_SS)
read_spef -corner ff $::env(HANDOFF_SPEF_FF)

# Warnings of names that match nothing are counted from this session's log
# between the two marks.
puts "check_sdc: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "check_sdc: constraints read"
set_propagated_clock [all_clocks]

check_setup -verbose -unconstrained_endpoints

set stream [open $::env(HANDOFF_FIGURES) w]
puts $stream [format "period core_clk %.4f" [get_property [get_clocks core_clk] period]]
foreach corner {ss ff} {
    puts $stream [format "setup %s %.4f %.4f" $corner [worst_slack -max -corner $corner] \
        [total_negative_slack -max -corner $corner]]
    puts $stream [format "hold  %s %.4f %.4f" $corner [worst_slack -min -corner $corner] \
        [total_negative_slack -min -corner $corner]]
}
close $stream
puts "check_sdc: done"
