// ==========================================================================
// rmw_crossbar.sv : lane queues, bank arbitration and same-word merge
// ==========================================================================

module rmw_crossbar (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [3:0]       steer_valid,
  input  logic [3:0]       steer_wavelength,
  input  logic [3:0][10:0] steer_bin,
  input  logic [3:0]       steer_set,

  output logic [3:0]       update_valid,
  output logic [3:0]       update_set,
  output logic [3:0][8:0]  update_address,
  output logic [3:0][2:0]  update_increment_low,
  output logic [3:0][2:0]  update_increment_high,

  output logic [3:0]       drop,
  output logic [1:0]       busy
);

  localparam int LANES   = 4;
  localparam int BANKS   = 4;
  localparam int INDICES = 2;
  localparam int DEPTH   = 10;

  // bank = {wavelength, bin[1]}, address = bin[10:2], half = bin[0]
  typedef struct packed {
    logic       set;
    logic       wavelength;
    logic [8:0] address;
    logic       half;
  } entry_t;

  // --------------------------------------------------------------------------
  // Lane queues, one per lane and bank index
  // --------------------------------------------------------------------------

  // Each lane keeps a queue for each bank index bin[1], read by the banks of
  // both wavelengths with that index, so the two banks of one wavelength
  // never wait behind each other's events at a queue head. Ten entries take
  // the burst after a marker release at 108 MHz, when a held lane delivers
  // up to 11 events in a row into one bank that the other lanes share.
  entry_t [LANES-1:0][INDICES-1:0][DEPTH-1:0] queue;
  logic   [LANES-1:0][INDICES-1:0][DEPTH-1:0] filled;
  entry_t [LANES-1:0]                         incoming;
  logic   [LANES-1:0]                         incoming_index;
  logic   [LANES-1:0]                         accept;
  logic   [LANES-1:0][INDICES-1:0]            push;
  logic   [LANES-1:0][INDICES-1:0]            pop;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      incoming[lane].set        = steer_set[lane];
      incoming[lane].wavelength = steer_wavelength[lane];
      incoming[lane].address    = steer_bin[lane][10:2];
      incoming[lane].half       = steer_bin[lane][0];
      incoming_index[lane]      = steer_bin[lane][1];
      accept[lane]              = steer_valid[lane]
                                & (~filled[lane][incoming_index[lane]][DEPTH-1] | pop[lane][incoming_index[lane]]);
      for (int index = 0; index < INDICES; index++) begin
        push[lane][index] = accept[lane] & (incoming_index[lane] == 1'(index));
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drop <= '0;
    end else begin
      drop <= steer_valid & ~accept;
    end
  end

  // A pop shifts every entry one place toward the head, and an accepted
  // event lands in the first free entry after the shift.
  entry_t [LANES-1:0][INDICES-1:0][DEPTH-1:0] shifted;
  logic   [LANES-1:0][INDICES-1:0][DEPTH-1:0] below_filled;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < INDICES; index++) begin
        for (int entry = 0; entry < DEPTH - 1; entry++) begin
          shifted[lane][index][entry] = filled[lane][index][entry + 1] ? queue[lane][index][entry + 1]
                                                                     : incoming[lane];
        end
        shifted[lane][index][DEPTH-1] = incoming[lane];
        below_filled[lane][index]     = {filled[lane][index][DEPTH-2:0], 1'b1};
      end
    end
  end

  // Each queue has its own gated clock, open while the queue holds an event
  // or one arrives for it. Both come from registers, so the gate's enable
  // is early, and a pop or a push can only happen while it is open.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar index = 0; index < INDICES; index++) begin : g_index
      logic                   queue_clock;
      logic [DEPTH-1:0]       level;
      entry_t [DEPTH-1:0]     entries;

      clock_gate u_gate (
        .clock       (clock),
        .enable      (filled[lane][index][0] | (steer_valid[lane] & (incoming_index[lane] == 1'(index)))),
        .scan_en     (scan_en),
        .gated_clock (queue_clock)
      );

      // fill level, thermometer coded from the head
      always_ff @(posedge queue_clock or negedge reset_n) begin
        if (!reset_n) begin
          level <= '0;
        end else if (pop[lane][index] & ~push[lane][index]) begin
          level <= level >> 1;
        end else if (~pop[lane][index] & push[lane][index]) begin
          level <= {level[DEPTH-2:0], 1'b1};
        end
      end

      always_ff @(posedge queue_clock) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (pop[lane][index] & level[entry]) begin
            entries[entry] <= shifted[lane][index][entry];
          end else if (~pop[lane][index] & push[lane][index] & ~level[entry]
                       & below_filled[lane][index][entry]) begin
            entries[entry] <= incoming[lane];
          end
        end
      end

      assign filled[lane][index] = level;
      assign queue[lane][index]  = entries;
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration and merge
  // --------------------------------------------------------------------------

  // the requesting lane nearest at or after first wins
  function automatic logic [LANES-1:0] round_robin(
    input logic [LANES-1:0] request,
    input logic [1:0]       first
  );
    logic [LANES-1:0] choice;
    logic [1:0]       lane;
    choice = '0;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      lane = first + 2'(offset);
      if (request[lane]) begin
        choice = LANES'(1) << lane;
      end
    end
    return choice;
  endfunction

  entry_t [INDICES-1:0][LANES-1:0]            head;
  logic   [INDICES-1:0][LANES-1:0][LANES-1:0] same_word;
  logic   [BANKS-1:0][LANES-1:0]              request;
  logic   [BANKS-1:0][LANES-1:0]              grant;
  logic   [BANKS-1:0][LANES-1:0]              merge;
  logic   [BANKS-1:0][1:0]                    first_lane;

  always_comb begin
    // merge key: set and word address
    for (int index = 0; index < INDICES; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        head[index][lane] = queue[lane][index][0];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          same_word[index][lane][other] = (head[index][lane].set == head[index][other].set)
                                       & (head[index][lane].address == head[index][other].address);
        end
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[bank][lane] = filled[lane][bank % INDICES][0]
                            & (head[bank % INDICES][lane].wavelength == 1'(bank / INDICES));
      end
      grant[bank] = round_robin(request[bank], first_lane[bank]);
      for (int lane = 0; lane < LANES; lane++) begin
        merge[bank][lane] = request[bank][lane] & |(grant[bank] & same_word[bank % INDICES][lane]);
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < INDICES; index++) begin
        pop[lane][index] = merge[index][lane] | merge[index + INDICES][lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank updates
  // --------------------------------------------------------------------------

  entry_t [BANKS-1:0]      granted;
  logic   [BANKS-1:0][2:0] count_low;
  logic   [BANKS-1:0][2:0] count_high;
  logic   [BANKS-1:0][1:0] next_first;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      granted[bank]    = '0;
      count_low[bank]  = 3'd0;
      count_high[bank] = 3'd0;
      next_first[bank] = first_lane[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        granted[bank]    = granted[bank] | ({$bits(entry_t){grant[bank][lane]}} & head[bank % INDICES][lane]);
        count_low[bank]  = count_low[bank] + {2'b00, merge[bank][lane] & ~head[bank % INDICES][lane].half};
        count_high[bank] = count_high[bank] + {2'b00, merge[bank][lane] & head[bank % INDICES][lane].half};
        if (grant[bank][lane]) begin
          next_first[bank] = 2'(lane + 1);
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_valid <= '0;
      first_lane   <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        update_valid[bank] <= |request[bank];
      end
      first_lane <= next_first;
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      update_set[bank]            <= granted[bank].set;
      update_address[bank]        <= granted[bank].address;
      update_increment_low[bank]  <= count_low[bank];
      update_increment_high[bank] <= count_high[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Updates in flight per set
  // --------------------------------------------------------------------------

  always_comb begin
    busy = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < INDICES; index++) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          busy[0] = busy[0] | (filled[lane][index][entry] & ~queue[lane][index][entry].set);
          busy[1] = busy[1] | (filled[lane][index][entry] & queue[lane][index][entry].set);
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      busy[0] = busy[0] | (update_valid[bank] & ~update_set[bank]);
      busy[1] = busy[1] | (update_valid[bank] & update_set[bank]);
    end
  end

endmodule
