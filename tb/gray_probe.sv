// ==========================================================================
// gray_probe.sv : arrival of one Gray pointer bit
// ==========================================================================

module gray_probe #(
  parameter string BUS = "",
  parameter int    BIT = 0
) (
  input wire launch_clock,
  input wire launch_reset_n,
  input wire capture_data
);

  timeunit 1ns;
  timeprecision 1ps;

  longint clock_ps = -1;
  longint reset_ps = -1;
  int     edges    = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  always @(posedge launch_clock) begin
    clock_ps = now_ps();
    edges++;
  end

  always @(negedge launch_reset_n)
    reset_ps = now_ps();

  // One line a change at the capturing D pin, with the last launching edge
  // and reset before it
  always @(capture_data)
    $display("GRAY %s %0d edge %0d at %0d clock %0d reset %0d value %b",
             BUS, BIT, edges, now_ps(), clock_ps, reset_ps, capture_data);

endmodule
