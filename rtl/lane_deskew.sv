// ==========================================================================
// lane_deskew.sv : per-lane deskew FIFOs and the frame marker window
// ==========================================================================

module lane_deskew
  import peebles_pkg::*;
(
  input  logic                        core_clock,
  input  logic                        core_reset_n,
  input  logic                        scan_en,
  input  logic [3:0]                  entry_valid,
  input  logic [3:0][1:0]             entry_kind,
  input  logic [3:0]                  entry_lost,
  input  logic [3:0][EVENT_BITS-1:0]  entry_data,
  input  logic [3:0]                  lane_in_reset,
  output logic [3:0]                  read_enable,
  output logic [3:0]                  event_valid,
  output logic [3:0][EVENT_BITS-1:0]  event_data,
  output logic                        marker_release,
  output logic [3:0]                  aligned,
  output logic [3:0]                  code_error,
  output logic [3:0]                  misalign,
  output logic [3:0]                  marker_reject,
  output logic [3:0]                  buffer_lost
);

  localparam logic [4:0] WINDOW_LAST = 5'd23;

  function automatic logic [2:0] count_lanes(input logic [3:0] lanes);
    count_lanes = 3'(lanes[0]) + 3'(lanes[1]) + 3'(lanes[2]) + 3'(lanes[3]);
  endfunction

  logic [3:0] holding;
  logic       window_closing;

  // ==========================================================================
  // Deskew FIFO per lane
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic       fifo_empty;
    logic       fifo_full;
    logic       store;
    logic       pop;

    assign fifo_empty = write_pointer == read_pointer;
    assign fifo_full  = write_pointer == {~read_pointer[4], read_pointer[3:0]};

    // A lane in reset is emptied, and its buffer entries are read and dropped
    assign read_enable[lane] = entry_valid[lane] & (lane_in_reset[lane] | !fifo_full);
    assign store             = entry_valid[lane] & !lane_in_reset[lane] & !fifo_full;

    always_ff @(posedge core_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        write_pointer <= 5'd0;
        read_pointer  <= 5'd0;
      end else if (lane_in_reset[lane]) begin
        write_pointer <= 5'd0;
        read_pointer  <= 5'd0;
      end else begin
        write_pointer <= write_pointer + 5'(store);
        read_pointer  <= read_pointer + 5'(pop);
      end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic [EVENT_BITS+1:0] slots [16];

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      logic slot_clock;

      clock_gate u_gate (
        .clock       (core_clock),
        .enable      (store & (write_pointer[3:0] == 4'(slot))),
        .scan_en     (scan_en),
        .gated_clock (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slots[slot] <= {entry_kind[lane], entry_data[lane]};
      end
    end

    // ------------------------------------------------------------------------
    // Head entry
    // ------------------------------------------------------------------------

    logic [1:0]            head_kind;
    logic [EVENT_BITS-1:0] head_data;
    logic                  head_valid;
    logic                  take;

    assign {head_kind, head_data} = slots[read_pointer[3:0]];
    assign head_valid             = !fifo_empty & !lane_in_reset[lane];

    // Markers wait for the decision. Nothing else moves in the last window
    // cycle, so no event leaves in the release cycle.
    assign holding[lane] = head_valid & (head_kind == ENTRY_MARKER);
    assign take          = head_valid & (head_kind != ENTRY_MARKER) & !window_closing;
    assign pop           = take | (window_closing & holding[lane]);

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        event_valid[lane] <= 1'b0;
        code_error[lane]  <= 1'b0;
        buffer_lost[lane] <= 1'b0;
      end else begin
        event_valid[lane] <= take & (head_kind == ENTRY_EVENT) & aligned[lane];
        code_error[lane]  <= take & (head_kind == ENTRY_CODE_ERROR);
        buffer_lost[lane] <= read_enable[lane] & entry_lost[lane];
      end
    end

    always_ff @(posedge core_clock) begin
      event_data[lane] <= head_data;
    end
  end

  // ==========================================================================
  // Marker window
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Window timer
  // --------------------------------------------------------------------------

  logic       window_open;
  logic [4:0] window_count;

  assign window_closing = window_open & (window_count == WINDOW_LAST);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      window_open  <= 1'b0;
      window_count <= 5'd0;
    end else if (window_open) begin
      window_open  <= !window_closing;
      window_count <= window_count + 5'd1;
    end else if (|holding) begin
      window_open  <= 1'b1;
      window_count <= 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [3:0] active;
  logic [2:0] active_count;
  logic [2:0] agree_count;
  logic       accept;
  logic       release_now;
  logic       reject_now;

  assign active       = aligned & ~lane_in_reset;
  assign active_count = count_lanes(active);
  assign agree_count  = count_lanes(active & holding);

  // Any marker with no aligned lane, else a majority of the aligned lanes
  assign accept      = (active == 4'd0) ? (holding != 4'd0) : ({agree_count, 1'b0} > {1'b0, active_count});
  assign release_now = window_closing & accept;
  assign reject_now  = window_closing & !accept;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      marker_release <= 1'b0;
      aligned        <= 4'd0;
      misalign       <= 4'd0;
      marker_reject  <= 4'd0;
    end else begin
      marker_release <= release_now;
      aligned        <= (release_now ? holding : aligned) & ~lane_in_reset;
      misalign       <= release_now ? (active & ~holding) : 4'd0;
      marker_reject  <= reject_now ? holding : 4'd0;
    end
  end

endmodule
