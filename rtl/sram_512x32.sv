// ==========================================================================
// sram_512x32.sv : 512 x 32 two-port SRAM macro wrapper
// ==========================================================================

module sram_512x32 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port clocks
  // The macro draws its clock-pin energy on every edge, selected or not, so
  // each port is clocked only in the cycles that select it. The enables
  // also drive the chip selects and settle before the same rising edge.
  logic write_clock;
  logic read_clock;

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  // Port 0 is used for writes only, so web0 is tied low and dout0 is left
  // open. Port 1 drives macro_data after the falling edge of the cycle that
  // follows the address, and holds it while its clock is stopped.
  logic [31:0] macro_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clock),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clock),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // Read capture
  // The word is registered beside the pins at the rising edge after the
  // read, so that only the macro and the wire share the half cycle. The
  // register is clocked after reads only and holds the last word read.
  logic read_done;
  logic capture_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (read_done),
    .scan_en     (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_data;
  end

endmodule
