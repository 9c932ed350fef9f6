// ==========================================================================
// bank_update.sv : read-modify-write of one histogram bank
// ==========================================================================

module bank_update #(
  parameter bit WAVELENGTH = 1'b0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        update_valid,
  input  logic        update_set,
  input  logic [8:0]  update_address,
  input  logic [2:0]  update_increment_low,
  input  logic [2:0]  update_increment_high,

  input  logic        scan_read,
  input  logic [8:0]  scan_address,
  input  logic        scan_set,
  input  logic        scan_wavelength,
  output logic [31:0] scan_word,

  input  logic        clear_all,
  input  logic [8:0]  clear_address
);

  typedef struct packed {
    logic       set;
    logic [8:0] address;
    logic [2:0] increment_low;
    logic [2:0] increment_high;
  } update_t;

  // --------------------------------------------------------------------------
  // Update pipeline
  // --------------------------------------------------------------------------

  update_t transport;
  update_t lookup;
  update_t compare;
  update_t modify;
  logic    transport_valid;
  logic    lookup_valid;
  logic    compare_valid;
  logic    modify_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      transport_valid <= 1'b0;
      lookup_valid    <= 1'b0;
      compare_valid   <= 1'b0;
      modify_valid    <= 1'b0;
    end else begin
      transport_valid <= update_valid;
      lookup_valid    <= transport_valid;
      compare_valid   <= lookup_valid;
      modify_valid    <= compare_valid;
    end
  end

  always_ff @(posedge clock) begin
    transport.set            <= update_set;
    transport.address        <= update_address;
    transport.increment_low  <= update_increment_low;
    transport.increment_high <= update_increment_high;
    lookup                   <= transport;
    compare                  <= lookup;
    modify                   <= compare;
  end

  // --------------------------------------------------------------------------
  // Port 1 reads
  // --------------------------------------------------------------------------

  logic             scan_hit;
  logic             transport_hazard;
  logic [1:0]       scan_to;
  logic [1:0]       lookup_to;
  logic [1:0]       read_enable;
  logic [1:0][8:0]  read_address;
  logic [1:0][31:0] read_data;

  assign scan_hit = scan_read & (scan_wavelength == WAVELENGTH);

  // The update now in compare presents its write in the cycle in which this
  // read would be presented. Skip the read, since forwarding supplies the
  // word, because a macro must never read and write one address in one cycle.
  assign transport_hazard = compare_valid
                          & (compare.set == transport.set)
                          & (compare.address == transport.address);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      scan_to[s]   = scan_hit & (scan_set == 1'(s));
      lookup_to[s] = transport_valid & ~transport_hazard & (transport.set == 1'(s));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 2'b00;
    end else begin
      read_enable <= scan_to | lookup_to;
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < 2; s++) begin
      read_address[s] <= scan_to[s] ? scan_address : transport.address;
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding select
  // --------------------------------------------------------------------------

  // The update one ahead (now in modify) is written after this update's
  // read, and the one two ahead (now in last) at the edge of the read, so
  // both are forwarded. The nearer one wins. Each select is kept once per
  // half word, so that it drives only that half's 16 bits ahead of the add.
  // The read word comes from the macro of the update's set, and that set
  // choice is folded into the memory select, one per macro.

  logic            match_modify;
  logic            match_last;
  logic            pick_fetched;
  logic [1:0][1:0] pick_memory;
  logic [1:0]      pick_last;
  logic [1:0]      pick_previous;
  logic [1:0]      write_to;
  logic            last_valid;
  logic            last_set;
  logic [8:0]      last_address;
  logic [31:0]     last_word;
  logic [31:0]     previous_word;

  assign match_modify = modify_valid
                      & (modify.set == compare.set)
                      & (modify.address == compare.address);
  assign match_last   = last_valid
                      & (last_set == compare.set)
                      & (last_address == compare.address);

  assign pick_fetched = compare_valid & ~match_modify & ~match_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pick_memory   <= '0;
      pick_last     <= 2'b00;
      pick_previous <= 2'b00;
      write_to      <= 2'b00;
    end else begin
      pick_memory[0] <= {2{pick_fetched & ~compare.set}};
      pick_memory[1] <= {2{pick_fetched & compare.set}};
      pick_last      <= {2{compare_valid & match_modify}};
      pick_previous  <= {2{compare_valid & ~match_modify & match_last}};
      write_to[0]    <= compare_valid & ~compare.set;
      write_to[1]    <= compare_valid & compare.set;
    end
  end

  // --------------------------------------------------------------------------
  // Saturating add
  // --------------------------------------------------------------------------

  // Each half is a 16-bit Sklansky prefix adder, and its carry out forces
  // the half to 0xFFFF. The increment has three bits, so most of the
  // network reduces to the AND of the operand's upper bits.
  localparam int LEVELS = 4;

  logic [1:0][15:0]           operand;
  logic [1:0][15:0]           increment;
  logic [1:0][15:0]           bit_generate;
  logic [1:0][15:0]           bit_propagate;
  logic [1:0][LEVELS:0][15:0] group_generate;
  logic [1:0][LEVELS:0][15:0] group_propagate;
  logic [1:0][16:0]           carry;
  logic [1:0][15:0]           sum;
  logic [31:0]                new_word;

  assign increment[0] = 16'(modify.increment_low);
  assign increment[1] = 16'(modify.increment_high);

  for (genvar half = 0; half < 2; half++) begin : g_half

    // operand select
    assign operand[half] = ({16{pick_memory[0][half]}} & read_data[0][16*half +: 16])
                         | ({16{pick_memory[1][half]}} & read_data[1][16*half +: 16])
                         | ({16{pick_last[half]}} & last_word[16*half +: 16])
                         | ({16{pick_previous[half]}} & previous_word[16*half +: 16]);

    // bit terms
    assign bit_generate[half]       = operand[half] & increment[half];
    assign bit_propagate[half]      = operand[half] ^ increment[half];
    assign group_generate[half][0]  = bit_generate[half];
    assign group_propagate[half][0] = bit_propagate[half];

    // prefix levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      for (genvar position = 0; position < 16; position++) begin : g_bit
        if ((position >> level) % 2 == 1) begin : g_merge
          localparam int BELOW = ((position >> level) << level) - 1;

          assign group_generate[half][level+1][position]  = group_generate[half][level][position]
                                                          | (group_propagate[half][level][position]
                                                             & group_generate[half][level][BELOW]);
          assign group_propagate[half][level+1][position] = group_propagate[half][level][position]
                                                          & group_propagate[half][level][BELOW];
        end else begin : g_pass
          assign group_generate[half][level+1][position]  = group_generate[half][level][position];
          assign group_propagate[half][level+1][position] = group_propagate[half][level][position];
        end
      end
    end

    // sum and saturation
    assign carry[half]             = {group_generate[half][LEVELS], 1'b0};
    assign sum[half]               = bit_propagate[half] ^ carry[half][15:0];
    assign new_word[16*half +: 16] = sum[half] | {16{carry[half][16]}};
  end

  // written words of the last two cycles
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= modify_valid;
    end
  end

  always_ff @(posedge clock) begin
    last_set      <= modify.set;
    last_address  <= modify.address;
    last_word     <= new_word;
    previous_word <= last_word;
  end

  // --------------------------------------------------------------------------
  // Scan readout and clear
  // --------------------------------------------------------------------------

  logic [2:0]      sweep_valid;
  logic [2:0]      sweep_set;
  logic [2:0][8:0] sweep_address;
  logic [1:0]      clear_to;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_valid <= 3'b000;
    end else begin
      sweep_valid <= {sweep_valid[1:0], scan_hit};
    end
  end

  always_ff @(posedge clock) begin
    sweep_set     <= {sweep_set[1:0], scan_set};
    sweep_address <= {sweep_address[1:0], scan_address};
  end

  // The scanned word is taken from the read registers in the cycle after
  // the capture, and is used only in that cycle (scan_valid).
  assign scan_word = sweep_set[2] ? read_data[1] : read_data[0];

  // The clear of an address follows its read by two cycles.
  assign clear_to[0] = sweep_valid[2] & ~sweep_set[2];
  assign clear_to[1] = sweep_valid[2] & sweep_set[2];

  // --------------------------------------------------------------------------
  // Port 0 writes
  // --------------------------------------------------------------------------

  logic [1:0]       write_enable;
  logic [1:0][8:0]  write_address;
  logic [1:0][31:0] write_data;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_enable[s] = write_to[s] | clear_to[s] | clear_all;
      if (write_to[s]) begin
        write_address[s] = modify.address;
      end else if (clear_to[s]) begin
        write_address[s] = sweep_address[2];
      end else begin
        write_address[s] = clear_address;
      end
      write_data[s] = {32{write_to[s]}} & new_word;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  sram_512x32 u_set0 (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (4'b1111),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  sram_512x32 u_set1 (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (4'b1111),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checked at the falling edge, which sees what the next rising edge
  // samples, so that a random start state, which the reset reaches only at
  // the first rising edge, is never checked.
  scanned_set_idle : assert property (
    @(negedge clock) disable iff (!reset_n)
    !scan_hit
    || !(update_valid && update_set == scan_set)
    && !(transport_valid && transport.set == scan_set)
    && !(lookup_valid && lookup.set == scan_set)
    && !(compare_valid && compare.set == scan_set)
    && !(modify_valid && modify.set == scan_set)
  );

  initial_clear_idle : assert property (
    @(negedge clock) disable iff (!reset_n)
    !clear_all
    || !update_valid && !transport_valid && !lookup_valid
    && !compare_valid && !modify_valid && !scan_hit
  );

  for (genvar s = 0; s < 2; s++) begin : g_port_check
    read_write_apart : assert property (
      @(negedge clock) disable iff (!reset_n)
      !(read_enable[s] && write_enable[s] && read_address[s] == write_address[s])
    );
  end

endmodule
