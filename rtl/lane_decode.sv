// ==========================================================================
// lane_decode.sv : 8b/10b decode and event assembly of one lane
// ==========================================================================

module lane_decode
  import peebles_pkg::*;
(
  input  logic                  lane_clock,
  input  logic                  lane_reset_n,
  input  logic                  aligned_valid,
  input  logic [19:0]           aligned_word,
  output logic                  entry_valid,
  output logic [1:0]            entry_kind,
  output logic [EVENT_BITS-1:0] entry_data
);

  // --------------------------------------------------------------------------
  // Symbol decoder
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       data;
    logic       k28_5;
    logic       k28_0;
    logic       disparity_error;
    logic       disparity_out;
    logic [7:0] value;
  } symbol_t;

  // Disparity is 1 for positive. Each sub-block with more ones than zeros,
  // and 000111 or 0011, sets it positive, and each with fewer, and 111000 or
  // 1100, sets it negative, also in an invalid code, so the check recovers
  // after one error.
  function automatic symbol_t decode_symbol(input logic [9:0] symbol, input logic disparity_in);
    logic [5:0] code6;
    logic [3:0] code4;
    logic [4:0] low_bits;
    logic [2:0] high_bits;
    logic       valid6;
    logic       valid4;
    logic       alternate_negative;
    logic       alternate_positive;
    logic [2:0] ones6;
    logic [2:0] ones4;
    logic       error6;
    logic       error4;
    logic       disparity_middle;
    symbol_t    result;

    // Sub-blocks, written a to j from the left as in the code tables
    code6 = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
    code4 = {symbol[6], symbol[7], symbol[8], symbol[9]};

    // 5b/6b table
    valid6 = 1'b1;
    case (code6)
      6'b100111, 6'b011000: low_bits = 5'd0;
      6'b011101, 6'b100010: low_bits = 5'd1;
      6'b101101, 6'b010010: low_bits = 5'd2;
      6'b110001:            low_bits = 5'd3;
      6'b110101, 6'b001010: low_bits = 5'd4;
      6'b101001:            low_bits = 5'd5;
      6'b011001:            low_bits = 5'd6;
      6'b111000, 6'b000111: low_bits = 5'd7;
      6'b111001, 6'b000110: low_bits = 5'd8;
      6'b100101:            low_bits = 5'd9;
      6'b010101:            low_bits = 5'd10;
      6'b110100:            low_bits = 5'd11;
      6'b001101:            low_bits = 5'd12;
      6'b101100:            low_bits = 5'd13;
      6'b011100:            low_bits = 5'd14;
      6'b010111, 6'b101000: low_bits = 5'd15;
      6'b011011, 6'b100100: low_bits = 5'd16;
      6'b100011:            low_bits = 5'd17;
      6'b010011:            low_bits = 5'd18;
      6'b110010:            low_bits = 5'd19;
      6'b001011:            low_bits = 5'd20;
      6'b101010:            low_bits = 5'd21;
      6'b011010:            low_bits = 5'd22;
      6'b111010, 6'b000101: low_bits = 5'd23;
      6'b110011, 6'b001100: low_bits = 5'd24;
      6'b100110:            low_bits = 5'd25;
      6'b010110:            low_bits = 5'd26;
      6'b110110, 6'b001001: low_bits = 5'd27;
      6'b001110:            low_bits = 5'd28;
      6'b101110, 6'b010001: low_bits = 5'd29;
      6'b011110, 6'b100001: low_bits = 5'd30;
      6'b101011, 6'b010100: low_bits = 5'd31;
      default: begin
        low_bits = 5'd0;
        valid6   = 1'b0;
      end
    endcase

    // Codes that take the alternate Dx.7 (D17, D18, D20 and D11, D13, D14)
    alternate_negative = (code6 == 6'b100011) | (code6 == 6'b010011) | (code6 == 6'b001011);
    alternate_positive = (code6 == 6'b110100) | (code6 == 6'b101100) | (code6 == 6'b011100);

    // 3b/4b table
    valid4 = 1'b1;
    case (code4)
      4'b1011, 4'b0100: high_bits = 3'd0;
      4'b1001:          high_bits = 3'd1;
      4'b0101:          high_bits = 3'd2;
      4'b1100, 4'b0011: high_bits = 3'd3;
      4'b1101, 4'b0010: high_bits = 3'd4;
      4'b1010:          high_bits = 3'd5;
      4'b0110:          high_bits = 3'd6;
      4'b1110: begin
        high_bits = 3'd7;
        valid4    = !alternate_negative;
      end
      4'b0111: begin
        high_bits = 3'd7;
        valid4    = alternate_negative;
      end
      4'b0001: begin
        high_bits = 3'd7;
        valid4    = !alternate_positive;
      end
      4'b1000: begin
        high_bits = 3'd7;
        valid4    = alternate_positive;
      end
      default: begin
        high_bits = 3'd0;
        valid4    = 1'b0;
      end
    endcase

    // Sub-block disparity
    ones6 = 3'd0;
    for (int index = 0; index < 6; index++) begin
      ones6 = ones6 + 3'(code6[index]);
    end
    ones4 = 3'd0;
    for (int index = 0; index < 4; index++) begin
      ones4 = ones4 + 3'(code4[index]);
    end

    error6 = ((ones6 > 3'd3) & disparity_in)
           | ((ones6 < 3'd3) & !disparity_in)
           | ((code6 == 6'b111000) & disparity_in)
           | ((code6 == 6'b000111) & !disparity_in);
    disparity_middle = (ones6 > 3'd3)
                     | (code6 == 6'b000111)
                     | ((ones6 == 3'd3) & (code6 != 6'b111000) & disparity_in);

    error4 = ((ones4 > 3'd2) & disparity_middle)
           | ((ones4 < 3'd2) & !disparity_middle)
           | ((code4 == 4'b1100) & disparity_middle)
           | ((code4 == 4'b0011) & !disparity_middle);

    // Result
    result.data            = valid6 & valid4;
    result.k28_5           = ((code6 == 6'b001111) & (code4 == 4'b1010))
                           | ((code6 == 6'b110000) & (code4 == 4'b0101));
    result.k28_0           = ((code6 == 6'b001111) & (code4 == 4'b0100))
                           | ((code6 == 6'b110000) & (code4 == 4'b1011));
    result.disparity_error = error6 | error4;
    result.disparity_out   = (ones4 > 3'd2)
                           | (code4 == 4'b0011)
                           | ((ones4 == 3'd2) & (code4 != 4'b1100) & disparity_middle);
    result.value           = {high_bits, low_bits};
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Word kind
  // --------------------------------------------------------------------------

  logic    running_disparity;
  logic    disparity_known;
  symbol_t first_symbol;
  symbol_t second_symbol;
  logic    disparity_good;
  logic    word_data;
  logic    word_idle;
  logic    word_marker;
  logic    word_error;

  assign first_symbol  = decode_symbol(aligned_word[9:0], running_disparity);
  assign second_symbol = decode_symbol(aligned_word[19:10], first_symbol.disparity_out);

  // The first symbol after a lane reset only sets the disparity
  assign disparity_good = !(first_symbol.disparity_error & disparity_known) & !second_symbol.disparity_error;

  assign word_data   = disparity_good & first_symbol.data & second_symbol.data;
  assign word_idle   = disparity_good & first_symbol.k28_5 & second_symbol.data;
  assign word_marker = disparity_good & first_symbol.k28_5 & second_symbol.k28_0;
  assign word_error  = !word_data & !word_idle & !word_marker;

  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      running_disparity <= 1'b0;
      disparity_known   <= 1'b0;
    end else if (aligned_valid) begin
      running_disparity <= second_symbol.disparity_out;
      disparity_known   <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Event assembly
  // --------------------------------------------------------------------------

  logic        half_valid;
  logic [15:0] first_half;
  logic        word_entry;
  logic [1:0]  word_kind;
  logic        word_second_entry;

  // An interrupted half event gives a code error ahead of the word's own entry
  assign word_entry        = aligned_valid & (half_valid | word_marker | word_error);
  assign word_second_entry = aligned_valid & half_valid & (word_marker | word_error);

  always_comb begin
    if (word_data & half_valid) begin
      word_kind = ENTRY_EVENT;
    end else if (half_valid | word_error) begin
      word_kind = ENTRY_CODE_ERROR;
    end else begin
      word_kind = ENTRY_MARKER;
    end
  end

  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      half_valid <= 1'b0;
    end else if (aligned_valid) begin
      half_valid <= word_data & !half_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    if (aligned_valid) begin
      first_half <= {second_symbol.value, first_symbol.value};
    end
  end

  // --------------------------------------------------------------------------
  // Entry output with one pending entry
  // --------------------------------------------------------------------------

  // A word can give two entries, but only after a first half that gave none,
  // so one pending entry is enough to write one entry per lane cycle.
  logic       pending_valid;
  logic       pending_marker;
  logic       next_valid;
  logic [1:0] next_kind;
  logic       next_pending_valid;
  logic       next_pending_marker;

  always_comb begin
    if (pending_valid) begin
      next_valid          = 1'b1;
      next_kind           = pending_marker ? ENTRY_MARKER : ENTRY_CODE_ERROR;
      next_pending_valid  = word_entry;
      next_pending_marker = word_kind == ENTRY_MARKER;
    end else begin
      next_valid          = word_entry;
      next_kind           = word_kind;
      next_pending_valid  = word_second_entry;
      next_pending_marker = word_marker;
    end
  end

  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      pending_valid  <= 1'b0;
      pending_marker <= 1'b0;
    end else begin
      pending_valid  <= next_pending_valid;
      pending_marker <= next_pending_marker;
    end
  end

  // The elastic buffer keeps its write pointer through a lane reset, so this
  // register has no asynchronous reset and changes only on a clock edge. It
  // clears at the first clock edge inside the reset. The pixel index (event
  // bits [31:18]) is not kept.
  always_ff @(posedge lane_clock) begin
    entry_valid <= next_valid;
    entry_kind  <= next_kind;
    entry_data  <= {first_symbol.value[1:0], first_half};
  end

endmodule
