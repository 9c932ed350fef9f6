// ==========================================================================
// status_counters.sv : saturating lane and frame status counters
// ==========================================================================

module status_counters
  import peebles_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic [3:0]  code_error,
  input  logic [3:0]  misalign,
  input  logic [3:0]  marker_reject,
  input  logic [3:0]  buffer_lost,
  input  logic [3:0]  queue_drop,
  input  logic [3:0]  aligned,
  input  logic        frame_opened,
  input  logic        frame_error,

  output status_t     status,
  output logic        frame_lost
);

  logic [3:0][8:0] drop_sum;

  // Per-lane counters
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      drop_sum[lane] = {1'b0, status.drops[lane]} + 9'(buffer_lost[lane]) + 9'(queue_drop[lane]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status.code_errors    <= '0;
      status.misalign       <= '0;
      status.marker_rejects <= '0;
      status.drops          <= '0;
      status.lane_aligned   <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (code_error[lane] && (status.code_errors[lane] != 8'hFF)) begin
          status.code_errors[lane] <= status.code_errors[lane] + 8'd1;
        end
        if (misalign[lane] && (status.misalign[lane] != 8'hFF)) begin
          status.misalign[lane] <= status.misalign[lane] + 8'd1;
        end
        if (marker_reject[lane] && (status.marker_rejects[lane] != 8'hFF)) begin
          status.marker_rejects[lane] <= status.marker_rejects[lane] + 8'd1;
        end
        if (drop_sum[lane][8]) begin
          status.drops[lane] <= 8'hFF;
        end else begin
          status.drops[lane] <= drop_sum[lane][7:0];
        end
      end
      status.lane_aligned <= aligned;
    end
  end

  // Losses of the open and the closed frame
  logic loss;
  logic open_lost;

  assign loss = |{buffer_lost, queue_drop};

  // A queue loss comes three cycles after its event left the deskew, so
  // the closed frame takes losses up to the cycle of frame_opened.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      open_lost  <= 1'b0;
      frame_lost <= 1'b0;
    end else begin
      open_lost <= !frame_opened & (open_lost | loss);
      if (frame_opened) begin
        frame_lost <= open_lost | loss;
      end
    end
  end

  // Frame counters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status.frame_count  <= '0;
      status.frame_errors <= '0;
    end else begin
      if (frame_opened && (status.frame_count != 16'hFFFF)) begin
        status.frame_count <= status.frame_count + 16'd1;
      end
      if (frame_error && (status.frame_errors != 8'hFF)) begin
        status.frame_errors <= status.frame_errors + 8'd1;
      end
    end
  end

endmodule
