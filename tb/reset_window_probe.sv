// ==========================================================================
// reset_window_probe.sv : lane entries counted around lane and core resets
// ==========================================================================

module reset_window_probe;
  import peebles_pkg::*;

  localparam logic [19:0] IDLE_WORD  = 20'hA257C;
  localparam logic [19:0] ERROR_WORD = 20'h00000;

  real   core_period;
  real   core_phase;
  real   event_time;
  string mode;

  logic        core_clk   = 1'b0;
  logic        lane_clk   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_lane_n = 1'b0;
  logic        core_reset_n;
  logic [19:0] lane_rxd   = IDLE_WORD;

  logic [3:0]                 read_enable;
  logic [3:0]                 entry_valid;
  logic [3:0][1:0]            entry_kind;
  logic [3:0]                 entry_lost;
  logic [3:0][EVENT_BITS-1:0] entry_data;
  logic [3:0]                 lane_in_reset;
  logic [3:0]                 event_valid;
  logic [3:0][EVENT_BITS-1:0] event_data;
  logic                       marker_release;
  logic [3:0]                 aligned;
  logic [3:0]                 code_error;
  logic [3:0]                 misalign;
  logic [3:0]                 marker_reject;
  logic [3:0]                 buffer_lost;

  initial begin
    if (!$value$plusargs("core_period=%f", core_period)) core_period = 9.259;
    if (!$value$plusargs("core_phase=%f", core_phase)) core_phase = 1.0;
    if (!$value$plusargs("event_time=%f", event_time)) event_time = 2000.0;
    if (!$value$plusargs("mode=%s", mode)) mode = "lane";
  end

  // --------------------------------------------------------------------------
  // Clocks, lane edges at 8 + 16k ns
  // --------------------------------------------------------------------------
  initial begin
    #8;
    forever begin
      lane_clk = 1'b1;
      #8;
      lane_clk = 1'b0;
      #8;
    end
  end

  initial begin
    #(0.001 + core_phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Lane 0 and the deskew
  // --------------------------------------------------------------------------
  reset_synchronizer u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (rst_core_n),
    .scan_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  lane_receiver u_lane (
    .lane_clock       (lane_clk),
    .lane_reset_n     (rst_lane_n),
    .lane_rxd         (lane_rxd),
    .core_clock       (core_clk),
    .core_reset_n     (core_reset_n),
    .core_reset_pin_n (rst_core_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .read_enable      (read_enable[0]),
    .entry_valid      (entry_valid[0]),
    .entry_kind       (entry_kind[0]),
    .entry_lost       (entry_lost[0]),
    .entry_data       (entry_data[0]),
    .lane_in_reset    (lane_in_reset[0])
  );

  assign entry_valid[3:1]   = '0;
  assign entry_kind[3:1]    = '0;
  assign entry_lost[3:1]    = '0;
  assign entry_data[3:1]    = '0;
  assign lane_in_reset[3:1] = '0;

  lane_deskew u_deskew (
    .core_clock     (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (1'b0),
    .entry_valid    (entry_valid),
    .entry_kind     (entry_kind),
    .entry_lost     (entry_lost),
    .entry_data     (entry_data),
    .lane_in_reset  (lane_in_reset),
    .read_enable    (read_enable),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .marker_release (marker_release),
    .aligned        (aligned),
    .code_error     (code_error),
    .misalign       (misalign),
    .marker_reject  (marker_reject),
    .buffer_lost    (buffer_lost)
  );

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------
  // Idle words lock the aligner. Every error word after them is one entry,
  // so the entries counted are those of a run of sampling edges.
  int  lane_cycles      = 0;
  real error_end_time   = 1.0e9;
  real first_error_edge = -1.0;
  real first_idle_edge  = -1.0;
  int  errors_counted   = 0;

  always @(negedge lane_clk) begin
    lane_cycles++;
    lane_rxd <= (lane_cycles > 60 && $realtime < error_end_time) ? ERROR_WORD : IDLE_WORD;
  end

  always @(posedge lane_clk) begin
    if (lane_rxd == ERROR_WORD && first_error_edge < 0.0) first_error_edge = $realtime;
    if (lane_rxd == IDLE_WORD && first_error_edge >= 0.0 && first_idle_edge < 0.0) first_idle_edge = $realtime;
  end

  always @(posedge core_clk) begin
    if (code_error[0]) errors_counted++;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // lane: rst_lane_n falls at event_time, and the result is the time from the
  // last counted entry's sampling edge to the fall. core: rst_core_n rises at
  // event_time, and the result is the time from the rise to the first
  // counted entry's sampling edge.
  initial begin
    #50;
    rst_lane_n = 1'b1;
    if (mode == "lane") begin
      #50;
      rst_core_n = 1'b1;
      #(event_time - 100.0);
      rst_lane_n = 1'b0;
      #400;
      $display("RESULT lane %0.3f %0.3f %0d %0.3f", core_period, event_time, errors_counted,
               event_time - (first_error_edge + 16.0 * (errors_counted - 1)));
    end else begin
      error_end_time = event_time + 500.0;
      #(event_time - 50.0);
      rst_core_n = 1'b1;
      #1000;
      $display("RESULT core %0.3f %0.3f %0d %0.3f", core_period, event_time, errors_counted,
               first_idle_edge - 16.0 * errors_counted - event_time);
    end
    $finish;
  end

endmodule
