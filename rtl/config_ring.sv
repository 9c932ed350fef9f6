// ==========================================================================
// config_ring.sv : register ring node and configuration crossing
// ==========================================================================

module config_ring
  import peebles_pkg::*;
(
  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic        ring_power_reset_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        core_clock,
  input  logic        core_reset_n,
  output config_t     config_current,
  output logic        config_taken,
  input  status_t     status,
  input  logic        status_snapshot,

  input  logic        scan_en
);

  localparam config_t CONFIG_RESET = '{
    gate_start:     16'd0,
    tag_map:        8'h09,
    filter_shift:   4'd0,
    noise_start:    11'd0,
    noise_log2:     4'd6,
    surface_margin: 16'd16,
    seabed_margin:  16'd16,
    search_half:    8'd64,
    gain_shift:     3'd7,
    alpha:          8'd128,
    beta:           8'd32,
    cosine:         16'hFFFF,
    taps:           96'd1,
    gains:          {16{8'd16}}
  };

  localparam logic [7:0] IDENT = 8'hB0;

  logic [1:0]  position;
  logic        header_cycle;
  logic        for_this_block;
  logic        serving;
  logic        write_packet;
  logic [7:0]  address;
  logic        data_cycle;
  logic        register_write;
  logic        register_read;
  logic [7:0]  read_value;
  logic [7:0]  forwarded_header;

  config_t     shadow;
  config_t     pending;
  logic        pending_valid;
  logic        commit;
  config_t     transfer;
  logic        request;
  logic        acknowledge_synced;
  logic        need_config_synced;
  logic        handshake_idle;
  logic        transfer_start;
  logic        transfer_load;
  logic        pending_clock;
  logic        transfer_clock;

  status_t     status_transfer;
  logic        status_request;
  logic        status_request_synced;
  logic        status_acknowledge;
  logic        status_load;
  status_t     status_copy;
  logic        status_copy_clock;

  logic        request_synced;
  logic        acknowledge;
  logic        capture;
  logic        need_config;
  logic        config_clock;
  logic        status_acknowledge_synced;
  logic        status_wanted;
  logic        status_send;
  logic        status_transfer_clock;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  // Packet position
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      position <= 2'd0;
    end else if (!ring_in_valid) begin
      position <= 2'd0;
    end else if (position != 2'd3) begin
      position <= position + 2'd1;
    end
  end

  assign header_cycle   = ring_in_valid && (position == 2'd0);
  assign for_this_block = header_cycle && !ring_in_data[6] && (ring_in_data[5:0] == 6'd0);

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      serving <= 1'b0;
    end else if (header_cycle) begin
      serving <= for_this_block;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (header_cycle) begin
      write_packet <= ring_in_data[7];
    end
    if (ring_in_valid && (position == 2'd1)) begin
      address <= ring_in_data;
    end
  end

  assign data_cycle     = ring_in_valid && (position == 2'd2) && serving;
  assign register_write = data_cycle && write_packet;
  assign register_read  = data_cycle && !write_packet;

  // Header rewrite
  always_comb begin
    forwarded_header = ring_in_data;
    if (!ring_in_data[6]) begin
      if (ring_in_data[5:0] == 6'd0) begin
        forwarded_header[6] = 1'b1;
      end else begin
        forwarded_header[5:0] = ring_in_data[5:0] - 6'd1;
      end
    end
  end

  // Forwarding register
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (header_cycle) begin
        ring_out_data <= forwarded_header;
      end else if (register_read) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      shadow <= CONFIG_RESET;
    end else if (register_write) begin
      case (address)
        8'h10:   shadow.gate_start[7:0]      <= ring_in_data;
        8'h11:   shadow.gate_start[15:8]     <= ring_in_data;
        8'h12:   shadow.tag_map              <= ring_in_data;
        8'h13:   shadow.filter_shift         <= ring_in_data[3:0];
        8'h14:   shadow.noise_start[7:0]     <= ring_in_data;
        8'h15:   shadow.noise_start[10:8]    <= ring_in_data[2:0];
        8'h16:   shadow.noise_log2           <= ring_in_data[3:0];
        8'h17:   shadow.surface_margin[7:0]  <= ring_in_data;
        8'h18:   shadow.surface_margin[15:8] <= ring_in_data;
        8'h19:   shadow.seabed_margin[7:0]   <= ring_in_data;
        8'h1A:   shadow.seabed_margin[15:8]  <= ring_in_data;
        8'h1B:   shadow.search_half          <= ring_in_data;
        8'h1C:   shadow.gain_shift           <= ring_in_data[2:0];
        8'h1D:   shadow.alpha                <= ring_in_data;
        8'h1E:   shadow.beta                 <= ring_in_data;
        8'h1F:   shadow.cosine[7:0]          <= ring_in_data;
        8'h20:   shadow.cosine[15:8]         <= ring_in_data;
        default: ;
      endcase
      for (int k = 0; k < 12; k++) begin
        if (address == 8'(8'h30 + k)) begin
          shadow.taps[k] <= ring_in_data;
        end
      end
      for (int k = 0; k < 16; k++) begin
        if (address == 8'(8'h40 + k)) begin
          shadow.gains[k] <= ring_in_data;
        end
      end
    end
  end

  // Register read
  always_comb begin
    read_value = 8'd0;
    case (address)
      8'h00:   read_value = IDENT;
      8'h02:   read_value = {5'd0, !need_config_synced, request || acknowledge_synced, pending_valid};
      8'h10:   read_value = shadow.gate_start[7:0];
      8'h11:   read_value = shadow.gate_start[15:8];
      8'h12:   read_value = shadow.tag_map;
      8'h13:   read_value = {4'd0, shadow.filter_shift};
      8'h14:   read_value = shadow.noise_start[7:0];
      8'h15:   read_value = {5'd0, shadow.noise_start[10:8]};
      8'h16:   read_value = {4'd0, shadow.noise_log2};
      8'h17:   read_value = shadow.surface_margin[7:0];
      8'h18:   read_value = shadow.surface_margin[15:8];
      8'h19:   read_value = shadow.seabed_margin[7:0];
      8'h1A:   read_value = shadow.seabed_margin[15:8];
      8'h1B:   read_value = shadow.search_half;
      8'h1C:   read_value = {5'd0, shadow.gain_shift};
      8'h1D:   read_value = shadow.alpha;
      8'h1E:   read_value = shadow.beta;
      8'h1F:   read_value = shadow.cosine[7:0];
      8'h20:   read_value = shadow.cosine[15:8];
      8'h80:   read_value = status_copy.frame_count[7:0];
      8'h81:   read_value = status_copy.frame_count[15:8];
      8'h82:   read_value = status_copy.frame_errors;
      8'h94:   read_value = {4'd0, status_copy.lane_aligned};
      default: ;
    endcase
    for (int k = 0; k < 12; k++) begin
      if (address == 8'(8'h30 + k)) begin
        read_value = shadow.taps[k];
      end
    end
    for (int k = 0; k < 16; k++) begin
      if (address == 8'(8'h40 + k)) begin
        read_value = shadow.gains[k];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (address == 8'(8'h84 + k)) begin
        read_value = status_copy.code_errors[k];
      end
      if (address == 8'(8'h88 + k)) begin
        read_value = status_copy.misalign[k];
      end
      if (address == 8'(8'h8C + k)) begin
        read_value = status_copy.marker_rejects[k];
      end
      if (address == 8'(8'h90 + k)) begin
        read_value = status_copy.drops[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit into the pending buffer
  // --------------------------------------------------------------------------
  assign commit = register_write && (address == 8'h01) && ring_in_data[0];

  clock_gate u_pending_gate (
    .clock       (ring_clock),
    .enable      (commit),
    .scan_en     (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending <= shadow;
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      pending_valid <= 1'b0;
    end else if (commit) begin
      pending_valid <= 1'b1;
    end else if (transfer_load) begin
      pending_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer handshake, ring side
  // --------------------------------------------------------------------------
  assign handshake_idle = !request && !acknowledge_synced;
  assign transfer_start = handshake_idle && (pending_valid || need_config_synced);
  assign transfer_load  = transfer_start && pending_valid;

  // The gate is held open during the power-up reset. A simulation that
  // starts from random values may see no falling reset edge, and the
  // asynchronous reset then takes effect only at a clock edge.
  clock_gate u_transfer_gate (
    .clock       (ring_clock),
    .enable      (transfer_load | !ring_power_reset_n),
    .scan_en     (scan_en),
    .gated_clock (transfer_clock)
  );

  // The transfer register is reset only at power-up, when both resets are
  // low together, because the core may be sampling it during a ring reset.
  always_ff @(posedge transfer_clock or negedge ring_power_reset_n) begin
    if (!ring_power_reset_n) begin
      transfer <= CONFIG_RESET;
    end else begin
      transfer <= pending;
    end
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (transfer_start) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // The acknowledge copy survives a ring reset, so a request dropped by that
  // reset is not raised again until the core has lowered its acknowledge.
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clock    (ring_clock),
    .reset_n  (ring_power_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_need_config_sync (
    .clock    (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (need_config),
    .data_out (need_config_synced)
  );

  // --------------------------------------------------------------------------
  // Status handshake, ring side
  // --------------------------------------------------------------------------
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_status_request_sync (
    .clock    (ring_clock),
    .reset_n  (ring_reset_n),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  assign status_load = status_request_synced && !status_acknowledge;

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_synced;
    end
  end

  // Held open during the power-up reset, as the transfer gate
  clock_gate u_status_copy_gate (
    .clock       (ring_clock),
    .enable      (status_load | !ring_power_reset_n),
    .scan_en     (scan_en),
    .gated_clock (status_copy_clock)
  );

  // Status copy cleared at power-up only
  always_ff @(posedge status_copy_clock or negedge ring_power_reset_n) begin
    if (!ring_power_reset_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_transfer;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Configuration capture
  // --------------------------------------------------------------------------
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign capture = request_synced && !acknowledge;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  clock_gate u_config_gate (
    .clock       (core_clock),
    .enable      (capture),
    .scan_en     (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    config_current <= transfer;
  end

  // Need-config level
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      need_config <= 1'b1;
    end else if (capture) begin
      need_config <= 1'b0;
    end
  end

  assign config_taken = !need_config;

  // --------------------------------------------------------------------------
  // Status handshake, core side
  // --------------------------------------------------------------------------
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_status_acknowledge_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_synced)
  );

  // A snapshot that finds the handshake busy is sent when it frees
  assign status_send = (status_snapshot || status_wanted) && !status_request && !status_acknowledge_synced;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_wanted  <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_wanted <= (status_snapshot || status_wanted) && !status_send;
      if (status_send) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_synced) begin
        status_request <= 1'b0;
      end
    end
  end

  clock_gate u_status_transfer_gate (
    .clock       (core_clock),
    .enable      (status_send),
    .scan_en     (scan_en),
    .gated_clock (status_transfer_clock)
  );

  always_ff @(posedge status_transfer_clock) begin
    status_transfer <= status;
  end

endmodule
