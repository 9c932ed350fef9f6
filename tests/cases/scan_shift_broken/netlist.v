// ==========================================================================
// netlist.v : short scan chains with the middle flop of chain 0 bypassed
// ==========================================================================

module scan_small (clk_a, clk_b, rst_n, scan_en, scan_mode, data_in, data_out, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input rst_n;
  input scan_en;
  input scan_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire first_q;
  wire middle_q;
  wire last_q;
  wire gated_clock;
  wire gated_0_q;
  wire low;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(), .LO(low));

  // Chain 0, led by a falling-edge flop
  sky130_fd_sc_hd__sdfrtn_1 u_first (.CLK_N(clk_a), .D(data_in), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(first_q));
  sky130_fd_sc_hd__sdfrtp_1 \u_bank[1]  (.CLK(clk_a), .D(first_q), .SCD(first_q), .SCE(scan_en), .RESET_B(rst_n), .Q(middle_q));
  sky130_fd_sc_hd__sdfxtp_1 u_last (.CLK(clk_a), .D(middle_q), .SCD(first_q), .SCE(scan_en), .Q(last_q));
  sky130_fd_sc_hd__buf_2 u_scan_out_0 (.A(last_q), .X(scan_out[0]));
  sky130_fd_sc_hd__buf_2 u_data_out (.A(last_q), .X(data_out));

  // Chain 1, behind a clock gate that is off in functional use
  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(clk_b), .GATE(low), .SCE(scan_en), .GCLK(gated_clock));
  sky130_fd_sc_hd__sdfxtp_1 \u_gated[0]  (.CLK(gated_clock), .D(low), .SCD(scan_in[1]), .SCE(scan_en), .Q(gated_0_q));
  sky130_fd_sc_hd__sdfxtp_1 \u_gated[1]  (.CLK(gated_clock), .D(gated_0_q), .SCD(gated_0_q), .SCE(scan_en), .Q(scan_out[1]));
endmodule
