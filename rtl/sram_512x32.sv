// ==========================================================================
// sram_512x32.sv : 512 x 32 two-port SRAM macro wrapper
// ==========================================================================

module sram_512x32 (
  input  logic        clock,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 is used for writes only, so web0 is tied low and dout0 is left
  // open. Port 1 drives read_data after the falling edge of the cycle that
  // follows the address, and the caller registers it at the next rising edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clock),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
