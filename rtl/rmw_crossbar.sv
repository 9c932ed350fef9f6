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

  // bank = {wavelength, bin[1]}, address = bin[10:2], half = bin[0]
  typedef struct packed {
    logic       set;
    logic [1:0] bank;
    logic [8:0] address;
    logic       half;
  } entry_t;

  // --------------------------------------------------------------------------
  // Lane queues
  // --------------------------------------------------------------------------

  entry_t [LANES-1:0][DEPTH-1:0] queue;
  logic   [LANES-1:0][DEPTH-1:0] filled;
  entry_t [LANES-1:0]            incoming;
  logic   [LANES-1:0]            accept;
  logic   [LANES-1:0]            pop;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      incoming[lane].set     = steer_set[lane];
      incoming[lane].bank    = {steer_wavelength[lane], steer_bin[lane][1]};
      incoming[lane].address = steer_bin[lane][10:2];
      incoming[lane].half    = steer_bin[lane][0];
      accept[lane]           = steer_valid[lane] & (~filled[lane][DEPTH-1] | pop[lane]);
    end
  end

  // fill level, thermometer coded from the head
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      filled <= '0;
      drop   <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pop[lane] & ~accept[lane]) begin
          filled[lane] <= filled[lane] >> 1;
        end else if (~pop[lane] & accept[lane]) begin
          filled[lane] <= {filled[lane][DEPTH-2:0], 1'b1};
        end
      end
      drop <= steer_valid & ~accept;
    end
  end

  // A pop shifts every entry one place toward the head, and an accepted
  // event lands in the first free entry after the shift.
  entry_t [LANES-1:0][DEPTH-1:0] shifted;
  logic   [LANES-1:0][DEPTH-1:0] below_filled;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        shifted[lane][entry] = filled[lane][entry + 1] ? queue[lane][entry + 1] : incoming[lane];
      end
      shifted[lane][DEPTH-1] = incoming[lane];
      below_filled[lane]     = {filled[lane][DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (pop[lane] & filled[lane][entry]) begin
          queue[lane][entry] <= shifted[lane][entry];
        end else if (~pop[lane] & accept[lane] & ~filled[lane][entry] & below_filled[lane][entry]) begin
          queue[lane][entry] <= incoming[lane];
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

  entry_t [LANES-1:0]            head;
  logic   [LANES-1:0][LANES-1:0] same_word;
  logic   [BANKS-1:0][LANES-1:0] request;
  logic   [BANKS-1:0][LANES-1:0] grant;
  logic   [BANKS-1:0][LANES-1:0] merge;
  logic   [BANKS-1:0][1:0]       first_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head[lane] = queue[lane][0];
    end

    // merge key: set and word address
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_word[lane][other] = (head[lane].set == head[other].set)
                               & (head[lane].address == head[other].address);
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[bank][lane] = filled[lane][0] & (head[lane].bank == 2'(bank));
      end
      grant[bank] = round_robin(request[bank], first_lane[bank]);
      for (int lane = 0; lane < LANES; lane++) begin
        merge[bank][lane] = request[bank][lane] & |(grant[bank] & same_word[lane]);
      end
    end

    pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pop = pop | merge[bank];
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
        granted[bank]    = granted[bank] | ({$bits(entry_t){grant[bank][lane]}} & head[lane]);
        count_low[bank]  = count_low[bank] + {2'b00, merge[bank][lane] & ~head[lane].half};
        count_high[bank] = count_high[bank] + {2'b00, merge[bank][lane] & head[lane].half};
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
      for (int entry = 0; entry < DEPTH; entry++) begin
        busy[0] = busy[0] | (filled[lane][entry] & ~queue[lane][entry].set);
        busy[1] = busy[1] | (filled[lane][entry] & queue[lane][entry].set);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      busy[0] = busy[0] | (update_valid[bank] & ~update_set[bank]);
      busy[1] = busy[1] | (update_valid[bank] & update_set[bank]);
    end
  end

endmodule
