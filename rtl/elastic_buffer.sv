// ==========================================================================
// elastic_buffer.sv : dual-clock FIFO from a lane into the core
// ==========================================================================

module elastic_buffer
  import peebles_pkg::EVENT_BITS;
(
  input  logic                  lane_clock,
  input  logic                  core_clock,
  input  logic                  core_reset_n,
  input  logic                  core_reset_pin_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic                  write_valid,
  input  logic [1:0]            write_kind,
  input  logic [EVENT_BITS-1:0] write_data,
  input  logic                  read_enable,
  output logic                  entry_valid,
  output logic [1:0]            entry_kind,
  output logic                  entry_lost,
  output logic [EVENT_BITS-1:0] entry_data
);

  // Gray pointers and two-flop synchronizers follow the lecture "Multiple
  // clock domains". The lane reset does not reach this module, because the
  // core must never see the write pointer jump.

  // ==========================================================================
  // Write half, lane clock
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Core reset in the lane domain
  // --------------------------------------------------------------------------

  logic write_reset_n;

  reset_synchronizer u_write_reset_sync (
    .clock       (lane_clock),
    .reset_in_n  (core_reset_pin_n),
    .scan_mode   (scan_mode),
    .reset_out_n (write_reset_n)
  );

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  logic [3:0] read_gray;
  logic [3:0] read_gray_lane;
  logic [2:0] write_address;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic       buffer_full;
  logic       write_accept;
  logic       loss_pending;

  synchronizer #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_read_gray_sync (
    .clock    (lane_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_lane)
  );

  // The top bit of a Gray count equals the binary one
  assign buffer_full       = write_gray == {~read_gray_lane[3:2], read_gray_lane[1:0]};
  assign write_accept      = write_valid & !buffer_full;
  assign write_binary_next = {write_gray[3], write_address} + 4'(write_accept);

  always_ff @(posedge lane_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_address <= 3'd0;
      write_gray    <= 4'd0;
    end else begin
      write_address <= write_binary_next[2:0];
      write_gray    <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Lost entries flag the next entry written
  always_ff @(posedge lane_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      loss_pending <= 1'b0;
    end else if (write_valid) begin
      loss_pending <= buffer_full;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Storage is one register per entry on its own gated clock, gathered into
  // a packed vector so that no tool takes it for a memory.
  logic [7:0][EVENT_BITS+2:0] entries;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic                  entry_clock;
    logic [EVENT_BITS+2:0] entry;

    clock_gate u_gate (
      .clock       (lane_clock),
      .enable      (write_accept & (write_address == 3'(index))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {write_kind, loss_pending, write_data};
    end

    assign entries[index] = entry;
  end

  // ==========================================================================
  // Read half, core clock
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  logic [3:0] write_gray_core;
  logic [2:0] read_address;
  logic [3:0] read_binary_next;
  logic       buffer_empty;
  logic       load_entry;

  synchronizer #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_write_gray_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  assign buffer_empty     = read_gray == write_gray_core;
  assign load_entry       = !buffer_empty & (!entry_valid | read_enable);
  assign read_binary_next = {read_gray[3], read_address} + 4'(load_entry);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_address <= 3'd0;
      read_gray    <= 4'd0;
      entry_valid  <= 1'b0;
    end else begin
      read_address <= read_binary_next[2:0];
      read_gray    <= read_binary_next ^ (read_binary_next >> 1);
      entry_valid  <= load_entry | (entry_valid & !read_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The entry under the read pointer has been stable since the write pointer
  // that shows it left the lane domain, so it is taken without a synchronizer.
  logic output_clock;

  clock_gate u_output_gate (
    .clock       (core_clock),
    .enable      (load_entry),
    .scan_en     (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {entry_kind, entry_lost, entry_data} <= entries[read_address];
  end

endmodule
