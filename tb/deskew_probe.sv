// ==========================================================================
// deskew_probe.sv : deskew entries, departures and decisions logged
// ==========================================================================

module deskew_probe
  import peebles_pkg::*;
(
  input logic                       core_clock,
  input logic                       core_reset_n,
  input logic [3:0]                 entry_valid,
  input logic [3:0][1:0]            entry_kind,
  input logic [3:0][EVENT_BITS-1:0] entry_data,
  input logic [3:0]                 read_enable,
  input logic [3:0]                 lane_in_reset,
  input logic [3:0]                 holding,
  input logic                       window_closing,
  input logic                       release_now,
  input logic [3:0]                 aligned,
  input logic [3:0]                 take,
  input logic [3:0][1:0]            head_kind,
  input logic [3:0][EVENT_BITS-1:0] head_data
);

  // Entries are logged in the cycle the deskew stores them, which the
  // interface counts as the cycle they reach their head, and events again
  // in the cycle they leave, counted if their lane is aligned.
  always @(posedge core_clock) begin
    if (core_reset_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (entry_valid[lane] && read_enable[lane] && !lane_in_reset[lane]) begin
          if (entry_kind[lane] == ENTRY_MARKER)
            $display("PROBE %0t enter %0d marker", $time, lane);
          else if (entry_kind[lane] == ENTRY_EVENT)
            $display("PROBE %0t enter %0d event %05h", $time, lane, entry_data[lane]);
        end
        if (take[lane] && head_kind[lane] == ENTRY_EVENT)
          $display("PROBE %0t leave %0d event %05h %s", $time, lane, head_data[lane],
                   aligned[lane] ? "counted" : "dropped");
      end
      if (window_closing)
        $display("PROBE %0t decide %0d holding %b aligned %b", $time, release_now, holding, aligned);
    end
  end

endmodule

// The take and head of each lane live in the deskew's generate blocks
bind lane_deskew deskew_probe u_probe (
  .take      ({g_lane[3].take, g_lane[2].take, g_lane[1].take, g_lane[0].take}),
  .head_kind ({g_lane[3].head_kind, g_lane[2].head_kind, g_lane[1].head_kind, g_lane[0].head_kind}),
  .head_data ({g_lane[3].head_data, g_lane[2].head_data, g_lane[1].head_data, g_lane[0].head_data}),
  .*
);
