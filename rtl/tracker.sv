// ==========================================================================
// tracker.sv : alpha-beta depth tracker and vertical depth
// ==========================================================================

module tracker
  import peebles_pkg::config_t;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  config_t     process_config,

  input  logic        update,
  input  logic        seabed_valid,
  input  logic [15:0] slant_depth,

  output logic [15:0] predicted_bin,
  output logic [23:0] position,
  output logic [23:0] velocity,
  output logic        track_valid,
  output logic [15:0] vertical_depth
);

  // ========================================================================
  // Sequence
  // ========================================================================

  localparam int ALPHA_DONE  = 9;
  localparam int BETA_DONE   = 18;
  localparam int COSINE_DONE = 35;

  logic       busy;
  logic [5:0] step;
  logic       track_clock;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      busy <= 1'b0;
      step <= 6'd0;
    end else if (update) begin
      busy <= 1'b1;
      step <= 6'd1;
    end else if (busy) begin
      busy <= step != 6'(COSINE_DONE);
      step <= step + 6'd1;
    end

  // The gate is held open during reset. A simulation that starts from
  // random values may see no falling reset edge, and the asynchronous reset
  // of the track state then takes effect only at a clock edge.
  clock_gate u_track_gate (
    .clock       (clock),
    .enable      (update | busy | !reset_n),
    .scan_en     (scan_en),
    .gated_clock (track_clock)
  );

  // ========================================================================
  // Serial multiplier
  // ========================================================================

  // One multiplier bit per cycle, least significant first. After n steps the
  // accumulator holds floor(multiplicand * multiplier / 2^n), which is the
  // shifted product that every update below needs.
  logic signed [24:0] multiplicand;
  logic signed [24:0] accumulator;
  logic [15:0]        multiplier;
  logic [23:0]        prediction;
  logic               measured;
  logic               tracking;
  logic [2:0]         misses;
  logic signed [25:0] partial;

  assign partial = 26'(accumulator) + (multiplier[0] ? 26'(multiplicand) : 26'sd0);

  always_ff @(posedge track_clock)
    if (update) begin
      multiplicand <= 25'(signed'({slant_depth, 8'd0})) - 25'(signed'(prediction));
      multiplier   <= {8'd0, process_config.alpha};
      accumulator  <= '0;
      measured     <= seabed_valid;
      tracking     <= track_valid;
    end else if (step == 6'(ALPHA_DONE)) begin
      multiplier   <= {8'd0, process_config.beta};
      accumulator  <= '0;
    end else if (step == 6'(BETA_DONE)) begin
      multiplicand <= position[23] ? 25'sd0 : 25'(position);
      multiplier   <= process_config.cosine;
      accumulator  <= '0;
    end else begin
      multiplier   <= multiplier >> 1;
      accumulator  <= 25'(partial >>> 1);
    end

  // ========================================================================
  // Track state
  // ========================================================================

  always_ff @(posedge track_clock or negedge reset_n)
    if (!reset_n) begin
      position    <= '0;
      velocity    <= '0;
      prediction  <= '0;
      track_valid <= 1'b0;
      misses      <= 3'd0;
    end else begin
      if (step == 6'(ALPHA_DONE)) begin
        if (measured & tracking)
          position <= prediction + accumulator[23:0];
        else if (measured)
          position <= {slant_depth, 8'd0};
        else if (tracking)
          position <= prediction;
      end

      if (step == 6'(BETA_DONE)) begin
        if (measured & tracking)
          velocity <= velocity + accumulator[23:0];
        else if (measured)
          velocity <= '0;

        if (measured) begin
          track_valid <= 1'b1;
          misses      <= 3'd0;
        end else if (tracking) begin
          track_valid <= misses != 3'd7;
          misses      <= misses + 3'd1;
        end
      end

      if (step == 6'(COSINE_DONE))
        prediction <= position + velocity;
    end

  assign predicted_bin = prediction[23:8];

  // z = (max(x, 0) * COSINE) >> 20, the accumulator holds >> 16
  always_ff @(posedge track_clock)
    if (step == 6'(COSINE_DONE))
      vertical_depth <= 16'(accumulator >>> 4);

endmodule
