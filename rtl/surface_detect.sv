// ==========================================================================
// surface_detect.sv : noise floors and the 1064 nm surface peak
// ==========================================================================

module surface_detect
  import peebles_pkg::config_t;
#(
  parameter int P = peebles_pkg::P
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               scan_en,
  input  config_t            process_config,

  input  logic               filtered_valid,
  input  logic               filtered_wavelength,
  input  logic               filtered_first,
  input  logic               filtered_last,
  input  logic [10:0]        filtered_bin_base,
  input  logic [P-1:0][15:0] filtered,

  output logic [15:0]        noise_1064,
  output logic [15:0]        noise_532,
  output logic [10:0]        surface_bin,
  output logic [15:0]        surface_peak,
  output logic               surface_valid
);

  localparam int LEVELS = $clog2(P);
  localparam int PAIRS  = (P + 1) / 2;
  localparam int LAST   = 5;

  // ========================================================================
  // Frame settings
  // ========================================================================

  logic        settings_clock;
  logic [10:0] noise_start;
  logic [11:0] noise_end;
  logic [3:0]  noise_shift;
  logic [15:0] surface_margin;

  clock_gate u_settings_gate (
    .clock       (clock),
    .enable      (filtered_valid & filtered_first & ~filtered_wavelength),
    .scan_en     (scan_en),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    logic [3:0] length_log2;
    length_log2 = process_config.noise_log2 > 4'd10 ? 4'd10 : process_config.noise_log2;
    noise_start    <= process_config.noise_start;
    noise_end      <= {1'b0, process_config.noise_start} + (12'd1 << length_log2);
    noise_shift    <= length_log2;
    surface_margin <= process_config.surface_margin;
  end

  // ========================================================================
  // Stage flags
  // ========================================================================

  logic [LAST:0] stage_valid;
  logic [3:0]    stage_first;
  logic [LAST:0] stage_last;
  logic [LAST:0] stage_wavelength;
  logic          stream_clock;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      stage_valid      <= '0;
      stage_first      <= '0;
      stage_last       <= '0;
      stage_wavelength <= '0;
    end else begin
      stage_valid      <= {stage_valid[LAST-1:0], filtered_valid};
      stage_first      <= {stage_first[2:0], filtered_first};
      stage_last       <= {stage_last[LAST-1:0], filtered_last};
      stage_wavelength <= {stage_wavelength[LAST-1:0], filtered_wavelength};
    end

  clock_gate u_stream_gate (
    .clock       (clock),
    .enable      (filtered_valid | (|stage_valid)),
    .scan_en     (scan_en),
    .gated_clock (stream_clock)
  );

  // ========================================================================
  // Capture
  // ========================================================================

  // The base is a multiple of P, so only its group number is kept
  localparam int GROUP_BITS = 11 - LEVELS;

  logic [P-1:0][15:0]    values;
  logic [GROUP_BITS-1:0] group_number;

  always_ff @(posedge stream_clock) begin
    values       <= filtered;
    group_number <= filtered_bin_base[10:LEVELS];
  end

  // ========================================================================
  // Noise floor
  // ========================================================================

  logic [P-1:0][15:0]     noise_terms;
  logic [PAIRS-1:0][16:0] noise_pairs;
  logic [15+LEVELS:0]     noise_group;
  logic [25:0]            noise_sum;

  always_ff @(posedge stream_clock) begin
    for (int lane = 0; lane < P; lane++) begin
      logic [11:0] bin;
      bin = (12'(group_number) << LEVELS) | 12'(lane);
      if (bin >= {1'b0, noise_start} && bin < noise_end)
        noise_terms[lane] <= values[lane];
      else
        noise_terms[lane] <= 16'd0;
    end
  end

  // the group is summed in two steps
  always_ff @(posedge stream_clock) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (2 * pair + 1 < P)
        noise_pairs[pair] <= 17'(noise_terms[2*pair]) + 17'(noise_terms[(2*pair+1) % P]);
      else
        noise_pairs[pair] <= 17'(noise_terms[2*pair]);
    end
  end

  always_ff @(posedge stream_clock) begin
    logic [15+LEVELS:0] group;
    group = '0;
    for (int pair = 0; pair < PAIRS; pair++)
      group = group + (16+LEVELS)'(noise_pairs[pair]);
    noise_group <= group;
  end

  always_ff @(posedge stream_clock)
    if (stage_valid[3]) begin
      if (stage_first[3])
        noise_sum <= 26'(noise_group);
      else
        noise_sum <= noise_sum + 26'(noise_group);
    end

  always_ff @(posedge stream_clock)
    if (stage_valid[4] & stage_last[4]) begin
      if (stage_wavelength[4])
        noise_532 <= 16'(noise_sum >> noise_shift);
      else
        noise_1064 <= 16'(noise_sum >> noise_shift);
    end

  // ========================================================================
  // First maximum of f_1064
  // ========================================================================

  // A tie keeps the lower bin at every level. Each level registers the
  // winner's lane within its part of the group, and the group number once.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [(P>>level)-1:0][15:0] peak;
    logic [(P>>level)-1:0][10:0] bin;

    if (level == 0) begin : g_capture
      for (genvar lane = 0; lane < P; lane++) begin : g_lane
        assign peak[lane] = values[lane];
        assign bin[lane]  = (11'(group_number) << LEVELS) | 11'(lane);
      end
    end else begin : g_compare
      logic [(P>>level)-1:0][level-1:0] offset;
      logic [GROUP_BITS-1:0]            stage_group;

      always_ff @(posedge stream_clock) begin
        for (int pair = 0; pair < (P >> level); pair++)
          if (g_level[level-1].peak[2*pair+1] > g_level[level-1].peak[2*pair]) begin
            peak[pair]   <= g_level[level-1].peak[2*pair+1];
            offset[pair] <= g_level[level-1].bin[2*pair+1][level-1:0];
          end else begin
            peak[pair]   <= g_level[level-1].peak[2*pair];
            offset[pair] <= g_level[level-1].bin[2*pair][level-1:0];
          end
        stage_group <= g_level[level-1].bin[0][10:LEVELS];
      end

      for (genvar pair = 0; pair < (P >> level); pair++) begin : g_pair
        assign bin[pair] = (11'(stage_group) << LEVELS) | 11'(pair << level) | 11'(offset[pair]);
      end
    end
  end

  always_ff @(posedge stream_clock)
    if (stage_valid[LEVELS] & ~stage_wavelength[LEVELS])
      if (stage_first[LEVELS] || g_level[LEVELS].peak[0] > surface_peak) begin
        surface_peak <= g_level[LEVELS].peak[0];
        surface_bin  <= g_level[LEVELS].bin[0];
      end

  // Decided once noise_1064 is in place
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      surface_valid <= 1'b0;
    else if (stage_valid[LAST] & stage_last[LAST] & ~stage_wavelength[LAST])
      surface_valid <= {1'b0, surface_peak} > {1'b0, noise_1064} + {1'b0, surface_margin};

endmodule
