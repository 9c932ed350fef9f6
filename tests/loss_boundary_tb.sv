// ==========================================================================
// loss_boundary_tb.sv : events-lost bit at frame boundaries
// ==========================================================================

module loss_boundary_tb;

  import peebles_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     LANES        = 4;
  localparam real    PERIOD_NS    = 9.259;
  localparam longint FRAME        = 2100;
  localparam longint EARLY        = 1000;
  localparam longint CLEAR        = 700;
  localparam longint RECORD_CYCLE = 64 + 4096 / P + 640;
  localparam int     RAW_WORDS    = 1024;
  localparam int     FRAME_WORDS  = RAW_WORDS + 4;
  localparam logic [15:0] GATE    = 16'h00C8;
  localparam logic [15:0] COSINE  = 16'hF747;

  // Cycle 0 of a frame boundary is the release cycle, in which the deskew's
  // marker_release output is high. The deskew releases the held markers in
  // cycle t0 + 24 and carries the release in its output register in that
  // cycle, as it carries an event in cycle d. A loss counted in cycle c is
  // driven on buffer_lost or queue_drop in cycle c - 1, because DROPS takes
  // it at the edge that ends that cycle. A queue loss is then counted three
  // cycles after its event left the deskew (deskew d, steering d + 1, queue
  // d + 2).

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        marker_release = 1'b0;
  logic [3:0]  buffer_lost = '0;
  logic [3:0]  queue_drop = '0;
  config_t     config_current;

  logic        frame_open;
  logic        active_set;
  config_t     frame_config;
  config_t     process_config;
  logic [15:0] frame_number;
  logic [3:0]  frame_lanes;
  logic        clear_all;
  logic [8:0]  clear_address;
  logic        scan_read;
  logic [8:0]  scan_address;
  logic        scan_set;
  logic        scan_read_wavelength;
  logic        scan_valid;
  logic        scan_wavelength;
  logic        scan_first;
  logic        scan_last;
  logic        search_start;
  logic        record_start;
  logic        frame_opened;
  logic        frame_error;
  status_t     status;
  logic        frame_lost;
  logic        out_valid;
  logic [63:0] out_data;

  always_comb begin
    config_current            = '0;
    config_current.gate_start = GATE;
    config_current.tag_map    = 8'h09;
    config_current.cosine     = COSINE;
  end

  frame_control #(
    .P (P)
  ) u_frame (
    .clock                (clock),
    .reset_n              (reset_n),
    .scan_en              (1'b0),
    .marker_release       (marker_release),
    .aligned              (4'hF),
    .config_current       (config_current),
    .config_taken         (1'b1),
    .busy                 (2'b00),
    .frame_open           (frame_open),
    .active_set           (active_set),
    .frame_config         (frame_config),
    .process_config       (process_config),
    .frame_number         (frame_number),
    .frame_lanes          (frame_lanes),
    .clear_all            (clear_all),
    .clear_address        (clear_address),
    .scan_read            (scan_read),
    .scan_address         (scan_address),
    .scan_set             (scan_set),
    .scan_read_wavelength (scan_read_wavelength),
    .scan_valid           (scan_valid),
    .scan_wavelength      (scan_wavelength),
    .scan_first           (scan_first),
    .scan_last            (scan_last),
    .search_start         (search_start),
    .record_start         (record_start),
    .frame_opened         (frame_opened),
    .frame_error          (frame_error)
  );

  status_counters u_status (
    .clock         (clock),
    .reset_n       (reset_n),
    .code_error    (4'h0),
    .misalign      (4'h0),
    .marker_reject (4'h0),
    .buffer_lost   (buffer_lost),
    .queue_drop    (queue_drop),
    .aligned       (4'hF),
    .frame_opened  (frame_opened),
    .frame_error   (frame_error),
    .status        (status),
    .frame_lost    (frame_lost)
  );

  output_format u_output (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .process_config (process_config),
    .scan_bins      (64'd0),
    .scan_valid     (scan_valid),
    .record_start   (record_start),
    .frame_number   (frame_number),
    .frame_lanes    (frame_lanes),
    .noise_1064     (16'd0),
    .noise_532      (16'd0),
    .surface_bin    (11'd0),
    .surface_peak   (16'd0),
    .surface_valid  (1'b0),
    .seabed_bin     (11'd0),
    .seabed_peak    (16'd0),
    .seabed_valid   (1'b0),
    .slant_depth    (16'd0),
    .vertical_depth (16'd0),
    .track_position (24'd0),
    .track_velocity (24'd0),
    .track_valid    (1'b0),
    .window_low     (11'd0),
    .frame_lost     (frame_lost),
    .out_valid      (out_valid),
    .out_data       (out_data)
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  int failures = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    failures++;
  endfunction

  // --------------------------------------------------------------------------
  // Plan
  // --------------------------------------------------------------------------

  typedef struct {
    longint cycle;
    bit     opens;
  } release_t;

  typedef struct {
    longint     counted;
    logic [3:0] buffer;
    logic [3:0] queue;
    string      label;
  } loss_t;

  typedef struct {
    longint first;
    longint cycles;
  } reset_t;

  release_t releases [$];
  loss_t    losses [$];
  reset_t   resets [$];
  longint   run_end;

  function automatic void plan_release(longint cycle, bit opens = 1'b1);
    releases.push_back('{cycle, opens});
  endfunction

  function automatic void plan_loss(longint counted, logic [3:0] buffer, logic [3:0] queue, string label);
    losses.push_back('{counted, buffer, queue, label});
  endfunction

  function automatic void plan_reset(longint first, longint cycles);
    resets.push_back('{first, cycles});
  endfunction

  // Frames after each core reset, from the plan. Epoch e runs from the end
  // of core reset e to the start of the next. Keys are 1000 * e + frame.
  longint epoch_start [$];
  longint opening [int];
  bit     lost [int];
  int     openings [int];
  int     early [int];
  int     closed_records [int];

  function automatic int epoch_of(longint at);
    for (int e = epoch_start.size() - 1; e >= 0; e--)
      if (at >= epoch_start[e])
        return e;
    return -1;
  endfunction

  function automatic int count(int table_values [int], int key);
    return table_values.exists(key) ? table_values[key] : 0;
  endfunction

  // Frame that a loss counted in this cycle belongs to, or -1 before frame 0
  function automatic int frame_of(int e, longint counted);
    int frame;
    frame = -1;
    for (int k = 0; k < count(openings, e); k++)
      if (counted >= opening[1000 * e + k] + 3)
        frame = k;
    return frame;
  endfunction

  function automatic void expect_frames();
    int e;
    int frame;
    foreach (resets[r])
      epoch_start.push_back(resets[r].first + resets[r].cycles);

    foreach (releases[i]) begin
      e = epoch_of(releases[i].cycle);
      if (releases[i].opens) begin
        frame = count(openings, e);
        opening[1000 * e + frame] = releases[i].cycle;
        lost[1000 * e + frame]    = 1'b0;
        openings[e]               = frame + 1;
      end else
        early[e] = count(early, e) + 1;
    end

    foreach (losses[i]) begin
      e = epoch_of(losses[i].counted - 1);
      frame = frame_of(e, losses[i].counted);
      if (frame >= 0)
        lost[1000 * e + frame] = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------

  task automatic plan();
    longint boundary [$];
    longint early;
    longint start;

    // First core reset, frames 0 to 21. Losses before frame 0 and in
    // cycles 0 to 2 of its opening belong to no frame.
    plan_reset(0, 6);
    for (int k = 0; k <= 21; k++)
      boundary.push_back(CLEAR + FRAME * k);
    foreach (boundary[k])
      plan_release(boundary[k]);
    plan_loss(200, 4'b0001, 4'b0000, "before frame 0");
    plan_loss(500, 4'b0000, 4'b1000, "before frame 0, queue");
    plan_loss(boundary[0] - 2, 4'b0100, 4'b0010, "before frame 0, both kinds");
    plan_loss(boundary[0], 4'b0000, 4'b0001, "cycle 0 of frame 0's opening");
    plan_loss(boundary[0] + 1, 4'b0010, 4'b0000, "cycle 1 of frame 0's opening");
    plan_loss(boundary[0] + 2, 4'b1000, 4'b0100, "cycle 2 of frame 0's opening");

    // one lane and kind at each boundary cycle, a clean frame on the other side
    plan_loss(boundary[2], 4'b0000, 4'b0001, "cycle 0, closing frame 1");
    plan_loss(boundary[4] + 1, 4'b0010, 4'b0000, "cycle 1, closing frame 3");
    plan_loss(boundary[6] + 2, 4'b0000, 4'b0100, "cycle 2, closing frame 5");
    plan_loss(boundary[7] + 3, 4'b1000, 4'b0000, "cycle 3, opening frame 7");
    plan_loss(boundary[9] + 4, 4'b0000, 4'b0010, "cycle 4, opening frame 9");
    plan_loss(boundary[10] + 1000, 4'b0001, 4'b0000, "inside frame 10");

    // Early releases are no boundary. The losses of frame 12 all come
    // before its early release, those of frame 13 just after its own.
    early = boundary[12] + EARLY;
    plan_release(early, 1'b0);
    plan_loss(boundary[12] + 600, 4'b0100, 4'b0000, "frame 12 before an early release");
    for (int c = 0; c <= 2; c++)
      plan_loss(early + c, 4'b0100, 4'b0000, $sformatf("cycle %0d of an early release in frame 12", c));
    early = boundary[13] + EARLY + 200;
    plan_release(early, 1'b0);
    for (int c = 3; c <= 4; c++)
      plan_loss(early + c, 4'b0000, 4'b1000, $sformatf("cycle %0d of an early release in frame 13", c));

    // DROPS of lane 3 driven to 255 in frame 15, then one more loss in frame 16
    for (int c = 0; c < 300; c++)
      plan_loss(boundary[15] + 100 + c, 4'b0000, 4'b1000, "queue burst on lane 3");
    plan_loss(boundary[16] + 1000, 4'b0000, 4'b1000, "lane 3 at 255");

    // every lane and both kinds in one cycle
    plan_loss(boundary[18] + 700, 4'b1111, 4'b1111, "all lanes, both kinds");
    plan_loss(boundary[19] + 2, 4'b0101, 4'b1010, "several lanes in cycle 2, closing frame 18");
    plan_loss(boundary[20] + 3, 4'b1010, 4'b0101, "several lanes in cycle 3, opening frame 20");

    // A core reset in frame 21, after the record of frame 20, with a loss
    // in the open frame.
    plan_loss(boundary[21] + 500, 4'b0100, 4'b0000, "frame 21, lost to the core reset");
    start = boundary[21] + RECORD_CYCLE + 100;
    plan_reset(start, 10);

    // Second reset: no loss before frame 1, which loses in cycle 3 of its opening
    start += 10;
    boundary = {};
    for (int k = 0; k <= 3; k++)
      boundary.push_back(start + CLEAR + FRAME * k);
    foreach (boundary[k])
      plan_release(boundary[k]);
    plan_loss(boundary[1] + 3, 4'b0000, 4'b0001, "cycle 3, opening frame 1 after a reset");

    // Third reset: a loss in the first cycle after it, and one in cycle 3
    // of frame 0's opening
    start = boundary[3] + RECORD_CYCLE + 100;
    plan_reset(start, 10);
    start += 10;
    boundary = {};
    for (int k = 0; k <= 2; k++)
      boundary.push_back(start + CLEAR + FRAME * k);
    foreach (boundary[k])
      plan_release(boundary[k]);
    plan_loss(start + 1, 4'b0001, 4'b0001, "first cycle after a core reset");
    plan_loss(boundary[0] + 2, 4'b0010, 4'b0000, "cycle 2 of frame 0's opening");
    plan_loss(boundary[0] + 3, 4'b0000, 4'b0010, "cycle 3 of frame 0's opening");

    run_end = boundary[2] + RECORD_CYCLE + 100;
  endtask

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------

  longint cycle = -1;

  function automatic bit in_reset(longint at);
    foreach (resets[r])
      if (at >= resets[r].first && at < resets[r].first + resets[r].cycles)
        return 1'b1;
    return 1'b0;
  endfunction

  // Inputs change half a period before the edge that samples them
  always @(negedge clock) begin
    logic [3:0] buffer;
    logic [3:0] queue;
    bit         released;
    buffer   = '0;
    queue    = '0;
    released = 1'b0;
    foreach (losses[i])
      if (losses[i].counted - 1 == cycle) begin
        buffer |= losses[i].buffer;
        queue  |= losses[i].queue;
      end
    foreach (releases[i])
      if (releases[i].cycle == cycle)
        released = 1'b1;
    buffer_lost    <= buffer;
    queue_drop     <= queue;
    marker_release <= released;
    reset_n        <= !in_reset(cycle);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Losses and early releases of the epoch up to this cycle
  function automatic int drops_at(int e, int lane, longint at);
    int total;
    total = 0;
    foreach (losses[i])
      if (losses[i].counted <= at && epoch_of(losses[i].counted - 1) == e)
        total += int'(losses[i].buffer[lane]) + int'(losses[i].queue[lane]);
    return total > 255 ? 255 : total;
  endfunction

  function automatic bit lost_since_reset(int e, longint at);
    foreach (losses[i])
      if (losses[i].counted <= at && epoch_of(losses[i].counted - 1) == e)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int early_at(int e, longint at);
    int total;
    total = 0;
    foreach (releases[i])
      if (!releases[i].opens && releases[i].cycle < at && epoch_of(releases[i].cycle) == e)
        total++;
    return total;
  endfunction

  // The flag holds the bit of the frame closed by the last opening, from
  // two cycles after that release. A core reset clears it, and nothing
  // sets it before the first opening. After frame 0's opening it holds
  // the losses before frame 0, which belong to no frame, so it must be 0
  // only where nothing was lost since the reset.
  int flag_checks = 0;

  function automatic void check_flag(longint at);
    int e;
    int opened;
    bit expected;
    if (at < 2)
      return;
    e = epoch_of(at);
    opened = -1;
    if (!in_reset(at))
      for (int k = 0; k < count(openings, e); k++)
        if (at >= opening[1000 * e + k] + 2)
          opened = k;
    if (opened == 0 && lost_since_reset(e, opening[1000 * e] + 2))
      return;
    expected = opened > 0 ? lost[1000 * e + opened - 1] : 1'b0;
    flag_checks++;
    if (frame_lost !== expected)
      fail($sformatf("cycle %0d: frame_lost is %b, expected %b", at, frame_lost, expected));
  endfunction

  int records = 0;
  int records_lost = 0;

  function automatic void check_record(longint at);
    int          e;
    int          frame;
    logic [63:0] expected;
    e = epoch_of(at);
    frame = count(closed_records, e);
    closed_records[e] = frame + 1;
    if (frame >= count(openings, e) - 1) begin
      fail($sformatf("cycle %0d: record %016h of a frame that never closed", at, out_data));
      return;
    end
    expected = {COSINE, 8'd0, lost[1000 * e + frame], 3'b000, 4'hF, GATE, 16'(frame)};
    if (out_data !== expected)
      fail($sformatf("cycle %0d: record word 0 of frame %0d is %016h, expected %016h",
                     at, frame, out_data, expected));
    else
      $display("cycle %0d: record of frame %0d after core reset %0d, events lost %b", at, frame, e, out_data[39]);
    for (int lane = 0; lane < LANES; lane++)
      if (status.drops[lane] !== 8'(drops_at(e, lane, at)))
        fail($sformatf("cycle %0d: DROPS of lane %0d is %0d, expected %0d",
                       at, lane, status.drops[lane], drops_at(e, lane, at)));
    if (status.frame_errors !== 8'(early_at(e, at)))
      fail($sformatf("cycle %0d: FRAME_ERRORS is %0d, expected %0d", at, status.frame_errors, early_at(e, at)));
    records++;
    if (out_data[39])
      records_lost++;
  endfunction

  int words = 0;

  // Each closed frame sends its raw words and then its record
  always @(posedge clock) begin
    if (cycle >= 0) begin
      check_flag(cycle);
      if (in_reset(cycle))
        words = 0;
      else if (out_valid === 1'b1) begin
        if (words % FRAME_WORDS == RAW_WORDS)
          check_record(cycle);
        words++;
      end
    end
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int expected_records;
    int expected_lost;
    plan();
    expect_frames();
    foreach (losses[i]) begin
      int e;
      int frame;
      if (i > 0 && losses[i].label == losses[i - 1].label)
        continue;
      e = epoch_of(losses[i].counted - 1);
      frame = frame_of(e, losses[i].counted);
      if (frame < 0)
        $display("loss counted in cycle %0d, %s: no frame", losses[i].counted, losses[i].label);
      else
        $display("loss counted in cycle %0d, %s: frame %0d after core reset %0d",
                 losses[i].counted, losses[i].label, frame, e);
    end
    wait (cycle >= run_end);

    expected_records = 0;
    expected_lost    = 0;
    foreach (epoch_start[e]) begin
      for (int k = 0; k < count(openings, e) - 1; k++) begin
        expected_records++;
        expected_lost += int'(lost[1000 * e + k]);
      end
      if (count(closed_records, e) != count(openings, e) - 1)
        fail($sformatf("after core reset %0d: %0d records, expected %0d",
                       e, count(closed_records, e), count(openings, e) - 1));
    end
    if (count(early, 0) != 2)
      fail($sformatf("the plan has %0d early releases, expected 2", count(early, 0)));

    $display("checked %0d records, %0d with events lost, and frame_lost in %0d cycles",
             records, records_lost, flag_checks);
    if (records != expected_records || records_lost != expected_lost)
      fail($sformatf("%0d records with %0d lost, the plan gives %0d with %0d",
                     records, records_lost, expected_records, expected_lost));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 200000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
