// ==========================================================================
// reset_synchronizer.sv : asynchronous assert, synchronous release of a reset
// ==========================================================================

module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic capture;
  logic settled;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      capture <= 1'b0;
      settled <= 1'b0;
    end else begin
      capture <= 1'b1;
      settled <= capture;
    end
  end

  // Scan mode bypass, so the pin alone controls the domain during test
  assign reset_out_n = scan_mode ? reset_in_n : settled;

endmodule
