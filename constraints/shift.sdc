# ===========================================================================
# shift.sdc : scan shift mode constraints of peebles_hist
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk  -period 40.0 [get_ports core_clk]
create_clock -name lane0_clk -period 40.0 [get_ports lane0_clk]
create_clock -name lane1_clk -period 40.0 [get_ports lane1_clk]
create_clock -name lane2_clk -period 40.0 [get_ports lane2_clk]
create_clock -name lane3_clk -period 40.0 [get_ports lane3_clk]
create_clock -name ring_clk  -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -setup 0.48 [get_clocks lane*_clk]
set_clock_uncertainty -setup 1.2  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode holds scan_en high, so every scan flop takes SCD and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds scan_mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Ports and crossings
# ---------------------------------------------------------------------------

set lanes_at_pin 0
source constraints/common.sdc

# ---------------------------------------------------------------------------
# Reset pins
# ---------------------------------------------------------------------------

# Every reset pin is clocked by its own domain with no delay. With the reset
# synchronizers bypassed, the lane reset pins reach the data pins of the
# core's running synchronizers (u_laneK.u_running_sync.capture), which are
# left unconstrained while the pins have no clock. The 6 ns bound of
# common.sdc still counts from the pin.
set_input_delay -clock core_clk 0.0 [get_ports rst_core_n]
set_input_delay -clock ring_clk 0.0 [get_ports rst_ring_n]
foreach lane {0 1 2 3} {
    set_input_delay -clock lane${lane}_clk 0.0 [get_ports rst_lane${lane}_n]
}
