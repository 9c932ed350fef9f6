// ==========================================================================
// event_steer.sv : range gate and tag map of one lane
// ==========================================================================

module event_steer
  import peebles_pkg::EVENT_BITS;
(
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  event_valid,
  input  logic [EVENT_BITS-1:0] event_data,

  input  logic [15:0]           gate_start,
  input  logic [7:0]            tag_map,
  input  logic                  active_set,
  input  logic                  frame_open,

  output logic                  steer_valid,
  output logic                  steer_wavelength,
  output logic [10:0]           steer_bin,
  output logic                  steer_set
);

  localparam int LEVELS = 4;

  logic [10:0]             offset;
  logic                    borrow;
  logic                    in_gate;
  logic [1:0]              destination;
  logic                    kept;
  logic [10:0]             bit_generate;
  logic [10:0]             bit_propagate;
  logic [LEVELS:0][10:0]   group_generate;
  logic [LEVELS:0][10:0]   group_propagate;
  logic [11:0]             carry;

  // --------------------------------------------------------------------------
  // Bin offset
  // --------------------------------------------------------------------------

  // The timestamp plus the inverted gate start plus one, through a Sklansky
  // prefix, so that the borrow reaches the gate test in four levels. The
  // carry into bit 0 is 1, so bit 0 generates where it propagates.
  assign bit_generate       = event_data[10:0] & ~gate_start[10:0];
  assign bit_propagate      = ~(event_data[10:0] ^ gate_start[10:0]);
  assign group_generate[0]  = {bit_generate[10:1], bit_generate[0] | bit_propagate[0]};
  assign group_propagate[0] = bit_propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < 11; position++) begin : g_bit
      if ((position >> level) % 2 == 1) begin : g_merge
        localparam int BELOW = ((position >> level) << level) - 1;

        assign group_generate[level+1][position]  = group_generate[level][position]
                                                  | (group_propagate[level][position]
                                                     & group_generate[level][BELOW]);
        assign group_propagate[level+1][position] = group_propagate[level][position]
                                                  & group_propagate[level][BELOW];
      end else begin : g_pass
        assign group_generate[level+1][position]  = group_generate[level][position];
        assign group_propagate[level+1][position] = group_propagate[level][position];
      end
    end
  end

  assign carry  = {group_generate[LEVELS], 1'b1};
  assign offset = bit_propagate ^ carry[10:0];
  assign borrow = ~carry[11];

  // --------------------------------------------------------------------------
  // Range gate and tag map
  // --------------------------------------------------------------------------

  // range gate, no wrap-around
  // The upper five bits must match, or differ by the borrow of the lower
  // eleven, so the gate needs no full 16-bit subtraction.
  assign in_gate = borrow ? ({1'b0, event_data[15:11]} == {1'b0, gate_start[15:11]} + 6'd1)
                          : (event_data[15:11] == gate_start[15:11]);

  // tag map: 01 is 1064 nm, 10 is 532 nm, 00 and 11 discard
  assign destination = tag_map[{event_data[17:16], 1'b0} +: 2];

  assign kept = event_valid & frame_open & in_gate & (destination[0] ^ destination[1]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      steer_valid <= 1'b0;
    end else begin
      steer_valid <= kept;
    end
  end

  always_ff @(posedge clock) begin
    steer_wavelength <= destination[1];
    steer_bin        <= offset;
    steer_set        <= active_set;
  end

endmodule
