// ==========================================================================
// ring_timing_probe.sv : configuration take and status copy in ring cycles
// ==========================================================================

module ring_timing_probe;
  import peebles_pkg::*;

  localparam real RING_PERIOD = 40.0;

  real   core_period;
  real   core_phase;
  real   time_a;
  real   time_b;
  real   pulse;
  string mode;

  logic       core_clk   = 1'b0;
  logic       ring_clk   = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_ring_n = 1'b0;
  logic       core_reset_n;
  logic       ring_reset_n;
  logic       ring_power_reset_n;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = 8'd0;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  config_t    config_current;
  logic       config_taken;
  status_t    status          = '0;
  logic       status_snapshot = 1'b0;

  initial begin
    if (!$value$plusargs("core_period=%f", core_period)) core_period = 9.259;
    if (!$value$plusargs("core_phase=%f", core_phase)) core_phase = 1.0;
    if (!$value$plusargs("time_a=%f", time_a)) time_a = 1200.0;
    if (!$value$plusargs("time_b=%f", time_b)) time_b = 1200.0;
    if (!$value$plusargs("pulse=%f", pulse)) pulse = 30.0;
    if (!$value$plusargs("mode=%s", mode)) mode = "power";
  end

  // --------------------------------------------------------------------------
  // Clocks, ring edges at 20 + 40k ns
  // --------------------------------------------------------------------------
  initial begin
    #20;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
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
  // Resets as at the top level, and the ring node
  // --------------------------------------------------------------------------
  reset_synchronizer u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (rst_core_n),
    .scan_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_ring_reset_sync (
    .clock       (ring_clk),
    .reset_in_n  (rst_ring_n),
    .scan_mode   (1'b0),
    .reset_out_n (ring_reset_n)
  );

  reset_synchronizer u_ring_power_reset_sync (
    .clock       (ring_clk),
    .reset_in_n  (rst_ring_n | rst_core_n),
    .scan_mode   (1'b0),
    .reset_out_n (ring_power_reset_n)
  );

  config_ring u_ring (
    .ring_clock         (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_power_reset_n (ring_power_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_clock         (core_clk),
    .core_reset_n       (core_reset_n),
    .config_current     (config_current),
    .config_taken       (config_taken),
    .status             (status),
    .status_snapshot    (status_snapshot),
    .scan_en            (1'b0)
  );

  // --------------------------------------------------------------------------
  // Observed times
  // --------------------------------------------------------------------------
  real taken_time = -1.0;
  real copy_time  = -1.0;
  real word_time  = -1.0;

  always @(posedge config_taken) taken_time = $realtime;

  always @(u_ring.status_copy.frame_errors) begin
    if (u_ring.status_copy.frame_errors == 8'h5A && copy_time < 0.0) copy_time = $realtime;
  end

  task automatic commit_packet;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h80;
    @(negedge ring_clk);
    ring_in_data  = 8'h01;
    @(negedge ring_clk);
    ring_in_data  = 8'h01;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  // power:  both pins low from time 0, rst_ring_n rises at time_a and
  //         rst_core_n at time_b
  // core:   a commit packet from about time_a, rst_core_n low at time_b for
  //         pulse ns
  // both:   rst_core_n low at time_a and rst_ring_n low at time_b, each for
  //         pulse ns
  // status: the snapshot is high in the core cycle that starts at the first
  //         core edge after time_a, two cycles ahead of record word 0
  real later;

  initial begin
    if (mode == "power") begin
      fork
        begin
          #(time_a);
          rst_ring_n = 1'b1;
        end
        begin
          #(time_b);
          rst_core_n = 1'b1;
        end
      join
      later = (time_a > time_b) ? time_a : time_b;
      #2000;
      $display("RESULT power %0.3f %0.3f %0.3f", core_period, later, taken_time);
    end else if (mode == "core") begin
      #100;
      rst_ring_n = 1'b1;
      rst_core_n = 1'b1;
      fork
        begin
          #(time_a - 140.0);
          commit_packet();
        end
        begin
          #(time_b - 100.0);
          rst_core_n = 1'b0;
          taken_time = -1.0;
          #(pulse);
          rst_core_n = 1'b1;
        end
      join
      later = time_b + pulse;
      #2000;
      $display("RESULT core %0.3f %0.3f %0.3f", core_period, later, taken_time);
    end else if (mode == "both") begin
      #100;
      rst_ring_n = 1'b1;
      rst_core_n = 1'b1;
      fork
        begin
          #(time_a - 100.0);
          rst_core_n = 1'b0;
          taken_time = -1.0;
          #(pulse);
          rst_core_n = 1'b1;
        end
        begin
          #(time_b - 100.0);
          rst_ring_n = 1'b0;
          #(pulse);
          rst_ring_n = 1'b1;
        end
      join
      later = ((time_a > time_b) ? time_a : time_b) + pulse;
      #2000;
      $display("RESULT both %0.3f %0.3f %0.3f", core_period, later, taken_time);
    end else begin
      #100;
      rst_ring_n = 1'b1;
      rst_core_n = 1'b1;
      #(time_a - 100.0);
      @(posedge core_clk);
      status.frame_errors <= 8'h5A;
      status_snapshot     <= 1'b1;
      word_time = $realtime + 2.0 * core_period;
      @(posedge core_clk);
      status_snapshot <= 1'b0;
      #1000;
      // Cycle 0 is the ring cycle in which record word 0 appears
      $display("RESULT status %0.3f %0.3f %0d", core_period, word_time,
               $rtoi((copy_time - 20.0) / RING_PERIOD + 0.5) - $rtoi($floor((word_time - 20.0) / RING_PERIOD)));
    end
    $finish;
  end

endmodule
