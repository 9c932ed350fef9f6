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

  // 28 cycles hold 12 lane cycles of skew and the pointer synchronizers'
  // spread at 125 MHz as well as at 108 MHz. A lane holding its marker
  // meanwhile takes at most 16.2 lane words at 108 MHz and 14 at 125 MHz,
  // which fill 9 and 8 of its 16 entries.
  localparam logic [4:0] WINDOW_LAST = 5'd27;

  function automatic logic [2:0] count_lanes(input logic [3:0] lanes);
    count_lanes = 3'(lanes[0]) + 3'(lanes[1]) + 3'(lanes[2]) + 3'(lanes[3]);
  endfunction

  logic [3:0] holding;
  logic [3:0] active;
  logic       window_closing;
  logic       closing_next;
  logic       release_now;
  logic       reject_now;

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

    logic [4:0] write_next;
    logic [4:0] read_next;

    assign write_next = lane_in_reset[lane] ? 5'd0 : write_pointer + 5'(store);
    assign read_next  = lane_in_reset[lane] ? 5'd0 : read_pointer + 5'(pop);

    always_ff @(posedge core_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        write_pointer <= 5'd0;
        read_pointer  <= 5'd0;
      end else begin
        write_pointer <= write_next;
        read_pointer  <= read_next;
      end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // One register per slot on its own gated clock, gathered into a packed
    // vector so that no tool takes it for a memory.
    logic [15:0][EVENT_BITS+1:0] slots;
    logic [15:0]                 slot_marker;

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      logic                  slot_clock;
      logic [EVENT_BITS+1:0] content;

      clock_gate u_gate (
        .clock       (core_clock),
        .enable      (store & (write_pointer[3:0] == 4'(slot))),
        .scan_en     (scan_en),
        .gated_clock (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        content <= {entry_kind[lane], entry_data[lane]};
      end

      assign slots[slot] = content;

      assign slot_marker[slot] = slots[slot][EVENT_BITS+1:EVENT_BITS] == ENTRY_MARKER;
    end

    // ------------------------------------------------------------------------
    // Head entry
    // ------------------------------------------------------------------------

    logic [1:0]            head_kind;
    logic [EVENT_BITS-1:0] head_data;
    logic                  head_valid;
    logic                  head_marker;
    logic                  next_marker;
    logic                  take;

    assign {head_kind, head_data} = slots[read_pointer[3:0]];
    assign head_valid             = !fifo_empty & !lane_in_reset[lane];

    // A marker at the head is flagged one cycle ahead, from the next
    // pointers, so that the window decision starts from a register. An entry
    // stored into the slot that becomes the head is taken from the input.
    always_comb begin
      if (store && write_pointer[3:0] == read_next[3:0]) begin
        next_marker = entry_kind[lane] == ENTRY_MARKER;
      end else begin
        next_marker = slot_marker[read_next[3:0]];
      end
    end

    always_ff @(posedge core_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        head_marker <= 1'b0;
      end else begin
        head_marker <= (write_next != read_next) & next_marker;
      end
    end

    // Each lane keeps its own copy of the closing flag, so that the flag
    // does not cross the lane strip ahead of the pointer update.
    logic lane_closing;

    always_ff @(posedge core_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        lane_closing <= 1'b0;
      end else begin
        lane_closing <= closing_next;
      end
    end

    // Markers wait for the decision. Nothing else moves in the last window
    // cycle, so no event leaves in the release cycle.
    assign holding[lane] = head_marker & !lane_in_reset[lane];
    assign take          = head_valid & !head_marker & !lane_closing;
    assign pop           = take | (lane_closing & holding[lane]);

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

    // ------------------------------------------------------------------------
    // Lane state at the decision
    // ------------------------------------------------------------------------

    // Kept with the lane, so that only the release and reject strobes cross
    // the lane strip after the majority vote.
    logic lane_aligned;
    logic lane_misalign;
    logic lane_reject;

    always_ff @(posedge core_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        lane_aligned  <= 1'b0;
        lane_misalign <= 1'b0;
        lane_reject   <= 1'b0;
      end else begin
        lane_aligned  <= (release_now ? holding[lane] : lane_aligned) & !lane_in_reset[lane];
        lane_misalign <= release_now & active[lane] & !holding[lane];
        lane_reject   <= reject_now & holding[lane];
      end
    end

    assign aligned[lane]       = lane_aligned;
    assign misalign[lane]      = lane_misalign;
    assign marker_reject[lane] = lane_reject;
  end

  // ==========================================================================
  // Marker window
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Window timer
  // --------------------------------------------------------------------------

  logic       window_open;
  logic [4:0] window_count;

  // closing is registered from the cycle before the last
  assign closing_next = window_open & (window_count == WINDOW_LAST - 5'd1);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      window_open    <= 1'b0;
      window_count   <= 5'd0;
      window_closing <= 1'b0;
    end else begin
      window_closing <= closing_next;
      if (window_open) begin
        window_open  <= !window_closing;
        window_count <= window_count + 5'd1;
      end else if (|holding) begin
        window_open  <= 1'b1;
        window_count <= 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [2:0] active_count;
  logic [2:0] agree_count;
  logic       accept;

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
    end else begin
      marker_release <= release_now;
    end
  end

endmodule
