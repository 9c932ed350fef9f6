// ==========================================================================
// peebles_hist.sv : dual-wavelength photon-timing histogrammer top level
// ==========================================================================

module peebles_hist
  import peebles_pkg::*;
(
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        lane0_clk,
  input  logic        lane1_clk,
  input  logic        lane2_clk,
  input  logic        lane3_clk,

  input  logic [19:0] lane0_rxd,
  input  logic [19:0] lane1_rxd,
  input  logic [19:0] lane2_rxd,
  input  logic [19:0] lane3_rxd,

  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        rst_lane0_n,
  input  logic        rst_lane1_n,
  input  logic        rst_lane2_n,
  input  logic        rst_lane3_n,

  output logic        out_valid,
  output logic [63:0] out_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;
  logic ring_power_reset_n;

  reset_synchronizer u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_ring_reset_sync (
    .clock       (ring_clk),
    .reset_in_n  (rst_ring_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_reset_n)
  );

  // The ring's transfer register and status copy must survive a reset of
  // either domain alone, so they are reset only when both pins are low.
  reset_synchronizer u_ring_power_reset_sync (
    .clock       (ring_clk),
    .reset_in_n  (rst_ring_n | rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_power_reset_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 12'd0;

  // ==========================================================================
  // Lane receivers
  // ==========================================================================

  logic [3:0]                 read_enable;
  logic [3:0]                 entry_valid;
  logic [3:0][1:0]            entry_kind;
  logic [3:0]                 entry_lost;
  logic [3:0][EVENT_BITS-1:0] entry_data;
  logic [3:0]                 lane_in_reset;

  lane_receiver u_lane0 (
    .lane_clock       (lane0_clk),
    .lane_reset_n     (rst_lane0_n),
    .lane_rxd         (lane0_rxd),
    .core_clock       (core_clk),
    .core_reset_n     (core_reset_n),
    .core_reset_pin_n (rst_core_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .read_enable      (read_enable[0]),
    .entry_valid      (entry_valid[0]),
    .entry_kind       (entry_kind[0]),
    .entry_lost       (entry_lost[0]),
    .entry_data       (entry_data[0]),
    .lane_in_reset    (lane_in_reset[0])
  );

  lane_receiver u_lane1 (
    .lane_clock       (lane1_clk),
    .lane_reset_n     (rst_lane1_n),
    .lane_rxd         (lane1_rxd),
    .core_clock       (core_clk),
    .core_reset_n     (core_reset_n),
    .core_reset_pin_n (rst_core_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .read_enable      (read_enable[1]),
    .entry_valid      (entry_valid[1]),
    .entry_kind       (entry_kind[1]),
    .entry_lost       (entry_lost[1]),
    .entry_data       (entry_data[1]),
    .lane_in_reset    (lane_in_reset[1])
  );

  lane_receiver u_lane2 (
    .lane_clock       (lane2_clk),
    .lane_reset_n     (rst_lane2_n),
    .lane_rxd         (lane2_rxd),
    .core_clock       (core_clk),
    .core_reset_n     (core_reset_n),
    .core_reset_pin_n (rst_core_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .read_enable      (read_enable[2]),
    .entry_valid      (entry_valid[2]),
    .entry_kind       (entry_kind[2]),
    .entry_lost       (entry_lost[2]),
    .entry_data       (entry_data[2]),
    .lane_in_reset    (lane_in_reset[2])
  );

  lane_receiver u_lane3 (
    .lane_clock       (lane3_clk),
    .lane_reset_n     (rst_lane3_n),
    .lane_rxd         (lane3_rxd),
    .core_clock       (core_clk),
    .core_reset_n     (core_reset_n),
    .core_reset_pin_n (rst_core_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .read_enable      (read_enable[3]),
    .entry_valid      (entry_valid[3]),
    .entry_kind       (entry_kind[3]),
    .entry_lost       (entry_lost[3]),
    .entry_data       (entry_data[3]),
    .lane_in_reset    (lane_in_reset[3])
  );

  // ==========================================================================
  // Deskew
  // ==========================================================================

  logic [3:0]                 event_valid;
  logic [3:0][EVENT_BITS-1:0] event_data;
  logic                       marker_release;
  logic [3:0]                 aligned;
  logic [3:0]                 code_error;
  logic [3:0]                 misalign;
  logic [3:0]                 marker_reject;
  logic [3:0]                 buffer_lost;

  lane_deskew u_deskew (
    .core_clock     (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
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

  // ==========================================================================
  // Frame control
  // ==========================================================================

  config_t     config_current;
  logic        config_taken;
  logic [1:0]  busy;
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

  frame_control #(
    .P (P)
  ) u_frame (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .marker_release       (marker_release),
    .aligned              (aligned),
    .config_current       (config_current),
    .config_taken         (config_taken),
    .busy                 (busy),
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

  // ==========================================================================
  // Steering
  // ==========================================================================

  logic [3:0]       steer_valid;
  logic [3:0]       steer_wavelength;
  logic [3:0][10:0] steer_bin;
  logic [3:0]       steer_set;

  event_steer u_steer0 (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .event_valid      (event_valid[0]),
    .event_data       (event_data[0]),
    .gate_start       (frame_config.gate_start),
    .tag_map          (frame_config.tag_map),
    .active_set       (active_set),
    .frame_open       (frame_open),
    .steer_valid      (steer_valid[0]),
    .steer_wavelength (steer_wavelength[0]),
    .steer_bin        (steer_bin[0]),
    .steer_set        (steer_set[0])
  );

  event_steer u_steer1 (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .event_valid      (event_valid[1]),
    .event_data       (event_data[1]),
    .gate_start       (frame_config.gate_start),
    .tag_map          (frame_config.tag_map),
    .active_set       (active_set),
    .frame_open       (frame_open),
    .steer_valid      (steer_valid[1]),
    .steer_wavelength (steer_wavelength[1]),
    .steer_bin        (steer_bin[1]),
    .steer_set        (steer_set[1])
  );

  event_steer u_steer2 (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .event_valid      (event_valid[2]),
    .event_data       (event_data[2]),
    .gate_start       (frame_config.gate_start),
    .tag_map          (frame_config.tag_map),
    .active_set       (active_set),
    .frame_open       (frame_open),
    .steer_valid      (steer_valid[2]),
    .steer_wavelength (steer_wavelength[2]),
    .steer_bin        (steer_bin[2]),
    .steer_set        (steer_set[2])
  );

  event_steer u_steer3 (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .event_valid      (event_valid[3]),
    .event_data       (event_data[3]),
    .gate_start       (frame_config.gate_start),
    .tag_map          (frame_config.tag_map),
    .active_set       (active_set),
    .frame_open       (frame_open),
    .steer_valid      (steer_valid[3]),
    .steer_wavelength (steer_wavelength[3]),
    .steer_bin        (steer_bin[3]),
    .steer_set        (steer_set[3])
  );

  // ==========================================================================
  // Crossbar and banks
  // ==========================================================================

  logic [3:0]       update_valid;
  logic [3:0]       update_set;
  logic [3:0][8:0]  update_address;
  logic [3:0][2:0]  update_increment_low;
  logic [3:0][2:0]  update_increment_high;
  logic [3:0]       queue_drop;
  logic [3:0][31:0] scan_word;

  rmw_crossbar u_crossbar (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .steer_valid           (steer_valid),
    .steer_wavelength      (steer_wavelength),
    .steer_bin             (steer_bin),
    .steer_set             (steer_set),
    .update_valid          (update_valid),
    .update_set            (update_set),
    .update_address        (update_address),
    .update_increment_low  (update_increment_low),
    .update_increment_high (update_increment_high),
    .drop                  (queue_drop),
    .busy                  (busy)
  );

  // Bank index is {wavelength, bin[1]}
  bank_update #(
    .WAVELENGTH (1'b0)
  ) u_bank_1064_0 (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .update_valid          (update_valid[0]),
    .update_set            (update_set[0]),
    .update_address        (update_address[0]),
    .update_increment_low  (update_increment_low[0]),
    .update_increment_high (update_increment_high[0]),
    .scan_read             (scan_read),
    .scan_address          (scan_address),
    .scan_set              (scan_set),
    .scan_wavelength       (scan_read_wavelength),
    .scan_word             (scan_word[0]),
    .clear_all             (clear_all),
    .clear_address         (clear_address)
  );

  bank_update #(
    .WAVELENGTH (1'b0)
  ) u_bank_1064_1 (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .update_valid          (update_valid[1]),
    .update_set            (update_set[1]),
    .update_address        (update_address[1]),
    .update_increment_low  (update_increment_low[1]),
    .update_increment_high (update_increment_high[1]),
    .scan_read             (scan_read),
    .scan_address          (scan_address),
    .scan_set              (scan_set),
    .scan_wavelength       (scan_read_wavelength),
    .scan_word             (scan_word[1]),
    .clear_all             (clear_all),
    .clear_address         (clear_address)
  );

  bank_update #(
    .WAVELENGTH (1'b1)
  ) u_bank_532_0 (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .update_valid          (update_valid[2]),
    .update_set            (update_set[2]),
    .update_address        (update_address[2]),
    .update_increment_low  (update_increment_low[2]),
    .update_increment_high (update_increment_high[2]),
    .scan_read             (scan_read),
    .scan_address          (scan_address),
    .scan_set              (scan_set),
    .scan_wavelength       (scan_read_wavelength),
    .scan_word             (scan_word[2]),
    .clear_all             (clear_all),
    .clear_address         (clear_address)
  );

  bank_update #(
    .WAVELENGTH (1'b1)
  ) u_bank_532_1 (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .update_valid          (update_valid[3]),
    .update_set            (update_set[3]),
    .update_address        (update_address[3]),
    .update_increment_low  (update_increment_low[3]),
    .update_increment_high (update_increment_high[3]),
    .scan_read             (scan_read),
    .scan_address          (scan_address),
    .scan_set              (scan_set),
    .scan_wavelength       (scan_read_wavelength),
    .scan_word             (scan_word[3]),
    .clear_all             (clear_all),
    .clear_address         (clear_address)
  );

  // Scanned wavelength, bins 4a to 4a+3
  logic [63:0] scan_bins;

  assign scan_bins = scan_wavelength ? {scan_word[3], scan_word[2]} : {scan_word[1], scan_word[0]};

  // ==========================================================================
  // Processing
  // ==========================================================================

  logic                  filtered_valid;
  logic                  filtered_wavelength;
  logic                  filtered_first;
  logic                  filtered_last;
  logic [10:0]           filtered_bin_base;
  logic [P-1:0][15:0]    filtered;
  logic [15:0]           noise_1064;
  logic [15:0]           noise_532;
  logic [10:0]           surface_bin;
  logic [15:0]           surface_peak;
  logic                  surface_valid;
  logic [10:0]           seabed_bin;
  logic [15:0]           seabed_peak;
  logic                  seabed_valid;
  logic [15:0]           slant_depth;
  logic [15:0]           vertical_depth;
  logic [23:0]           track_position;
  logic [23:0]           track_velocity;
  logic                  track_valid;
  logic [10:0]           window_low;

  matched_filter #(
    .P (P)
  ) u_filter (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .process_config      (process_config),
    .scan_bins           (scan_bins),
    .scan_valid          (scan_valid),
    .scan_wavelength     (scan_wavelength),
    .scan_first          (scan_first),
    .scan_last           (scan_last),
    .filtered_valid      (filtered_valid),
    .filtered_wavelength (filtered_wavelength),
    .filtered_first      (filtered_first),
    .filtered_last       (filtered_last),
    .filtered_bin_base   (filtered_bin_base),
    .filtered            (filtered)
  );

  surface_detect #(
    .P (P)
  ) u_surface (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .process_config      (process_config),
    .filtered_valid      (filtered_valid),
    .filtered_wavelength (filtered_wavelength),
    .filtered_first      (filtered_first),
    .filtered_last       (filtered_last),
    .filtered_bin_base   (filtered_bin_base),
    .filtered            (filtered),
    .noise_1064          (noise_1064),
    .noise_532           (noise_532),
    .surface_bin         (surface_bin),
    .surface_peak        (surface_peak),
    .surface_valid       (surface_valid)
  );

  seabed_search #(
    .P (P)
  ) u_seabed (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .process_config      (process_config),
    .filtered_valid      (filtered_valid),
    .filtered_wavelength (filtered_wavelength),
    .filtered_bin_base   (filtered_bin_base),
    .filtered            (filtered),
    .search_start        (search_start),
    .surface_bin         (surface_bin),
    .surface_valid       (surface_valid),
    .noise_532           (noise_532),
    .seabed_bin          (seabed_bin),
    .seabed_peak         (seabed_peak),
    .seabed_valid        (seabed_valid),
    .slant_depth         (slant_depth),
    .vertical_depth      (vertical_depth),
    .track_position      (track_position),
    .track_velocity      (track_velocity),
    .track_valid         (track_valid),
    .window_low          (window_low)
  );

  logic frame_lost;

  output_format u_output (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .process_config (process_config),
    .scan_bins      (scan_bins),
    .scan_valid     (scan_valid),
    .record_start   (record_start),
    .frame_number   (frame_number),
    .frame_lanes    (frame_lanes),
    .noise_1064     (noise_1064),
    .noise_532      (noise_532),
    .surface_bin    (surface_bin),
    .surface_peak   (surface_peak),
    .surface_valid  (surface_valid),
    .seabed_bin     (seabed_bin),
    .seabed_peak    (seabed_peak),
    .seabed_valid   (seabed_valid),
    .slant_depth    (slant_depth),
    .vertical_depth (vertical_depth),
    .track_position (track_position),
    .track_velocity (track_velocity),
    .track_valid    (track_valid),
    .window_low     (window_low),
    .frame_lost     (frame_lost),
    .out_valid      (out_valid),
    .out_data       (out_data)
  );

  // ==========================================================================
  // Register ring and status
  // ==========================================================================

  status_t status;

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
    .status_snapshot    (record_start),
    .scan_en            (scan_en)
  );

  status_counters u_status (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .code_error    (code_error),
    .misalign      (misalign),
    .marker_reject (marker_reject),
    .buffer_lost   (buffer_lost),
    .queue_drop    (queue_drop),
    .aligned       (aligned),
    .frame_opened  (frame_opened),
    .frame_error   (frame_error),
    .status        (status),
    .frame_lost    (frame_lost)
  );

endmodule
