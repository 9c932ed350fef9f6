# ===========================================================================
# common.sdc : ports, derates and crossings shared by both modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Lane inputs, laneK_clk
# ---------------------------------------------------------------------------

# The lanes are source-synchronous with their recovered clocks, so in the
# functional mode the data counts from laneK_clk at its pin and not from the
# mean arrival of the tree. In shift mode a tester drives them like any port.
foreach lane {0 1 2 3} {
    if {$lanes_at_pin} {
        set lane_outside [list -clock lane${lane}_clk]
    } else {
        set lane_outside [at_mean_arrival lane${lane}_clk]
    }
    set_input_delay {*}$lane_outside -max 6.4 [get_ports lane${lane}_rxd*]
    set_input_delay {*}$lane_outside -min 0.0 [get_ports lane${lane}_rxd*]
}

# ---------------------------------------------------------------------------
# Output stream, core_clk
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 4.2 [get_ports {out_valid out_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_valid out_data*}]

# ---------------------------------------------------------------------------
# Register ring, ring_clk
# ---------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_outside -max 20.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0.0  [get_ports {ring_out_valid ring_out_data*}]

# ---------------------------------------------------------------------------
# Scan ports, each chain on its own clock
# ---------------------------------------------------------------------------

# The scan ports take the budgets of the output stream, which also hold at
# the core clock's functional period.
set chain_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk
                  core_clk core_clk core_clk core_clk core_clk core_clk core_clk}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
    set chain_outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay  {*}$chain_outside -max 4.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 4.2 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

foreach reset {rst_core_n rst_ring_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n} {
    # Each reset pin is asserted asynchronously and released through a reset
    # synchronizer, so it has no clock and is bounded like a crossing.
    set_max_delay 6.0 -ignore_clock_latency -from [get_ports $reset]
    # The reset pin has no clock to hold against.
    set_false_path -hold -from [get_ports $reset]
}

# ---------------------------------------------------------------------------
# Crossings, lanes (laneK_clk and core_clk)
# ---------------------------------------------------------------------------

foreach lane {0 1 2 3} {
    set buffer u_lane${lane}.u_buffer

    # Gray write pointer into the core synchronizer, bounded by the 6 ns
    # launch-to-capture limit of each pointer bus.
    set from [get_cells $buffer.write_gray*]
    set to   [get_cells $buffer.u_write_gray_sync.capture*]
    set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
    # Asynchronous capture, no hold relation.
    set_false_path -hold -from $from -to $to

    # Gray read pointer into the lane synchronizer, bounded as above.
    set from [get_cells $buffer.read_gray*]
    set to   [get_cells $buffer.u_read_gray_sync.capture*]
    set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
    # Asynchronous capture, no hold relation.
    set_false_path -hold -from $from -to $to

    # The core loads an entry only once the synchronized write pointer shows
    # it, so the entry is stable when sampled and needs only the bound.
    set from [get_cells $buffer.g_entry*.entry*]
    set to   [get_cells [list $buffer.entry_kind* $buffer.entry_lost* $buffer.entry_data*]]
    set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
    # Entries are stable while read, no hold relation.
    set_false_path -hold -from $from -to $to

    # Released lane reset into the core synchronizer.
    set from [get_cells u_lane${lane}.u_reset_sync.settled*]
    set to   [get_cells u_lane${lane}.u_running_sync.capture*]
    set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
    # Asynchronous capture, no hold relation.
    set_false_path -hold -from $from -to $to
}

# ---------------------------------------------------------------------------
# Crossings, configuration ring (ring_clk and core_clk)
# ---------------------------------------------------------------------------

# Configuration request into the core synchronizer.
set from [get_cells u_ring.request*]
set to   [get_cells u_ring.u_request_sync.capture*]
set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
# Asynchronous capture, no hold relation.
set_false_path -hold -from $from -to $to

# The transfer register holds until the acknowledge, and the core loads it
# only after the synchronized request.
set from [get_cells u_ring.transfer*]
set to   [get_cells u_ring.config_current*]
set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
# Transfer register is stable while read, no hold relation.
set_false_path -hold -from $from -to $to

# Acknowledge back into the ring synchronizer.
set from [get_cells u_ring.acknowledge*]
set to   [get_cells u_ring.u_acknowledge_sync.capture*]
set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
# Asynchronous capture, no hold relation.
set_false_path -hold -from $from -to $to

# Request for the configuration after a core reset, into the ring.
set from [get_cells u_ring.need_config*]
set to   [get_cells u_ring.u_need_config_sync.capture*]
set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
# Asynchronous capture, no hold relation.
set_false_path -hold -from $from -to $to

# ---------------------------------------------------------------------------
# Crossings, status (core_clk and ring_clk)
# ---------------------------------------------------------------------------

# Status request into the ring synchronizer.
set from [get_cells u_ring.status_request*]
set to   [get_cells u_ring.u_status_request_sync.capture*]
set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
# Asynchronous capture, no hold relation.
set_false_path -hold -from $from -to $to

# The status transfer register holds until the status acknowledge, and the
# ring copies it only after the synchronized request.
set from [get_cells u_ring.status_transfer*]
set to   [get_cells u_ring.status_copy*]
set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
# Status transfer register is stable while read, no hold relation.
set_false_path -hold -from $from -to $to

# Status acknowledge back into the core synchronizer.
set from [get_cells u_ring.status_acknowledge*]
set to   [get_cells u_ring.u_status_acknowledge_sync.capture*]
set_max_delay 6.0 -ignore_clock_latency -from $from -to $to
# Asynchronous capture, no hold relation.
set_false_path -hold -from $from -to $to
