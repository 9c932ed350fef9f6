# ===========================================================================
# func.sdc : functional mode constraints of peebles_hist
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The layout is built at the 125 MHz grade. Sign-off times it at each grade,
# through CORE_PERIOD in the environment (9.259 for 108 MHz).
set core_period 8.0
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}

create_clock -name core_clk  -period $core_period [get_ports core_clk]
create_clock -name lane0_clk -period 16.0   [get_ports lane0_clk]
create_clock -name lane1_clk -period 16.0   [get_ports lane1_clk]
create_clock -name lane2_clk -period 16.0   [get_ports lane2_clk]
create_clock -name lane3_clk -period 16.0   [get_ports lane3_clk]
create_clock -name ring_clk  -period 40.0   [get_ports ring_clk]

set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -setup 0.48 [get_clocks lane*_clk]
set_clock_uncertainty -setup 1.2  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds scan_en low, so every scan flop takes D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low keeps the reset synchronizers in every reset path.
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Ports and crossings
# ---------------------------------------------------------------------------

set lanes_at_pin 1
source constraints/common.sdc
