// ==========================================================================
// frame_control.sv : frame swap, scan schedule and initial clear
// ==========================================================================

module frame_control
  import peebles_pkg::config_t;
#(
  parameter int P = 4
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        marker_release,
  input  logic [3:0]  aligned,
  input  config_t     config_current,
  input  logic        config_taken,
  input  logic [1:0]  busy,

  output logic        frame_open,
  output logic        active_set,
  output config_t     frame_config,
  output config_t     process_config,
  output logic [15:0] frame_number,
  output logic [3:0]  frame_lanes,

  output logic        clear_all,
  output logic [8:0]  clear_address,

  output logic        scan_read,
  output logic [8:0]  scan_address,
  output logic        scan_set,
  output logic        scan_read_wavelength,

  output logic        scan_valid,
  output logic        scan_wavelength,
  output logic        scan_first,
  output logic        scan_last,

  output logic        search_start,
  output logic        record_start,
  output logic        frame_opened,
  output logic        frame_error
);

  // --------------------------------------------------------------------------
  // Schedule, in cycles after the release
  // --------------------------------------------------------------------------

  localparam int WORD_CYCLES        = 4 / P;
  localparam int SCAN_CYCLES        = 4096 / P;
  localparam int MIN_FRAME_CYCLES   = SCAN_CYCLES + 1024;
  localparam int SCAN_START_CYCLE   = 64;
  localparam int SEARCH_START_CYCLE = SCAN_START_CYCLE + SCAN_CYCLES + 64;
  localparam int RECORD_START_CYCLE = SCAN_START_CYCLE + SCAN_CYCLES + 638;
  localparam int DRAINED_CYCLE      = SCAN_START_CYCLE - 4;
  localparam int CYCLE_BITS         = $clog2(MIN_FRAME_CYCLES + 1);

  localparam logic [1:0] PHASE_MASK = 2'(WORD_CYCLES - 1);
  localparam logic [1:0] READ_PHASE = 2'(SCAN_START_CYCLE - 2) & PHASE_MASK;

  // --------------------------------------------------------------------------
  // Initial clear
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_all     <= 1'b1;
      clear_address <= 9'd0;
    end else if (clear_all) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_all <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Releases
  // --------------------------------------------------------------------------

  logic                  processing;
  logic [CYCLE_BITS-1:0] frame_cycle;
  logic [15:0]           open_number;
  logic                  frame_long;
  logic                  open_first;
  logic                  close_frame;
  logic                  open_frame;
  logic                  record_due;

  // The settings are copied at the edge that ends the release cycle, so a
  // set captured in the release cycle is first used by the next opening.
  // config_taken is a level that rises with the first captured set.
  assign frame_long  = frame_cycle == CYCLE_BITS'(MIN_FRAME_CYCLES);
  assign open_first  = marker_release & ~frame_open & ~clear_all & config_taken;
  assign close_frame = marker_release & frame_open & frame_long;
  assign open_frame  = open_first | close_frame;
  assign record_due  = processing & (frame_cycle == CYCLE_BITS'(RECORD_START_CYCLE - 1));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_open   <= 1'b0;
      processing   <= 1'b0;
      frame_cycle  <= '0;
      open_number  <= 16'd0;
      frame_opened <= 1'b0;
      frame_error  <= 1'b0;
    end else begin
      frame_open   <= frame_open | open_first;
      frame_opened <= open_frame;
      frame_error  <= marker_release & frame_open & ~frame_long;

      if (close_frame) begin
        processing <= 1'b1;
      end else if (record_due) begin
        processing <= 1'b0;
      end

      if (open_frame) begin
        frame_cycle <= CYCLE_BITS'(1);
      end else if (~frame_long) begin
        frame_cycle <= frame_cycle + CYCLE_BITS'(1);
      end

      if (close_frame) begin
        open_number <= open_number + 16'd1;
      end
    end
  end

  // The sets alternate with the frame number
  assign active_set = open_number[0];

  // --------------------------------------------------------------------------
  // Settings of the open and the processed frame
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]       filter_shift;
    logic [10:0]      noise_start;
    logic [3:0]       noise_log2;
    logic [15:0]      surface_margin;
    logic [15:0]      seabed_margin;
    logic [7:0]       search_half;
    logic [2:0]       gain_shift;
    logic [7:0]       alpha;
    logic [7:0]       beta;
    logic [11:0][7:0] taps;
    logic [15:0][7:0] gains;
  } processing_t;

  function automatic processing_t processing_of(config_t settings);
    processing_t part;
    part.filter_shift   = settings.filter_shift;
    part.noise_start    = settings.noise_start;
    part.noise_log2     = settings.noise_log2;
    part.surface_margin = settings.surface_margin;
    part.seabed_margin  = settings.seabed_margin;
    part.search_half    = settings.search_half;
    part.gain_shift     = settings.gain_shift;
    part.alpha          = settings.alpha;
    part.beta           = settings.beta;
    part.taps           = settings.taps;
    part.gains          = settings.gains;
    return part;
  endfunction

  function automatic config_t config_of(processing_t part);
    config_t settings;
    settings                = '0;
    settings.filter_shift   = part.filter_shift;
    settings.noise_start    = part.noise_start;
    settings.noise_log2     = part.noise_log2;
    settings.surface_margin = part.surface_margin;
    settings.seabed_margin  = part.seabed_margin;
    settings.search_half    = part.search_half;
    settings.gain_shift     = part.gain_shift;
    settings.alpha          = part.alpha;
    settings.beta           = part.beta;
    settings.taps           = part.taps;
    settings.gains          = part.gains;
    return settings;
  endfunction

  logic        opening_clock;
  logic        closing_clock;
  logic [15:0] opening_gate_start;
  logic [15:0] steering_gate_start;
  logic [7:0]  opening_tag_map;
  logic [3:0]  opening_lanes;
  processing_t opening_settings;
  logic [15:0] closed_gate_start;
  logic [15:0] closed_cosine;
  processing_t closed_settings;

  clock_gate u_opening_gate (
    .clock       (clock),
    .enable      (open_frame),
    .scan_en     (scan_en),
    .gated_clock (opening_clock)
  );

  clock_gate u_closing_gate (
    .clock       (clock),
    .enable      (close_frame),
    .scan_en     (scan_en),
    .gated_clock (closing_clock)
  );

  // all settings but the cosine, at the opening release
  // The steering units in the lane strip take their own copy of the gate
  // start, because one register between them and the closing registers lies
  // about 1.5 mm from either end.
  always_ff @(posedge opening_clock) begin
    opening_gate_start  <= config_current.gate_start;
    steering_gate_start <= config_current.gate_start;
    opening_tag_map    <= config_current.tag_map;
    opening_lanes      <= aligned;
    opening_settings <= processing_of(config_current);
  end

  // the cosine joins at the closing release
  always_ff @(posedge closing_clock) begin
    closed_gate_start <= opening_gate_start;
    closed_cosine     <= config_current.cosine;
    closed_settings <= opening_settings;
    frame_number       <= open_number;
    frame_lanes        <= opening_lanes;
  end

  // The open frame has no cosine yet, and the tag map is of no use after
  // the frame closes, so both read as zero.
  always_comb begin
    frame_config            = config_of(opening_settings);
    frame_config.gate_start = steering_gate_start;
    frame_config.tag_map    = opening_tag_map;
  end

  always_comb begin
    process_config            = config_of(closed_settings);
    process_config.gate_start = closed_gate_start;
    process_config.cosine     = closed_cosine;
  end

  // --------------------------------------------------------------------------
  // Scan of the closed set
  // --------------------------------------------------------------------------

  logic       scanning;
  logic [9:0] scan_count;
  logic       scan_begin;
  logic       scan_step;
  logic [2:0] stream_valid;
  logic [2:0] stream_wavelength;
  logic [2:0] stream_first;
  logic [2:0] stream_last;

  // The port-1 address register in the bank is loaded one cycle after
  // scan_read, so the read of 1064 nm address 0 is presented in cycle 64.
  assign scan_begin = processing & (frame_cycle == CYCLE_BITS'(SCAN_START_CYCLE - 2));
  assign scan_step  = scanning & ((frame_cycle[1:0] & PHASE_MASK) == READ_PHASE);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scanning   <= 1'b0;
      scan_read  <= 1'b0;
      scan_count <= 10'd0;
    end else if (scan_begin) begin
      scanning   <= 1'b1;
      scan_read  <= 1'b1;
      scan_count <= 10'd0;
    end else if (scan_step) begin
      scanning   <= scan_count != 10'd1023;
      scan_read  <= scan_count != 10'd1023;
      scan_count <= scan_count + 10'd1;
    end else begin
      scan_read  <= 1'b0;
    end
  end

  assign scan_address         = scan_count[8:0];
  assign scan_read_wavelength = scan_count[9];
  assign scan_set             = ~active_set;

  // stream control, in step with the bank read registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stream_valid      <= 3'b000;
      stream_wavelength <= 3'b000;
      stream_first      <= 3'b000;
      stream_last       <= 3'b000;
    end else begin
      stream_valid      <= {stream_valid[1:0], scan_read};
      stream_wavelength <= {stream_wavelength[1:0], scan_count[9]};
      stream_first      <= {stream_first[1:0], scan_read & (scan_count[8:0] == 9'd0)};
      stream_last       <= {stream_last[1:0], scan_read & (scan_count[8:0] == 9'd511)};
    end
  end

  assign scan_valid      = stream_valid[2];
  assign scan_wavelength = stream_wavelength[2];
  assign scan_first      = stream_first[2];
  assign scan_last       = stream_last[2];

  // --------------------------------------------------------------------------
  // Search and record
  // --------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      search_start <= 1'b0;
      record_start <= 1'b0;
    end else begin
      search_start <= processing & (frame_cycle == CYCLE_BITS'(SEARCH_START_CYCLE - 1));
      record_start <= record_due;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Old-set updates still queued at the swap must be written before the
  // scan reads the closed set. An update that leaves the crossbar in cycle
  // 59 is written in cycle 63, the last cycle before the first scan read.
  // The check is made at the falling edge, which sees what the next rising
  // edge samples, so that a random start state before the first rising edge
  // is never checked.
  closed_set_drained : assert property (
    @(negedge clock) disable iff (!reset_n)
    !processing || frame_cycle < CYCLE_BITS'(DRAINED_CYCLE) || !busy[scan_set]
  );

endmodule
