// ==========================================================================
// peebles_pkg.sv : shared sizes, configuration and status types
// ==========================================================================

package peebles_pkg;

  // Bins filtered per core cycle (1, 2 or 4)
  localparam int P = 4;

  // Elastic buffer entry kinds
  localparam logic [1:0] ENTRY_EVENT      = 2'd0;
  localparam logic [1:0] ENTRY_MARKER     = 2'd1;
  localparam logic [1:0] ENTRY_CODE_ERROR = 2'd2;

  // Event bits kept after the decoder (tag and timestamp)
  localparam int EVENT_BITS = 18;

  // --------------------------------------------------------------------------
  // Frame configuration
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0]       gate_start;
    logic [7:0]        tag_map;
    logic [3:0]        filter_shift;
    logic [10:0]       noise_start;
    logic [3:0]        noise_log2;
    logic [15:0]       surface_margin;
    logic [15:0]       seabed_margin;
    logic [7:0]        search_half;
    logic [2:0]        gain_shift;
    logic [7:0]        alpha;
    logic [7:0]        beta;
    logic [15:0]       cosine;
    logic [11:0][7:0]  taps;
    logic [15:0][7:0]  gains;
  } config_t;

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0]       frame_count;
    logic [7:0]        frame_errors;
    logic [3:0][7:0]   code_errors;
    logic [3:0][7:0]   misalign;
    logic [3:0][7:0]   marker_rejects;
    logic [3:0][7:0]   drops;
    logic [3:0]        lane_aligned;
  } status_t;

endpackage
