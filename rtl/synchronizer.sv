// ==========================================================================
// synchronizer.sv : two-flop synchronizer into the receiving clock
// ==========================================================================

module synchronizer #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settled;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture <= RESET_VALUE;
      settled <= RESET_VALUE;
    end else begin
      capture <= data_in;
      settled <= capture;
    end
  end

  assign data_out = settled;

endmodule
