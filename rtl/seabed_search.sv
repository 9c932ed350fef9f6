// ==========================================================================
// seabed_search.sv : stored 532 nm waveform and seabed search
// ==========================================================================

module seabed_search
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
  input  logic [10:0]        filtered_bin_base,
  input  logic [P-1:0][15:0] filtered,

  input  logic               search_start,
  input  logic [10:0]        surface_bin,
  input  logic               surface_valid,
  input  logic [15:0]        noise_532,

  output logic [10:0]        seabed_bin,
  output logic [15:0]        seabed_peak,
  output logic               seabed_valid,
  output logic [15:0]        slant_depth,
  output logic [15:0]        vertical_depth,
  output logic [23:0]        track_position,
  output logic [23:0]        track_velocity,
  output logic               track_valid,
  output logic [10:0]        window_low
);

  // ========================================================================
  // Waveform writes
  // ========================================================================

  // Bin b is in macro b[1], address b[10:2], half b[0]. A group of four
  // bins fills one address of both macros, a group of two both halves of
  // one macro, and a single bin one half.
  logic             write_clock;
  logic             group_write;
  logic [1:0]       wave_write;
  logic [8:0]       wave_address;
  logic [1:0][31:0] wave_data;
  logic [3:0]       wave_mask;

  assign group_write = filtered_valid & filtered_wavelength;

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (group_write),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  if (P == 4) begin : g_both_macros
    logic write_both;

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n)
        write_both <= 1'b0;
      else
        write_both <= group_write;

    assign wave_write = {2{write_both}};
  end else begin : g_one_macro
    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n)
        wave_write <= 2'b00;
      else
        wave_write <= {2{group_write}} & {filtered_bin_base[1], ~filtered_bin_base[1]};
  end

  if (P == 1) begin : g_half_mask
    always_ff @(posedge write_clock)
      wave_mask <= filtered_bin_base[0] ? 4'b1100 : 4'b0011;
  end else begin : g_whole_mask
    assign wave_mask = 4'b1111;
  end

  always_ff @(posedge write_clock) begin
    wave_address <= filtered_bin_base[10:2];
    for (int macro = 0; macro < 2; macro++)
      for (int half = 0; half < 2; half++)
        wave_data[macro][16*half +: 16] <= filtered[(2 * macro + half) % P];
  end

  // ========================================================================
  // Window setup
  // ========================================================================

  logic [4:1]          setup;
  logic                settings_clock;
  logic                setup_clock;
  logic [15:0][7:0]    gains;
  logic [2:0]          gain_shift;
  logic [7:0]          search_half;
  logic [15:0]         predicted_bin;
  logic signed [16:0]  center;
  logic [11:0]         first_bin;
  logic [16:0]         threshold;
  logic signed [16:0]  raw_low;
  logic signed [16:0]  raw_high;
  logic [15:0]         clipped_low;
  logic signed [15:0]  clipped_high;
  logic [11:0]         window_first;
  logic [10:0]         window_last;
  logic                window_empty;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      setup <= '0;
    else
      setup <= {setup[3:1], search_start};

  clock_gate u_settings_gate (
    .clock       (clock),
    .enable      (search_start),
    .scan_en     (scan_en),
    .gated_clock (settings_clock)
  );

  clock_gate u_setup_gate (
    .clock       (clock),
    .enable      (search_start | (|setup)),
    .scan_en     (scan_en),
    .gated_clock (setup_clock)
  );

  always_ff @(posedge settings_clock) begin
    gains       <= process_config.gains;
    gain_shift  <= process_config.gain_shift;
    search_half <= process_config.search_half;
    center      <= 17'(surface_bin) + 17'(signed'(predicted_bin));
    first_bin   <= 12'(surface_bin) + 12'd1;
    threshold   <= 17'(noise_532) + 17'(process_config.seabed_margin);
  end

  // The center lies from -32768 to 34814, so the low end after clipping
  // is positive and below 2^16, and the high end is at least -32768.
  always_ff @(posedge setup_clock) begin
    raw_low  <= center - 17'(search_half);
    raw_high <= center + 17'(search_half);

    if (track_valid && raw_low > signed'(17'(first_bin)))
      clipped_low <= 16'(raw_low);
    else
      clipped_low <= 16'(first_bin);

    if (track_valid && raw_high < 17'sd2047)
      clipped_high <= 16'(raw_high);
    else
      clipped_high <= 16'sd2047;

    window_first <= clipped_low > 16'd2048 ? 12'd2048 : 12'(clipped_low);
    window_last  <= 11'(clipped_high);
    window_empty <= signed'({1'b0, clipped_low}) > 17'(clipped_high);
  end

  assign window_low = window_empty ? 11'd0 : 11'(clipped_low);

  // ========================================================================
  // Sweep of all 512 addresses
  // ========================================================================

  // Every address is read, whatever the window, so the results are ready a
  // fixed number of cycles after search_start.
  logic                sweep_read;
  logic [8:0]          sweep_address;
  logic [6:0]          sweep_valid;
  logic                sweep_clock;
  logic [1:0][31:0]    read_data;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      sweep_read    <= 1'b0;
      sweep_address <= 9'd0;
    end else if (setup[4]) begin
      sweep_read    <= 1'b1;
      sweep_address <= 9'd0;
    end else if (sweep_read) begin
      sweep_read    <= sweep_address != 9'd511;
      sweep_address <= sweep_address + 9'd1;
    end

  sram_512x32 u_wave0 (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .write_enable  (wave_write[0]),
    .write_address (wave_address),
    .write_data    (wave_data[0]),
    .write_mask    (wave_mask),
    .read_enable   (sweep_read),
    .read_address  (sweep_address),
    .read_data     (read_data[0])
  );

  sram_512x32 u_wave1 (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .write_enable  (wave_write[1]),
    .write_address (wave_address),
    .write_data    (wave_data[1]),
    .write_mask    (wave_mask),
    .read_enable   (sweep_read),
    .read_address  (sweep_address),
    .read_data     (read_data[1])
  );

  // sweep_valid[k] follows the address register by k + 1 cycles
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      sweep_valid <= '0;
    else
      sweep_valid <= {sweep_valid[5:0], sweep_read};

  clock_gate u_sweep_gate (
    .clock       (clock),
    .enable      (sweep_read | (|sweep_valid)),
    .scan_en     (scan_en),
    .gated_clock (sweep_clock)
  );

  // ------------------------------------------------------------------------
  // Gain segment and window test, one cycle behind the address
  // ------------------------------------------------------------------------

  logic [3:0][10:0] bin_offset;
  logic [8:0]       offset_address;
  logic [3:0][7:0]  bin_gain;
  logic [3:0]       in_window;

  always_ff @(posedge sweep_clock) begin
    offset_address <= sweep_address;
    for (int lane = 0; lane < 4; lane++)
      if (sweep_address == 9'd0)
        bin_offset[lane] <= 11'(lane) - surface_bin;
      else
        bin_offset[lane] <= bin_offset[lane] + 11'd4;
  end

  always_ff @(posedge sweep_clock)
    for (int lane = 0; lane < 4; lane++) begin
      logic [10:0] scaled;
      logic [3:0]  segment;
      logic [11:0] bin;
      scaled  = bin_offset[lane] >> gain_shift;
      segment = |scaled[10:4] ? 4'd15 : scaled[3:0];
      bin     = {1'b0, offset_address, 2'(lane)};
      bin_gain[lane]  <= gains[segment];
      in_window[lane] <= ~window_empty & bin >= window_first & bin <= {1'b0, window_last};
    end

  // ------------------------------------------------------------------------
  // Gain, in two halves of the 8-bit factor
  // ------------------------------------------------------------------------

  logic [3:0][15:0] waveform;
  logic [3:0][19:0] product_high;
  logic [3:0][15:0] product_low;
  logic [3:0]       product_in_window;
  logic [3:0][15:0] gained;
  logic [3:0]       gained_in_window;

  // The read registers sit in the macro wrappers
  assign waveform = {read_data[1], read_data[0]};

  // (f * GAIN) >> 4 = f * GAIN[7:4] + ((f * GAIN[3:0]) >> 4)
  always_ff @(posedge sweep_clock)
    for (int lane = 0; lane < 4; lane++) begin
      product_high[lane]      <= waveform[lane] * bin_gain[lane][7:4];
      product_low[lane]       <= 16'((20'(waveform[lane]) * 20'(bin_gain[lane][3:0])) >> 4);
      product_in_window[lane] <= in_window[lane];
    end

  always_ff @(posedge sweep_clock)
    for (int lane = 0; lane < 4; lane++) begin
      logic [20:0] sum;
      sum = 21'(product_high[lane]) + 21'(product_low[lane]);
      gained[lane]           <= |sum[20:16] ? 16'hFFFF : sum[15:0];
      gained_in_window[lane] <= product_in_window[lane];
    end

  // ------------------------------------------------------------------------
  // First maximum inside the window
  // ------------------------------------------------------------------------

  logic [1:0][15:0] pair_value;
  logic [1:0]       pair_lane;
  logic [1:0]       pair_present;
  logic [15:0]      quad_value;
  logic [1:0]       quad_lane;
  logic             quad_present;
  logic [8:0]       candidate_address;
  logic             found;
  logic [15:0]      best_value;
  logic [10:0]      best_bin;

  // A tie keeps the lower bin
  always_ff @(posedge sweep_clock)
    for (int pair = 0; pair < 2; pair++) begin
      logic take_upper;
      take_upper = gained_in_window[2*pair+1]
                 & (~gained_in_window[2*pair] | gained[2*pair+1] > gained[2*pair]);
      pair_value[pair]   <= take_upper ? gained[2*pair+1] : gained[2*pair];
      pair_lane[pair]    <= take_upper;
      pair_present[pair] <= |gained_in_window[2*pair +: 2];
    end

  always_ff @(posedge sweep_clock) begin
    logic take_upper;
    take_upper = pair_present[1] & (~pair_present[0] | pair_value[1] > pair_value[0]);
    quad_value   <= take_upper ? pair_value[1] : pair_value[0];
    quad_lane    <= take_upper ? {1'b1, pair_lane[1]} : {1'b0, pair_lane[0]};
    quad_present <= |pair_present;
  end

  always_ff @(posedge sweep_clock)
    if (sweep_valid[5]) begin
      candidate_address <= candidate_address + 9'd1;
      if (quad_present && (!found || quad_value > best_value)) begin
        best_value <= quad_value;
        best_bin   <= {candidate_address, quad_lane};
      end
    end else begin
      candidate_address <= 9'd0;
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      found <= 1'b0;
    else if (setup[4])
      found <= 1'b0;
    else if (sweep_valid[5] & quad_present)
      found <= 1'b1;

  // ========================================================================
  // Seabed result
  // ========================================================================

  logic        sweep_done;
  logic        update;
  logic [11:0] slant_bins;

  assign sweep_done = sweep_valid[6] & ~sweep_valid[5];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      update       <= 1'b0;
      seabed_valid <= 1'b0;
    end else begin
      update <= sweep_done;
      if (sweep_done)
        seabed_valid <= surface_valid & found & ({1'b0, best_value} > threshold);
    end

  always_ff @(posedge sweep_clock)
    if (sweep_done) begin
      seabed_bin  <= found ? best_bin : 11'd0;
      seabed_peak <= found ? best_value : 16'd0;
      slant_bins  <= 12'(found ? best_bin : 11'd0) - 12'(surface_bin);
    end

  // Both bins are below 2048, so the depth is the sign extension of 12 bits
  assign slant_depth = {{4{slant_bins[11]}}, slant_bins};

  // ========================================================================
  // Tracker
  // ========================================================================

  tracker u_tracker (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .process_config (process_config),
    .update         (update),
    .seabed_valid   (seabed_valid),
    .slant_depth    (slant_depth),
    .predicted_bin  (predicted_bin),
    .position       (track_position),
    .velocity       (track_velocity),
    .track_valid    (track_valid),
    .vertical_depth (vertical_depth)
  );

endmodule
