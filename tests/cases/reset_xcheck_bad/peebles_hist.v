// ==========================================================================
// peebles_hist.v : netlist whose out_valid flop has no reset
// ==========================================================================

module peebles_hist (
  input         core_clk,
  input         ring_clk,
  input         lane0_clk,
  input         lane1_clk,
  input         lane2_clk,
  input         lane3_clk,
  input  [19:0] lane0_rxd,
  input  [19:0] lane1_rxd,
  input  [19:0] lane2_rxd,
  input  [19:0] lane3_rxd,
  input         rst_core_n,
  input         rst_ring_n,
  input         rst_lane0_n,
  input         rst_lane1_n,
  input         rst_lane2_n,
  input         rst_lane3_n,
  output        out_valid,
  output [63:0] out_data,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,
  input         scan_en,
  input         scan_mode,
  input  [11:0] scan_in,
  output [11:0] scan_out
);

  wire out_valid_next;
  wire low;

  // Unknown source: a toggle flop that no reset reaches
  sky130_fd_sc_hd__inv_1   u_toggle    (.A(out_valid), .Y(out_valid_next));
  sky130_fd_sc_hd__dfxtp_1 u_out_valid (.CLK(core_clk), .D(out_valid_next), .Q(out_valid));

  // Ring node with a proper reset
  sky130_fd_sc_hd__dfrtp_1 u_ring_valid (.CLK(ring_clk), .D(ring_in_valid), .RESET_B(rst_ring_n), .Q(ring_out_valid));

  genvar bit_index;
  for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_ring_data
    sky130_fd_sc_hd__dfxtp_1 u_ring_data (.CLK(ring_clk), .D(ring_in_data[bit_index]), .Q(ring_out_data[bit_index]));
  end

  sky130_fd_sc_hd__conb_1 u_tie (.HI(), .LO(low));
  assign out_data = {64{low}};
  assign scan_out = {12{low}};

endmodule
