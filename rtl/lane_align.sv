// ==========================================================================
// lane_align.sv : K28.5 word alignment of one lane
// ==========================================================================

module lane_align (
  input  logic        lane_clock,
  input  logic        lane_reset_n,
  input  logic [19:0] lane_rxd,
  output logic        aligned_valid,
  output logic [19:0] aligned_word
);

  // --------------------------------------------------------------------------
  // K28.5 of both disparities, bit 0 = a (first on the line)
  // --------------------------------------------------------------------------

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0101111100;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1010000011;

  // --------------------------------------------------------------------------
  // Input register and word history
  // --------------------------------------------------------------------------

  logic [19:0] rxd_captured;
  logic [19:0] previous_word;
  logic [19:0] older_word;

  always_ff @(posedge lane_clock) begin
    rxd_captured  <= lane_rxd;
    previous_word <= rxd_captured;
    older_word    <= previous_word;
  end

  // Words sampled after the reset
  // The history registers have no reset and still hold words sampled while
  // the lane reset was asserted. The search takes the newest word alone at
  // the first edge after the reset and the whole window from the second.
  logic [1:0] words_sampled;

  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      words_sampled <= 2'b00;
    end else begin
      words_sampled <= {words_sampled[0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Comma search
  // --------------------------------------------------------------------------

  // Offsets 1 to 20 of the two newest words visit every bit position of the
  // stream exactly once. The latest comma wins, as if the stream were searched
  // bit by bit. A boundary at bit 0 is found at offset 20, in the newest word,
  // so that every boundary cuts a word whose last bit is in previous_word and
  // the aligner's latency from the pins does not depend on the offset.
  logic [39:0] search_window;
  logic [20:1] comma_at;
  logic        comma_found;
  logic [4:0]  comma_offset;

  assign search_window = {rxd_captured, previous_word};

  always_comb begin
    for (int offset = 1; offset <= 20; offset++) begin
      comma_at[offset] = ((search_window[offset +: 10] == COMMA_NEGATIVE)
                        | (search_window[offset +: 10] == COMMA_POSITIVE))
                       & (offset == 20 ? words_sampled[0] : words_sampled[1]);
    end
  end

  always_comb begin
    comma_found  = 1'b0;
    comma_offset = 5'd0;
    for (int offset = 1; offset <= 20; offset++) begin
      if (comma_at[offset]) begin
        comma_found  = 1'b1;
        comma_offset = 5'(offset);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word boundary
  // --------------------------------------------------------------------------

  logic       locked;
  logic [4:0] shift;
  logic       boundary_moves;

  assign boundary_moves = comma_found & (!locked | (comma_offset != shift));

  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      locked <= 1'b0;
      shift  <= 5'd0;
    end else if (comma_found) begin
      locked <= 1'b1;
      shift  <= comma_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Barrel shift, one word behind the search
  // --------------------------------------------------------------------------

  // When the boundary moves, the word still cut at the old boundary is
  // dropped. The next word starts with the comma at the new boundary.
  logic [19:0] shifted_word;

  assign shifted_word = 20'({previous_word, older_word} >> shift);

  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= locked & !boundary_moves;
    end
  end

  always_ff @(posedge lane_clock) begin
    aligned_word <= shifted_word;
  end

endmodule
