// ==========================================================================
// lane_receiver.sv : aligner, decoder and elastic buffer of one lane
// ==========================================================================

module lane_receiver
  import peebles_pkg::EVENT_BITS;
(
  input  logic                  lane_clock,
  input  logic                  lane_reset_n,
  input  logic [19:0]           lane_rxd,
  input  logic                  core_clock,
  input  logic                  core_reset_n,
  input  logic                  core_reset_pin_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic                  read_enable,
  output logic                  entry_valid,
  output logic [1:0]            entry_kind,
  output logic                  entry_lost,
  output logic [EVENT_BITS-1:0] entry_data,
  output logic                  lane_in_reset
);

  // --------------------------------------------------------------------------
  // Lane reset
  // --------------------------------------------------------------------------

  logic lane_domain_reset_n;
  logic lane_running;

  reset_synchronizer u_reset_sync (
    .clock       (lane_clock),
    .reset_in_n  (lane_reset_n),
    .scan_mode   (scan_mode),
    .reset_out_n (lane_domain_reset_n)
  );

  // The lane reset is held two lane cycles past the pin, which is long
  // enough for the core clock to sample it.
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_running_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (lane_domain_reset_n),
    .data_out (lane_running)
  );

  assign lane_in_reset = !lane_running;

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  logic        aligned_valid;
  logic [19:0] aligned_word;

  lane_align u_align (
    .lane_clock    (lane_clock),
    .lane_reset_n  (lane_domain_reset_n),
    .lane_rxd      (lane_rxd),
    .aligned_valid (aligned_valid),
    .aligned_word  (aligned_word)
  );

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic                  decoded_valid;
  logic [1:0]            decoded_kind;
  logic [EVENT_BITS-1:0] decoded_data;

  lane_decode u_decode (
    .lane_clock    (lane_clock),
    .lane_reset_n  (lane_domain_reset_n),
    .aligned_valid (aligned_valid),
    .aligned_word  (aligned_word),
    .entry_valid   (decoded_valid),
    .entry_kind    (decoded_kind),
    .entry_data    (decoded_data)
  );

  // --------------------------------------------------------------------------
  // Crossing into the core
  // --------------------------------------------------------------------------

  elastic_buffer u_buffer (
    .lane_clock       (lane_clock),
    .core_clock       (core_clock),
    .core_reset_n     (core_reset_n),
    .core_reset_pin_n (core_reset_pin_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .write_valid      (decoded_valid),
    .write_kind       (decoded_kind),
    .write_data       (decoded_data),
    .read_enable      (read_enable),
    .entry_valid      (entry_valid),
    .entry_kind       (entry_kind),
    .entry_lost       (entry_lost),
    .entry_data       (entry_data)
  );

endmodule
