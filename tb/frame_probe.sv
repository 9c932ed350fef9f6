// ==========================================================================
// frame_probe.sv : closing release and first word of each frame
// ==========================================================================

module frame_probe;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Probed nets
  // --------------------------------------------------------------------------

  // The release flop of the deskew and the low bit of the frame control's
  // frame count, which toggles at the swap. The final netlist keeps the flat
  // names of synthesis, whose escaped nets cannot pass through a macro, so
  // NETLIST_NAMES picks them.
  wire release_flop;
  wire swap_flop;

`ifdef NETLIST_NAMES
  assign release_flop = peebles_hist_tb.dut.\u_deskew.marker_release ;
  assign swap_flop    = peebles_hist_tb.dut.\u_frame.open_number[0] ;
`else
  assign release_flop = peebles_hist_tb.dut.u_deskew.marker_release;
  assign swap_flop    = peebles_hist_tb.dut.u_frame.open_number[0];
`endif

  wire core_clock   = peebles_hist_tb.core_clk;
  wire core_reset_n = peebles_hist_tb.rst_core_n;
  wire out_valid    = peebles_hist_tb.out_valid;

  // --------------------------------------------------------------------------
  // Change times after the pin edge
  // --------------------------------------------------------------------------

  realtime pin_edge_ns     = 0.0;
  realtime release_rise_ns = 0.0;
  realtime valid_rise_ns   = 0.0;

  always @(posedge core_clock)
    pin_edge_ns = $realtime;

  always @(posedge release_flop)
    release_rise_ns = $realtime - pin_edge_ns;

  always @(posedge out_valid)
    valid_rise_ns = $realtime - pin_edge_ns;

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  // Edges are counted and sampled at the core_clk pin, as the testbench
  // counts them, so a flop's value at edge n is the one launched by edge
  // n - 1. A release seen at edge n closes a frame when the count bit has
  // changed at edge n + 1.
  longint  sample_edge    = 0;
  int      word_index     = 0;
  longint  release_edge   = -1;
  logic    swap_before    = 1'b0;
  realtime release_delay  = 0.0;
  longint  closing_edge   = -1;
  realtime closing_delay  = 0.0;
  int      frames         = 0;
  int      other_releases = 0;
  int      lost_frames    = 0;

  always @(posedge core_clock) begin
    if (!core_reset_n) begin
      if (closing_edge >= 0) begin
        $display("frame_probe release at core edge %0d: no first word before the core reset", closing_edge);
        lost_frames++;
      end
      release_edge = -1;
      closing_edge = -1;
    end else begin
      if (release_edge >= 0) begin
        if (swap_flop !== swap_before) begin
          if (closing_edge >= 0) begin
            $display("frame_probe release at core edge %0d: no first word before the next release", closing_edge);
            lost_frames++;
          end
          closing_edge  = release_edge;
          closing_delay = release_delay;
        end else begin
          other_releases++;
        end
        release_edge = -1;
      end

      if (release_flop === 1'b1) begin
        release_edge  = sample_edge;
        release_delay = release_rise_ns;
        swap_before   = swap_flop;
      end

      if (out_valid === 1'b1) begin
        if (closing_edge >= 0) begin
          $display("frame_probe output word %0d: release at core edge %0d, first word at core edge %0d, %0d cycles (marker_release %0.3f ns and out_valid %0.3f ns after their pin edges)",
                   word_index, closing_edge, sample_edge, sample_edge - closing_edge, closing_delay, valid_rise_ns);
          frames++;
          closing_edge = -1;
        end
        word_index++;
      end
    end
    sample_edge++;
  end

  final
    $display("frame_probe: %0d frames, %0d releases without a swap, %0d closing releases without a first word",
             frames, other_releases, lost_frames);

endmodule
