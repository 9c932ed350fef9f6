// ==========================================================================
// reset_xcheck_tb.sv : four-state reset check of the control outputs
// ==========================================================================

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    LANES          = 4;
  localparam int    LANE_WORDS_MAX = 1 << 16;
  localparam int    RING_MAX       = 1 << 15;
  localparam int    REPORTS_MAX    = 10;
  localparam int    ARM_EDGES      = 3;
  localparam real   LANE_PERIOD    = 16.0;
  localparam real   RING_PERIOD    = 40.0;
  localparam real   RING_PHASE     = 20.0;
  localparam real   LANE_PHASE [4] = '{3.0, 5.5, 8.0, 10.5};

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic             core_clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;
  logic [19:0]      lane_rxd [LANES];
  logic             rst_core_n = 1'b0;
  logic             rst_ring_n = 1'b0;
  logic [LANES-1:0] rst_lane_n = '0;
  logic             out_valid;
  logic [63:0]      out_data;
  logic             ring_in_valid;
  logic [7:0]       ring_in_data;
  logic             ring_out_valid;
  logic [7:0]       ring_out_data;
  logic [11:0]      scan_out;

  peebles_hist dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .lane0_clk      (lane_clk[0]),
    .lane1_clk      (lane_clk[1]),
    .lane2_clk      (lane_clk[2]),
    .lane3_clk      (lane_clk[3]),
    .lane0_rxd      (lane_rxd[0]),
    .lane1_rxd      (lane_rxd[1]),
    .lane2_rxd      (lane_rxd[2]),
    .lane3_rxd      (lane_rxd[3]),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .rst_lane0_n    (rst_lane_n[0]),
    .rst_lane1_n    (rst_lane_n[1]),
    .rst_lane2_n    (rst_lane_n[2]),
    .rst_lane3_n    (rst_lane_n[3]),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The core period is that of the speed grade under test, and the core
  // clock first rises half a period in.
  real   core_period;
  string period_text;

  initial begin
    if (!$value$plusargs("core_period_ns=%s", period_text)) begin
      $display("RESET XCHECK FAIL");
      $fatal(1, "no +core_period_ns given");
    end
    core_period = period_text.atoreal();
    $display("reset_xcheck: core period %0.3f ns", core_period);
    #(core_period / 2);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period / 2);
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(LANE_PHASE[lane]);
      forever begin
        lane_clk[lane] = 1'b1;
        #(LANE_PERIOD / 2);
        lane_clk[lane] = 1'b0;
        #(LANE_PERIOD / 2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Traffic from a generated case
  // --------------------------------------------------------------------------

  // The lane words and ring bytes of a case give frames, events and ring
  // packets around the resets. Nothing is compared against the case's
  // expected files, because the resets below are not the case's own.
  string       case_folder;
  logic [19:0] lane_words [LANES][LANE_WORDS_MAX];
  logic [8:0]  ring_entries [RING_MAX];

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/workload";
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < LANE_WORDS_MAX; index++) begin
        lane_words[lane][index] = 'x;
      end
      $readmemh($sformatf("%s/lane%0d.hex", case_folder, lane), lane_words[lane]);
    end
    for (int index = 0; index < RING_MAX; index++) begin
      ring_entries[index] = 9'h000;
    end
    $readmemh($sformatf("%s/ring_in.hex", case_folder), ring_entries);
  end

  // Lane data is unknown while its reset pin is low. Each word is driven half
  // a period ahead of the rising edge that samples it, and again at once when
  // the pin changes.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_data
    int          edge_count = 0;
    logic [19:0] last_word  = 20'h0;

    always @(posedge lane_clk[lane]) begin
      edge_count <= edge_count + 1;
    end

    always @(negedge lane_clk[lane] or rst_lane_n[lane]) begin
      if (edge_count < LANE_WORDS_MAX && !$isunknown(lane_words[lane][edge_count])) begin
        last_word = lane_words[lane][edge_count];
      end
      lane_rxd[lane] = rst_lane_n[lane] ? last_word : 'x;
    end
  end

  // Ring data is unknown whenever valid is low. Valid is unknown as well while
  // the ring reset pin is low, and after the release the ring input waits for
  // an idle entry, so that no packet starts in the middle.
  int   ring_edge_count = 0;
  logic ring_resumed    = 1'b0;

  always @(posedge ring_clk) begin
    ring_edge_count <= ring_edge_count + 1;
  end

  always @(negedge ring_clk or rst_ring_n) begin
    logic [8:0] entry;
    entry = ring_edge_count < RING_MAX ? ring_entries[ring_edge_count] : 9'h000;
    if (!rst_ring_n) begin
      ring_resumed = 1'b0;
    end else if (!entry[8]) begin
      ring_resumed = 1'b1;
    end
    if (!rst_ring_n) begin
      ring_in_valid = 'x;
      ring_in_data  = 'x;
    end else if (ring_resumed && entry[8]) begin
      ring_in_valid = 1'b1;
      ring_in_data  = entry[7:0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = 'x;
    end
  end

  // --------------------------------------------------------------------------
  // Checks at every sampled edge
  // --------------------------------------------------------------------------

  int core_edges     = 0;
  int ring_edges     = 0;
  int unknown_count  = 0;
  int out_words      = 0;
  int ring_bytes     = 0;
  string phase_name  = "power-up";

  function automatic void report_unknown(string what);
    unknown_count++;
    if (unknown_count <= REPORTS_MAX) begin
      $display("UNKNOWN %s at %0.3f ns during %s", what, $realtime, phase_name);
    end
  endfunction

  // Every reset pin is low from time 0, so both outputs must be known from the
  // third edge of their clock on.
  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges >= ARM_EDGES) begin
      if ($isunknown(out_valid)) begin
        report_unknown("out_valid");
      end else if (out_valid) begin
        out_words++;
        if ($isunknown(out_data)) begin
          report_unknown("out_data with out_valid high");
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= ARM_EDGES) begin
      if ($isunknown(ring_out_valid)) begin
        report_unknown("ring_out_valid");
      end else if (ring_out_valid) begin
        ring_bytes++;
        if ($isunknown(ring_out_data)) begin
          report_unknown("ring_out_data with ring_out_valid high");
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  // Pins are released at a falling edge of their own clock, half a period
  // away from the edges that sample them.
  task automatic release_core();
    @(negedge core_clk);
    rst_core_n = 1'b1;
  endtask

  task automatic release_ring();
    @(negedge ring_clk);
    rst_ring_n = 1'b1;
  endtask

  task automatic release_lane(int lane);
    @(negedge lane_clk[lane]);
    rst_lane_n[lane] = 1'b1;
  endtask

  task automatic hold_time(real until_ns);
    if ($realtime < until_ns) begin
      #(until_ns - $realtime);
    end
  endtask

  initial begin
    // Power-up, every pin low from time 0, released ring first
    phase_name = "power-up";
    hold_time(300.0);
    release_ring();
    hold_time(500.0);
    release_core();
    for (int lane = 0; lane < LANES; lane++) begin
      hold_time(700.0 + 200.0 * lane);
      release_lane(lane);
    end

    // Ring reset alone, while the configuration is written
    hold_time(3_000.0);
    phase_name = "rst_ring_n alone, configuration writes";
    rst_ring_n = 1'b0;
    #(200.0);
    release_ring();

    // Each lane reset alone, in mid-traffic
    for (int lane = 0; lane < LANES; lane++) begin
      hold_time(35_000.0 + 3_000.0 * lane);
      phase_name = $sformatf("rst_lane%0d_n alone", lane);
      rst_lane_n[lane] = 1'b0;
      #(400.0 + 37.0 * lane);
      release_lane(lane);
    end

    // Ring reset alone, during the status handshake after the first record
    hold_time(46_800.0);
    phase_name = "rst_ring_n alone, status handshake";
    rst_ring_n = 1'b0;
    #(300.0);
    release_ring();

    // Core reset alone, during the raw output of a frame
    hold_time(58_000.0);
    phase_name = "rst_core_n alone";
    rst_core_n = 1'b0;
    #(400.0);
    release_core();

    // Every pin low together, released lanes first
    hold_time(120_000.0);
    phase_name = "all resets, lanes released first";
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_lane_n = '0;
    #(500.0);
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      release_lane(lane);
      #(90.0);
    end
    release_core();
    #(150.0);
    release_ring();

    hold_time(130_000.0);
    $display("reset_xcheck: %0d core edges, %0d ring edges, %0d output words, %0d ring bytes, %0d unknown",
             core_edges, ring_edges, out_words, ring_bytes, unknown_count);
    if (unknown_count != 0 || out_words == 0 || ring_bytes == 0) begin
      $display("RESET XCHECK FAIL");
      $fatal(1, "unknown control outputs after reset, or no traffic seen");
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
