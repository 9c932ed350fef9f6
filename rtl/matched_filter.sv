// ==========================================================================
// matched_filter.sv : 12-tap FIR over the scanned bins
// ==========================================================================

module matched_filter
  import peebles_pkg::config_t;
#(
  parameter int P = peebles_pkg::P
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               scan_en,
  input  config_t            process_config,

  input  logic [63:0]        scan_bins,
  input  logic               scan_valid,
  input  logic               scan_wavelength,
  input  logic               scan_first,
  input  logic               scan_last,

  output logic               filtered_valid,
  output logic               filtered_wavelength,
  output logic               filtered_first,
  output logic               filtered_last,
  output logic [10:0]        filtered_bin_base,
  output logic [P-1:0][15:0] filtered
);

  // ========================================================================
  // Sizes and compressor shape
  // ========================================================================

  localparam int TAPS        = 12;
  localparam int DIGITS      = 4;
  localparam int ROW_BITS    = 17;
  localparam int WIDTH       = 28;
  localparam int SLOTS       = (TAPS - 1 + 2 * P - 1) / P;
  localparam int WORD_GROUPS = 4 / P;

  // Two greedy adder levels go ahead of the first pipeline register, which
  // leaves that stage room for the Booth selection and the fanout of the
  // digits. Four more go ahead of the second register and the Dadda levels
  // after it.
  localparam int FIRST_CUT   = 2;
  localparam int CUT         = 6;

  typedef logic [WIDTH-1:0][7:0] heights_t;
  typedef logic [WIDTH:0][10:0]  offsets_t;

  // Booth rows of all taps, by column
  function automatic heights_t product_heights();
    heights_t heights;
    for (int column = 0; column < WIDTH; column++) begin
      heights[column] = 8'd0;
      for (int digit = 0; digit < DIGITS; digit++)
        if (column >= 2 * digit && column < 2 * digit + ROW_BITS)
          heights[column] = heights[column] + 8'(TAPS);
    end
    return heights;
  endfunction

  function automatic int rows_before(input int column, input int digit);
    int rows;
    rows = 0;
    for (int lower = 0; lower < digit; lower++)
      if (column >= 2 * lower && column < 2 * lower + ROW_BITS)
        rows = rows + TAPS;
    return rows;
  endfunction

  // Greedy full-adder levels ahead of the cut
  function automatic heights_t wallace_heights(input int level);
    heights_t heights;
    heights_t next;
    heights = product_heights();
    for (int step = 0; step < level; step++) begin
      for (int column = 0; column < WIDTH; column++) begin
        next[column] = heights[column] / 8'd3 + heights[column] % 8'd3;
        if (column > 0)
          next[column] = next[column] + heights[column - 1] / 8'd3;
      end
      heights = next;
    end
    return heights;
  endfunction

  // Per-frame correction word sits in columns 0 to 9 and 17 to 27
  function automatic bit bias_column(input int column);
    return column < 10 || column >= ROW_BITS;
  endfunction

  function automatic heights_t dadda_start();
    heights_t heights;
    heights = wallace_heights(CUT);
    for (int column = 0; column < WIDTH; column++)
      if (bias_column(column))
        heights[column] = heights[column] + 8'd1;
    return heights;
  endfunction

  function automatic int dadda_levels();
    heights_t heights;
    int tallest;
    int target;
    int levels;
    heights = dadda_start();
    tallest = 0;
    for (int column = 0; column < WIDTH; column++)
      if (int'(heights[column]) > tallest)
        tallest = int'(heights[column]);
    target = 2;
    levels = 0;
    while (target < tallest) begin
      target = target * 3 / 2;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // kind 0: heights at the level, 1: its full adders, 2: its half adders
  function automatic heights_t dadda_step(input int level, input int kind);
    heights_t heights;
    heights_t full;
    heights_t half;
    int       levels;
    int       target;
    int       carries;
    int       excess;
    heights = dadda_start();
    levels = dadda_levels();
    full = '0;
    half = '0;
    for (int step = 0; step <= level; step++) begin
      target = 2;
      for (int later = step + 1; later < levels; later++)
        target = target * 3 / 2;
      carries = 0;
      for (int column = 0; column < WIDTH; column++) begin
        excess = int'(heights[column]) + carries - target;
        if (excess < 0)
          excess = 0;
        full[column] = 8'(excess / 2);
        half[column] = 8'(excess % 2);
        carries = excess / 2 + excess % 2;
      end
      if (step < level) begin
        for (int column = 0; column < WIDTH; column++) begin
          heights[column] = heights[column] - full[column] - full[column] - half[column];
          if (column > 0)
            heights[column] = heights[column] + full[column - 1] + half[column - 1];
        end
      end
    end
    if (kind == 1)
      return full;
    if (kind == 2)
      return half;
    return heights;
  endfunction

  function automatic offsets_t offsets_of(input heights_t heights);
    offsets_t offsets;
    offsets[0] = 11'd0;
    for (int column = 0; column < WIDTH; column++)
      offsets[column + 1] = offsets[column] + 11'(heights[column]);
    return offsets;
  endfunction

  localparam int       DADDA_LEVELS = dadda_levels();
  localparam heights_t CUT_HEIGHTS  = wallace_heights(CUT);
  localparam offsets_t CUT_OFFSETS  = offsets_of(CUT_HEIGHTS);
  localparam heights_t SUM_HEIGHTS  = dadda_step(DADDA_LEVELS, 0);
  localparam offsets_t SUM_OFFSETS  = offsets_of(SUM_HEIGHTS);
  localparam int       CUT_BITS     = int'(CUT_OFFSETS[WIDTH]);
  localparam int       SUM_BITS     = int'(SUM_OFFSETS[WIDTH]);

  // ========================================================================
  // Frame settings
  // ========================================================================

  logic                             settings_load;
  logic [3:1]                       settings_delay;
  logic                             settings_clock;
  logic                             derived_clock;
  logic [TAPS-1:0][DIGITS-1:0][2:0] booth;
  logic [3:0]                       shift;
  logic [DIGITS-1:0][3:0]           negative_count;
  logic [9:0]                       negative_sum;
  logic [10:0]                      bias_high;
  logic [10:0]                      overflow_mask;

  assign settings_load = scan_valid & scan_first & ~scan_wavelength;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      settings_delay <= '0;
    else
      settings_delay <= {settings_delay[2:1], settings_load};

  clock_gate u_settings_gate (
    .clock       (clock),
    .enable      (settings_load),
    .scan_en     (scan_en),
    .gated_clock (settings_clock)
  );

  clock_gate u_derived_gate (
    .clock       (clock),
    .enable      (|settings_delay),
    .scan_en     (scan_en),
    .gated_clock (derived_clock)
  );

  // Radix-4 digits {negative, two, one}
  always_ff @(posedge settings_clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic [8:0] extended;
        logic [2:0] triple;
        extended = {process_config.taps[tap], 1'b0};
        triple = extended[2*digit +: 3];
        booth[tap][digit][0] <= triple[1] ^ triple[0];
        booth[tap][digit][1] <= (triple == 3'b100) | (triple == 3'b011);
        booth[tap][digit][2] <= triple[2] & ~(triple[1] & triple[0]);
      end
    end
    shift <= process_config.filter_shift;
  end

  // Every negative row is entered as its inverted magnitude, so the sum is
  // short by 2^(2j) and over by 2^(2j+17) for each one. The bias puts that
  // back, N - N * 2^17 with N the weighted count of negative rows, which is
  // N in columns 0 to 9 and -N in columns 17 to 27.
  always_ff @(posedge derived_clock) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [3:0] count;
      count = 4'd0;
      for (int tap = 0; tap < TAPS; tap++)
        count = count + 4'(booth[tap][digit][2]);
      negative_count[digit] <= count;
    end

    negative_sum <= 10'(negative_count[0])
                  + 10'({negative_count[1], 2'b00})
                  + 10'({negative_count[2], 4'b0000})
                  + 10'({negative_count[3], 6'b000000});

    bias_high <= 11'd0 - 11'(negative_sum);

    for (int bit_index = 0; bit_index < 11; bit_index++)
      overflow_mask[bit_index] <= 4'(bit_index) >= shift;
  end

  // ========================================================================
  // Input word and window
  // ========================================================================

  logic                          window_clock;
  logic [63:0]                   stream_word;
  logic [SLOTS-2:0][P-1:0][15:0] window;
  logic [SLOTS-1:0]              slot_valid;
  logic [SLOTS-1:0]              slot_first;
  logic [SLOTS-1:0]              slot_last;
  logic [SLOTS-1:0]              slot_wavelength;
  logic [SLOTS-1:1]              slot_used;
  logic [SLOTS-1:0]              next_valid;
  logic [SLOTS-1:0]              next_first;
  logic [SLOTS-1:0]              next_last;
  logic [SLOTS-1:0]              next_wavelength;

  clock_gate u_window_gate (
    .clock       (clock),
    .enable      (scan_valid | (|slot_valid)),
    .scan_en     (scan_en),
    .gated_clock (window_clock)
  );

  // Newest group
  if (P == 4) begin : g_whole_word
    assign next_valid[SLOTS-1]      = scan_valid;
    assign next_first[SLOTS-1]      = scan_valid & scan_first;
    assign next_last[SLOTS-1]       = scan_valid & scan_last;
    assign next_wavelength[SLOTS-1] = scan_wavelength;

    always_ff @(posedge window_clock)
      if (scan_valid)
        stream_word <= scan_bins;
  end else begin : g_split_word
    logic [1:0] groups_left;
    logic       word_last;

    always_comb begin
      next_valid[SLOTS-1]      = 1'b0;
      next_first[SLOTS-1]      = 1'b0;
      next_last[SLOTS-1]       = 1'b0;
      next_wavelength[SLOTS-1] = slot_wavelength[SLOTS-1];
      if (scan_valid) begin
        next_valid[SLOTS-1]      = 1'b1;
        next_first[SLOTS-1]      = scan_first;
        next_wavelength[SLOTS-1] = scan_wavelength;
      end else if (groups_left != 2'd0) begin
        next_valid[SLOTS-1] = 1'b1;
        next_last[SLOTS-1]  = word_last & (groups_left == 2'd1);
      end
    end

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n) begin
        groups_left <= 2'd0;
        word_last   <= 1'b0;
      end else if (scan_valid) begin
        groups_left <= 2'(WORD_GROUPS - 1);
        word_last   <= scan_last;
      end else if (groups_left != 2'd0) begin
        groups_left <= groups_left - 2'd1;
      end

    always_ff @(posedge window_clock)
      if (scan_valid)
        stream_word <= scan_bins;
      else
        stream_word <= stream_word >> (16 * P);
  end

  // Older groups follow the newest one
  for (genvar slot = 0; slot < SLOTS - 1; slot++) begin : g_slot_flags
    assign next_valid[slot]      = slot_valid[slot + 1];
    assign next_first[slot]      = slot_first[slot + 1];
    assign next_last[slot]       = slot_last[slot + 1];
    assign next_wavelength[slot] = slot_wavelength[slot + 1];
  end

  // A slot is used while no stream starts between it and slot 0
  logic [SLOTS-1:1] next_used;

  always_comb begin
    logic started;
    started = 1'b0;
    for (int slot = 1; slot < SLOTS; slot++) begin
      started = started | next_first[slot];
      next_used[slot] = next_valid[slot] & ~started;
    end
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      slot_valid      <= '0;
      slot_first      <= '0;
      slot_last       <= '0;
      slot_wavelength <= '0;
      slot_used       <= '0;
    end else begin
      slot_valid      <= next_valid;
      slot_first      <= next_first;
      slot_last       <= next_last;
      slot_wavelength <= next_wavelength;
      slot_used       <= next_used;
    end

  always_ff @(posedge window_clock) begin
    window[SLOTS-2] <= stream_word[16*P-1:0];
    for (int slot = 0; slot < SLOTS - 2; slot++)
      window[slot] <= window[slot + 1];
  end

  // Bins past the end of the stream read as zero
  logic [SLOTS*P-1:0][15:0] values;

  always_comb begin
    values = {stream_word[16*P-1:0], window};
    for (int slot = 1; slot < SLOTS; slot++)
      if (!slot_used[slot])
        values[slot*P +: P] = '0;
  end

  // ========================================================================
  // Stage flags
  // ========================================================================

  logic [5:1] stage_valid;
  logic [5:1] stage_first;
  logic [5:1] stage_last;
  logic [5:1] stage_wavelength;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      stage_valid      <= '0;
      stage_first      <= '0;
      stage_last       <= '0;
      stage_wavelength <= '0;
    end else begin
      stage_valid      <= {stage_valid[4:1], slot_valid[0]};
      stage_first      <= {stage_first[4:1], slot_first[0]};
      stage_last       <= {stage_last[4:1], slot_last[0]};
      stage_wavelength <= {stage_wavelength[4:1], slot_wavelength[0]};
    end

  logic first_cut_clock;
  logic cut_clock;
  logic sum_clock;
  logic total_clock;
  logic output_clock;

  clock_gate u_first_cut_gate (
    .clock       (clock),
    .enable      (slot_valid[0]),
    .scan_en     (scan_en),
    .gated_clock (first_cut_clock)
  );

  clock_gate u_cut_gate (
    .clock       (clock),
    .enable      (stage_valid[1]),
    .scan_en     (scan_en),
    .gated_clock (cut_clock)
  );

  clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (stage_valid[2]),
    .scan_en     (scan_en),
    .gated_clock (sum_clock)
  );

  clock_gate u_total_gate (
    .clock       (clock),
    .enable      (stage_valid[3]),
    .scan_en     (scan_en),
    .gated_clock (total_clock)
  );

  clock_gate u_output_gate (
    .clock       (clock),
    .enable      (stage_valid[4]),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  // ========================================================================
  // One output per lane
  // ========================================================================

  for (genvar lane = 0; lane < P; lane++) begin : g_output

    // ----------------------------------------------------------------------
    // Booth rows and compression to the cuts
    // ----------------------------------------------------------------------

    logic [TAPS-1:0][DIGITS-1:0][ROW_BITS-1:0] rows;

    always_comb
      for (int tap = 0; tap < TAPS; tap++)
        for (int digit = 0; digit < DIGITS; digit++) begin
          logic [ROW_BITS-1:0] magnitude;
          magnitude = ({ROW_BITS{booth[tap][digit][0]}} & {1'b0, values[lane + tap]})
                    | ({ROW_BITS{booth[tap][digit][1]}} & {values[lane + tap], 1'b0});
          rows[tap][digit] = magnitude ^ {ROW_BITS{booth[tap][digit][2]}};
        end

    for (genvar level = 0; level <= CUT; level++) begin : g_wallace
      localparam heights_t CURRENT = wallace_heights(level);
      localparam offsets_t TO      = offsets_of(CURRENT);

      logic [int'(TO[WIDTH])-1:0] bits;
      logic [int'(TO[WIDTH])-1:0] result;

      if (level == 0) begin : g_products
        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
          for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
            for (genvar position = 0; position < ROW_BITS; position++) begin : g_bit
              localparam int COLUMN = 2 * digit + position;
              assign bits[int'(TO[COLUMN]) + rows_before(COLUMN, digit) + tap] = rows[tap][digit][position];
            end
          end
        end
      end else begin : g_reduce
        localparam heights_t PREVIOUS = wallace_heights(level - 1);
        localparam offsets_t FROM     = offsets_of(PREVIOUS);

        for (genvar column = 0; column < WIDTH; column++) begin : g_column
          localparam int TRIPLES  = int'(PREVIOUS[column]) / 3;
          localparam int REST     = int'(PREVIOUS[column]) % 3;
          localparam int LEFT     = column + 1 < WIDTH ? column + 1 : column;
          localparam int CARRY_AT = int'(TO[LEFT]) + int'(PREVIOUS[LEFT]) / 3 + int'(PREVIOUS[LEFT]) % 3;

          for (genvar adder = 0; adder < TRIPLES; adder++) begin : g_adder
            logic a;
            logic b;
            logic c;
            assign a = g_wallace[level-1].result[int'(FROM[column]) + 3 * adder];
            assign b = g_wallace[level-1].result[int'(FROM[column]) + 3 * adder + 1];
            assign c = g_wallace[level-1].result[int'(FROM[column]) + 3 * adder + 2];
            assign bits[int'(TO[column]) + adder] = a ^ b ^ c;
            if (column + 1 < WIDTH) begin : g_carry
              assign bits[CARRY_AT + adder] = (a & b) | (a & c) | (b & c);
            end
          end

          for (genvar rest = 0; rest < REST; rest++) begin : g_rest
            assign bits[int'(TO[column]) + TRIPLES + rest] =
              g_wallace[level-1].result[int'(FROM[column]) + 3 * TRIPLES + rest];
          end
        end
      end

      if (level == FIRST_CUT) begin : g_first_cut
        always_ff @(posedge first_cut_clock)
          result <= bits;
      end else begin : g_through
        assign result = bits;
      end
    end

    logic [CUT_BITS-1:0] cut_bits;

    always_ff @(posedge cut_clock)
      cut_bits <= g_wallace[CUT].bits;

    // ----------------------------------------------------------------------
    // Bias and compression to two rows
    // ----------------------------------------------------------------------

    for (genvar level = 0; level <= DADDA_LEVELS; level++) begin : g_dadda
      localparam heights_t CURRENT = dadda_step(level, 0);
      localparam offsets_t TO      = offsets_of(CURRENT);

      logic [int'(TO[WIDTH])-1:0] bits;

      if (level == 0) begin : g_start
        for (genvar column = 0; column < WIDTH; column++) begin : g_column
          localparam int HEIGHT = int'(CUT_HEIGHTS[column]);
          if (HEIGHT > 0) begin : g_cut
            assign bits[int'(TO[column]) +: HEIGHT] = cut_bits[int'(CUT_OFFSETS[column]) +: HEIGHT];
          end
          if (column < 10) begin : g_bias_low
            assign bits[int'(TO[column]) + HEIGHT] = negative_sum[column];
          end
          if (column >= ROW_BITS) begin : g_bias_high
            assign bits[int'(TO[column]) + HEIGHT] = bias_high[column - ROW_BITS];
          end
        end
      end else begin : g_reduce
        localparam heights_t PREVIOUS = dadda_step(level - 1, 0);
        localparam heights_t FULL     = dadda_step(level - 1, 1);
        localparam heights_t HALF     = dadda_step(level - 1, 2);
        localparam offsets_t FROM     = offsets_of(PREVIOUS);

        for (genvar column = 0; column < WIDTH; column++) begin : g_column
          localparam int FULLS  = int'(FULL[column]);
          localparam int HALVES = int'(HALF[column]);
          localparam int PASS   = int'(PREVIOUS[column]) - 3 * FULLS - 2 * HALVES;
          localparam int BASE   = int'(FROM[column]);
          localparam int LEFT   = column + 1 < WIDTH ? column + 1 : column;
          localparam int CARRY_AT = int'(TO[LEFT]) + int'(PREVIOUS[LEFT])
                                  - 2 * int'(FULL[LEFT]) - int'(HALF[LEFT]);

          for (genvar adder = 0; adder < FULLS; adder++) begin : g_full
            logic a;
            logic b;
            logic c;
            assign a = g_dadda[level-1].bits[BASE + 3 * adder];
            assign b = g_dadda[level-1].bits[BASE + 3 * adder + 1];
            assign c = g_dadda[level-1].bits[BASE + 3 * adder + 2];
            assign bits[int'(TO[column]) + adder] = a ^ b ^ c;
            if (column + 1 < WIDTH) begin : g_carry
              assign bits[CARRY_AT + adder] = (a & b) | (a & c) | (b & c);
            end
          end

          if (HALVES > 0) begin : g_half
            logic a;
            logic b;
            assign a = g_dadda[level-1].bits[BASE + 3 * FULLS];
            assign b = g_dadda[level-1].bits[BASE + 3 * FULLS + 1];
            assign bits[int'(TO[column]) + FULLS] = a ^ b;
            if (column + 1 < WIDTH) begin : g_carry
              assign bits[CARRY_AT + FULLS] = a & b;
            end
          end

          for (genvar rest = 0; rest < PASS; rest++) begin : g_rest
            assign bits[int'(TO[column]) + FULLS + HALVES + rest] =
              g_dadda[level-1].bits[BASE + 3 * FULLS + 2 * HALVES + rest];
          end
        end
      end
    end

    logic [SUM_BITS-1:0] sum_bits;

    always_ff @(posedge sum_clock)
      sum_bits <= g_dadda[DADDA_LEVELS].bits;

    // ----------------------------------------------------------------------
    // Carry-propagate add, shift and clamp
    // ----------------------------------------------------------------------

    logic [WIDTH-1:0] row_a;
    logic [WIDTH-1:0] row_b;
    logic [WIDTH-1:0] total;

    for (genvar column = 0; column < WIDTH; column++) begin : g_rows
      localparam int HEIGHT = int'(SUM_HEIGHTS[column]);
      localparam int AT     = int'(SUM_OFFSETS[column]);
      assign row_a[column] = HEIGHT >= 1 ? sum_bits[AT] : 1'b0;
      assign row_b[column] = HEIGHT >= 2 ? sum_bits[AT + 1] : 1'b0;
    end

    always_ff @(posedge total_clock)
      total <= row_a + row_b;

    logic [15:0] shifted;

    assign shifted = 16'($signed(total) >>> shift);

    always_ff @(posedge output_clock)
      if (total[WIDTH-1])
        filtered[lane] <= 16'd0;
      else if (|(total[26:16] & overflow_mask))
        filtered[lane] <= 16'hFFFF;
      else
        filtered[lane] <= shifted;
  end

  // ========================================================================
  // Output flags
  // ========================================================================

  // The base counts groups of P bins, so its low bits are zero
  localparam int GROUP_BITS = 11 - $clog2(P);

  logic [GROUP_BITS-1:0] filtered_group;

  always_ff @(posedge output_clock)
    if (stage_first[4])
      filtered_group <= '0;
    else
      filtered_group <= filtered_group + GROUP_BITS'(1);

  assign filtered_bin_base = 11'(filtered_group) << $clog2(P);

  assign filtered_valid      = stage_valid[5];
  assign filtered_first      = stage_first[5];
  assign filtered_last       = stage_last[5];
  assign filtered_wavelength = stage_wavelength[5];

endmodule
