// ==========================================================================
// output_format.sv : raw bins and result record onto the output port
// ==========================================================================

module output_format
  import peebles_pkg::config_t;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  config_t     process_config,

  input  logic [63:0] scan_bins,
  input  logic        scan_valid,

  input  logic        record_start,
  input  logic [15:0] frame_number,
  input  logic [3:0]  frame_lanes,
  input  logic [15:0] noise_1064,
  input  logic [15:0] noise_532,
  input  logic [10:0] surface_bin,
  input  logic [15:0] surface_peak,
  input  logic        surface_valid,
  input  logic [10:0] seabed_bin,
  input  logic [15:0] seabed_peak,
  input  logic        seabed_valid,
  input  logic [15:0] slant_depth,
  input  logic [15:0] vertical_depth,
  input  logic [23:0] track_position,
  input  logic [23:0] track_velocity,
  input  logic        track_valid,
  input  logic [10:0] window_low,
  input  logic        frame_lost,

  output logic        out_valid,
  output logic [63:0] out_data
);

  // ========================================================================
  // Record words
  // ========================================================================

  logic [3:0][63:0] record;

  assign record[0] = {process_config.cosine, 8'd0, frame_lost, track_valid, seabed_valid, surface_valid,
                      frame_lanes, process_config.gate_start, frame_number};
  assign record[1] = {surface_peak, 5'd0, surface_bin, noise_532, noise_1064};
  assign record[2] = {vertical_depth, slant_depth, seabed_peak, 5'd0, seabed_bin};
  assign record[3] = {5'd0, window_low, track_velocity, track_position};

  // ========================================================================
  // Staging and output registers
  // ========================================================================

  // Raw words and record words take the same two registers, so record_start
  // comes two cycles ahead of word 0 at the port.
  logic [3:1]  record_phase;
  logic        staging_valid;
  logic [63:0] staging_data;
  logic        staging_load;
  logic        staging_clock;
  logic        output_clock;

  assign staging_load = scan_valid | record_start | (|record_phase);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      record_phase  <= '0;
      staging_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      record_phase  <= {record_phase[2:1], record_start};
      staging_valid <= staging_load;
      out_valid     <= staging_valid;
    end

  clock_gate u_staging_gate (
    .clock       (clock),
    .enable      (staging_load),
    .scan_en     (scan_en),
    .gated_clock (staging_clock)
  );

  clock_gate u_output_gate (
    .clock       (clock),
    .enable      (staging_valid),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge staging_clock)
    if (scan_valid)
      staging_data <= scan_bins;
    else if (record_start)
      staging_data <= record[0];
    else if (record_phase[1])
      staging_data <= record[1];
    else if (record_phase[2])
      staging_data <= record[2];
    else
      staging_data <= record[3];

  always_ff @(posedge output_clock)
    out_data <= staging_data;

endmodule
