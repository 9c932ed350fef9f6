// ==========================================================================
// rmw_crossbar.sv : lane queues, bank arbitration and same-word merge
// ==========================================================================

module rmw_crossbar (
  input  logic             clock,
  input  logic             reset_n,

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

  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int DEPTH = 8;

  // address = bin[10:2], half = bin[0]
  typedef struct packed {
    logic       set;
    logic [8:0] address;
    logic       half;
  } entry_t;

  // --------------------------------------------------------------------------
  // Lane queues, one per lane and bank
  // --------------------------------------------------------------------------

  // Each lane keeps a queue for every bank, so a bank never waits behind
  // another bank's event at the head of a lane's queue.
  entry_t [LANES-1:0][BANKS-1:0][DEPTH-1:0] queue;
  logic   [LANES-1:0][BANKS-1:0][DEPTH-1:0] filled;
  entry_t [LANES-1:0]                       incoming;
  logic   [LANES-1:0][1:0]                  incoming_bank;
  logic   [LANES-1:0]                       accept;
  logic   [LANES-1:0][BANKS-1:0]            push;
  logic   [LANES-1:0][BANKS-1:0]            pop;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      incoming[lane].set      = steer_set[lane];
      incoming[lane].address  = steer_bin[lane][10:2];
      incoming[lane].half     = steer_bin[lane][0];
      incoming_bank[lane]     = {steer_wavelength[lane], steer_bin[lane][1]};
      accept[lane]            = steer_valid[lane]
                              & (~filled[lane][incoming_bank[lane]][DEPTH-1] | pop[lane][incoming_bank[lane]]);
      for (int bank = 0; bank < BANKS; bank++) begin
        push[lane][bank] = accept[lane] & (incoming_bank[lane] == 2'(bank));
      end
    end
  end

  // fill level, thermometer coded from the head
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      filled <= '0;
      drop   <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (pop[lane][bank] & ~push[lane][bank]) begin
            filled[lane][bank] <= filled[lane][bank] >> 1;
          end else if (~pop[lane][bank] & push[lane][bank]) begin
            filled[lane][bank] <= {filled[lane][bank][DEPTH-2:0], 1'b1};
          end
        end
      end
      drop <= steer_valid & ~accept;
    end
  end

  // A pop shifts every entry one place toward the head, and an accepted
  // event lands in the first free entry after the shift.
  entry_t [LANES-1:0][BANKS-1:0][DEPTH-1:0] shifted;
  logic   [LANES-1:0][BANKS-1:0][DEPTH-1:0] below_filled;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry = 0; entry < DEPTH - 1; entry++) begin
          shifted[lane][bank][entry] = filled[lane][bank][entry + 1] ? queue[lane][bank][entry + 1]
                                                                     : incoming[lane];
        end
        shifted[lane][bank][DEPTH-1] = incoming[lane];
        below_filled[lane][bank]     = {filled[lane][bank][DEPTH-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (pop[lane][bank] & filled[lane][bank][entry]) begin
            queue[lane][bank][entry] <= shifted[lane][bank][entry];
          end else if (~pop[lane][bank] & push[lane][bank] & ~filled[lane][bank][entry]
                       & below_filled[lane][bank][entry]) begin
            queue[lane][bank][entry] <= incoming[lane];
          end
        end
      end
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

  entry_t [BANKS-1:0][LANES-1:0]            head;
  logic   [BANKS-1:0][LANES-1:0][LANES-1:0] same_word;
  logic   [BANKS-1:0][LANES-1:0]            request;
  logic   [BANKS-1:0][LANES-1:0]            grant;
  logic   [BANKS-1:0][LANES-1:0]            merge;
  logic   [BANKS-1:0][1:0]                  first_lane;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        head[bank][lane]    = queue[lane][bank][0];
        request[bank][lane] = filled[lane][bank][0];
      end

      // merge key: set and word address
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          same_word[bank][lane][other] = (head[bank][lane].set == head[bank][other].set)
                                       & (head[bank][lane].address == head[bank][other].address);
        end
      end

      grant[bank] = round_robin(request[bank], first_lane[bank]);
      for (int lane = 0; lane < LANES; lane++) begin
        merge[bank][lane] = request[bank][lane] & |(grant[bank] & same_word[bank][lane]);
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        pop[lane][bank] = merge[bank][lane];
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
        granted[bank]    = granted[bank] | ({$bits(entry_t){grant[bank][lane]}} & head[bank][lane]);
        count_low[bank]  = count_low[bank] + {2'b00, merge[bank][lane] & ~head[bank][lane].half};
        count_high[bank] = count_high[bank] + {2'b00, merge[bank][lane] & head[bank][lane].half};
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
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          busy[0] = busy[0] | (filled[lane][bank][entry] & ~queue[lane][bank][entry].set);
          busy[1] = busy[1] | (filled[lane][bank][entry] & queue[lane][bank][entry].set);
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      busy[0] = busy[0] | (update_valid[bank] & ~update_set[bank]);
      busy[1] = busy[1] | (update_valid[bank] & update_set[bank]);
    end
  end

endmodule
