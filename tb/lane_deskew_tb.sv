// ==========================================================================
// lane_deskew_tb.sv : unit testbench of the deskew's marker window
// ==========================================================================

module lane_deskew_tb;

  import peebles_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES    = 4;
  localparam int SETTLE   = 60;
  localparam int WATCHDOG = 100000;

  // --------------------------------------------------------------------------
  // Deskew under test
  // --------------------------------------------------------------------------

  logic                       clock = 1'b0;
  logic                       reset_n = 1'b0;
  logic [3:0]                 entry_valid;
  logic [3:0][1:0]            entry_kind;
  logic [3:0]                 entry_lost;
  logic [3:0][EVENT_BITS-1:0] entry_data;
  logic [3:0]                 lane_in_reset = '0;
  logic [3:0]                 read_enable;
  logic [3:0]                 event_valid;
  logic [3:0][EVENT_BITS-1:0] event_data;
  logic                       marker_release;
  logic [3:0]                 aligned;
  logic [3:0]                 code_error;
  logic [3:0]                 misalign;
  logic [3:0]                 marker_reject;
  logic [3:0]                 buffer_lost;

  lane_deskew dut (
    .core_clock     (clock),
    .core_reset_n   (reset_n),
    .scan_en        (1'b0),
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

  always #5 clock = ~clock;

  int failures = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    failures++;
  endfunction

  // --------------------------------------------------------------------------
  // Elastic buffer outputs
  // --------------------------------------------------------------------------

  // Each lane offers the head of its own queue, as the buffer's output
  // register does, and a read takes it at the next edge.
  typedef struct packed {
    logic [1:0]            kind;
    logic [EVENT_BITS-1:0] data;
  } item_t;

  item_t    waiting [LANES][$];
  bit [3:0] taken = '0;

  function automatic void present();
    for (int lane = 0; lane < LANES; lane++) begin
      entry_valid[lane] = waiting[lane].size() != 0;
      entry_kind[lane]  = entry_valid[lane] ? waiting[lane][0].kind : ENTRY_EVENT;
      entry_data[lane]  = entry_valid[lane] ? waiting[lane][0].data : '0;
      entry_lost[lane]  = 1'b0;
    end
  endfunction

  initial present();

  // Heads read at an edge leave at the falling edge after it, so that the
  // inputs never change at the edge that samples them.
  always @(negedge clock) begin
    for (int lane = 0; lane < LANES; lane++)
      if (taken[lane])
        void'(waiting[lane].pop_front());
    taken = '0;
    present();
  end

  // --------------------------------------------------------------------------
  // Edge count and strobe counters
  // --------------------------------------------------------------------------

  // Every output is a register, so the value sampled at edge e was set at
  // edge e - 1 by the cycle that ended there. Cycle X is the one that ends
  // at edge X. A marker enters in cycle X when entry_valid and read_enable
  // are high at edge X, and a window decided in cycle X shows its strobe at
  // edge X + 1.
  int edge_count = 0;
  int releases   = 0;
  int release_edge;
  int reject_edge [LANES];
  int rejects     [LANES];
  int misaligns   [LANES];
  int events      [LANES];

  typedef struct packed {
    int       edge_number;
    bit       released;
    bit [3:0] reject;
    bit [3:0] misalign;
  } strobe_t;

  typedef struct packed {
    int                    edge_number;
    logic [EVENT_BITS-1:0] data;
  } output_t;

  typedef struct packed {
    int                    edge_number;
    logic [1:0]            kind;
    logic [EVENT_BITS-1:0] data;
  } entry_t;

  strobe_t strobes        [$];
  int      marker_entries [LANES][$];
  int      event_entries  [LANES][$];
  output_t event_outputs  [LANES][$];
  entry_t  entry_log      [LANES][$];

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      rejects[lane]     = 0;
      misaligns[lane]   = 0;
      events[lane]      = 0;
      reject_edge[lane] = -1;
    end

  always @(posedge clock) begin
    edge_count++;
    if (reset_n) begin
      if ($isunknown({marker_release, marker_reject, misalign, event_valid, aligned}))
        fail($sformatf("edge %0d: unknown deskew output", edge_count));
      if (marker_release) begin
        releases++;
        release_edge = edge_count;
      end
      if (marker_release || marker_reject != 0 || misalign != 0)
        strobes.push_back('{edge_count, marker_release, marker_reject, misalign});
      for (int lane = 0; lane < LANES; lane++) begin
        if (marker_reject[lane]) begin
          rejects[lane]++;
          reject_edge[lane] = edge_count;
        end
        misaligns[lane] += int'(misalign[lane]);
        events[lane]    += int'(event_valid[lane]);
        taken[lane]      = entry_valid[lane] & read_enable[lane];
        if (taken[lane] && !lane_in_reset[lane] && entry_kind[lane] == ENTRY_MARKER)
          marker_entries[lane].push_back(edge_count);
        if (taken[lane] && !lane_in_reset[lane] && entry_kind[lane] == ENTRY_EVENT)
          event_entries[lane].push_back(edge_count);
        if (taken[lane] && !lane_in_reset[lane])
          entry_log[lane].push_back('{edge_count, entry_kind[lane], entry_data[lane]});
        if (event_valid[lane])
          event_outputs[lane].push_back('{edge_count, event_data[lane]});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus steps
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge, half a cycle before they are sampled.
  task automatic cycles(int count);
    repeat (count) @(negedge clock);
  endtask

  task automatic to_edge(int target);
    while (edge_count < target - 1)
      @(negedge clock);
    if (edge_count != target - 1)
      $fatal(1, "BENCH FAIL edge %0d has passed, at edge %0d", target, edge_count);
    @(negedge clock);
  endtask

  // Inputs set on return are sampled at edge target
  task automatic wait_for_edge(int target);
    if (edge_count >= target)
      $fatal(1, "BENCH FAIL edge %0d has passed, at edge %0d", target, edge_count);
    while (edge_count < target - 1)
      @(negedge clock);
  endtask

  task automatic offer(int lane, logic [1:0] kind, int value = 0);
    waiting[lane].push_back('{kind, EVENT_BITS'(value)});
    present();
  endtask

  task automatic offer_events(int lane, int count);
    for (int n = 0; n < count; n++)
      offer(lane, ENTRY_EVENT, 100 + n);
  endtask

  // A lane reset seen for a few cycles, long enough to empty the lane
  task automatic pulse_reset(int lane, int first_edge);
    to_edge(first_edge - 1);
    lane_in_reset[lane] = 1'b1;
    cycles(4);
    lane_in_reset[lane] = 1'b0;
  endtask

  // All four lanes join with one marker each, or leave through a reset
  task automatic join_all();
    for (int lane = 0; lane < LANES; lane++)
      offer(lane, ENTRY_MARKER);
    cycles(SETTLE);
    if (aligned != 4'hF)
      fail($sformatf("lanes %b aligned after markers on all four", aligned));
  endtask

  task automatic leave_all();
    lane_in_reset = 4'hF;
    cycles(4);
    lane_in_reset = 4'h0;
    cycles(4);
    if (aligned != 4'h0)
      fail($sformatf("lanes %b still aligned after a reset of all four", aligned));
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Edges from a marker's offer to the strobe of its window's outcome,
  // measured with no reset. The decision cycle ends one edge earlier, and a
  // reset first seen in that cycle is sampled at that edge and not before.
  int outcome_delay;

  task automatic measure(int lane);
    int offered;
    int rejects_before;
    join_all();
    rejects_before = rejects[lane];
    offered        = edge_count + 1;
    offer(lane, ENTRY_MARKER);
    cycles(SETTLE);
    if (rejects[lane] != rejects_before + 1)
      fail($sformatf("lane %0d: a false marker alone is counted %0d times", lane, rejects[lane] - rejects_before));
    outcome_delay = reject_edge[lane] - offered;
    $display("lane %0d: a marker offered at an edge is decided %0d edges later", lane, outcome_delay - 1);
  endtask

  // A false marker of one aligned lane, with that lane's reset first seen
  // offset cycles after the decision cycle. Before or in the decision cycle
  // the marker is discarded without a count, after it the window is
  // rejected with the lane in it. Entries behind the marker must not leave.
  task automatic rejected_window(int lane, int offset);
    int offered;
    int rejects_before;
    int events_before;
    bit counted;
    join_all();
    rejects_before = rejects[lane];
    events_before  = events[lane];
    offered        = edge_count + 1;
    offer(lane, ENTRY_MARKER);
    offer_events(lane, 6);
    pulse_reset(lane, offered + outcome_delay - 1 + offset);
    cycles(SETTLE);
    counted = rejects[lane] != rejects_before;
    if (counted != (offset > 0))
      fail($sformatf("lane %0d, reset %0d cycles after the decision: marker counted %0d times",
                     lane, offset, rejects[lane] - rejects_before));
    if (offset <= 0 && events[lane] != events_before)
      fail($sformatf("lane %0d, reset %0d cycles after the decision: %0d events left behind the marker",
                     lane, offset, events[lane] - events_before));
    if (aligned[lane] || waiting[lane].size() != 0)
      fail($sformatf("lane %0d, reset %0d cycles after the decision: aligned %b, %0d entries left",
                     lane, offset, aligned[lane], waiting[lane].size()));
    if (releases != 0 && release_edge > offered)
      fail($sformatf("lane %0d, reset %0d cycles after the decision: a rejected window released",
                     lane, offset));
  endtask

  // No lane aligned and one marker. A reset seen in the decision cycle
  // leaves no marker, so the window is rejected, without a count.
  task automatic lone_window(int lane, int offset);
    int offered;
    int releases_before;
    int rejects_before;
    leave_all();
    releases_before = releases;
    rejects_before  = rejects[lane];
    offered         = edge_count + 1;
    offer(lane, ENTRY_MARKER);
    pulse_reset(lane, offered + outcome_delay - 1 + offset);
    cycles(SETTLE);
    if ((releases != releases_before) != (offset > 0))
      fail($sformatf("lane %0d alone, reset %0d cycles after the decision: %0d releases",
                     lane, offset, releases - releases_before));
    if (rejects[lane] != rejects_before)
      fail($sformatf("lane %0d alone, reset %0d cycles after the decision: marker counted", lane, offset));
    if (aligned != 4'h0)
      fail($sformatf("lane %0d alone, reset %0d cycles after the decision: lanes %b aligned",
                     lane, offset, aligned));
  endtask

  // Markers on all four lanes, one of them reset in the decision cycle.
  // The other three are a majority of the lanes left, so the window is
  // accepted, and the reset lane is neither released nor misaligned.
  task automatic accepted_window(int lane);
    int offered;
    int releases_before;
    int misaligns_before;
    join_all();
    releases_before  = releases;
    misaligns_before = misaligns[lane];
    offered          = edge_count + 1;
    for (int other = 0; other < LANES; other++)
      offer(other, ENTRY_MARKER);
    pulse_reset(lane, offered + outcome_delay - 1);
    cycles(SETTLE);
    if (releases != releases_before + 1 || release_edge != offered + outcome_delay)
      fail($sformatf("lane %0d reset in the decision of a frame marker: %0d releases, the last at edge %0d",
                     lane, releases - releases_before, release_edge));
    if (aligned != (4'hF & ~(4'b1 << lane)) || misaligns[lane] != misaligns_before)
      fail($sformatf("lane %0d reset in the decision of a frame marker: lanes %b aligned, %0d misaligned",
                     lane, aligned, misaligns[lane] - misaligns_before));
  endtask

  // --------------------------------------------------------------------------
  // Window boundaries
  // --------------------------------------------------------------------------

  typedef enum {OUTCOME_UNEXPECTED, OUTCOME_EARLIER, OUTCOME_JOINED, OUTCOME_LATER} outcome_t;

  // Decision cycle of a false marker's window, from the cycle it enters in,
  // and of the window of the marker waiting behind it, from that decision
  int false_decision   [LANES];
  int waiting_decision [LANES];

  function automatic string lane_list(bit [3:0] lanes);
    string text = "";
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", lane)};
    return text;
  endfunction

  // Strobes logged from entry first on, in order and without their edges
  function automatic string outcome_text(int first);
    string text = "";
    for (int index = first; index < strobes.size(); index++) begin
      string step = "";
      if (strobes[index].released)
        step = "release";
      if (strobes[index].reject != 0)
        step = {step, (step == "") ? "" : " ", "reject ", lane_list(strobes[index].reject)};
      if (strobes[index].misalign != 0)
        step = {step, (step == "") ? "" : " ", "misalign ", lane_list(strobes[index].misalign)};
      text = {text, (text == "") ? "" : ", then ", step};
    end
    return (text == "") ? "nothing" : text;
  endfunction

  // Cycles in which a lane's markers entered, from entry first of its log on
  function automatic string entry_text(int lane, int first, int origin);
    string text = "";
    for (int index = first; index < marker_entries[lane].size(); index++)
      text = {text, (text == "") ? "" : " ", $sformatf("%0d", marker_entries[lane][index] - origin)};
    return (text == "") ? "none" : text;
  endfunction

  function automatic string scan_map(outcome_t outcomes [$]);
    string text = "";
    foreach (outcomes[index])
      case (outcomes[index])
        OUTCOME_EARLIER: text = {text, "e"};
        OUTCOME_JOINED:  text = {text, "j"};
        OUTCOME_LATER:   text = {text, "l"};
        default:         text = {text, "?"};
      endcase
    return text;
  endfunction

  // The offsets that joined must form one run, with only earlier outcomes
  // before it and only later ones after it.
  task automatic boundary(int lane, string window, string after, int low, outcome_t outcomes [$],
                          int expected_first, int expected_last);
    int first   = low + outcomes.size();
    int last    = low - 1;
    bit ordered = 1'b1;
    foreach (outcomes[index])
      if (outcomes[index] == OUTCOME_JOINED) begin
        if (low + index < first)
          first = low + index;
        last = low + index;
      end
    foreach (outcomes[index])
      if (outcomes[index] != ((low + index < first) ? OUTCOME_EARLIER :
                              (low + index > last)  ? OUTCOME_LATER : OUTCOME_JOINED))
        ordered = 1'b0;
    if (last < first)
      $display("%s: no marker joins it, lane %0d", window, lane);
    else
      $display("%s: markers entering %0d to %0d cycles after %s join it, lane %0d",
               window, first, last, after, lane);
    if (!ordered || first != expected_first || last != expected_last)
      fail($sformatf("lane %0d: the %s takes markers entering %0d to %0d cycles after %s, expected %0d to %0d, outcomes %s from %0d",
                     lane, window, first, last, after, expected_first, expected_last,
                     scan_map(outcomes), low));
  endtask

  task automatic offer_others(int lane);
    for (int other = 0; other < LANES; other++)
      if (other != lane)
        offer(other, ENTRY_MARKER);
  endtask

  // Lane's marker enters an empty FIFO in cycle a, the other three lanes'
  // markers in cycle a + offset
  task automatic empty_fifo_window(int lane, int offset, output outcome_t result);
    bit [3:0] others = 4'hF & ~(4'b1 << lane);
    int       entries_before [LANES];
    int       strobes_before;
    int       start;
    string    name;
    string    seen;
    join_all();
    strobes_before = strobes.size();
    for (int other = 0; other < LANES; other++)
      entries_before[other] = marker_entries[other].size();
    start = edge_count + 1;
    name  = $sformatf("lane %0d first, others %0d cycles later", lane, offset);

    offer(lane, ENTRY_MARKER);
    wait_for_edge(start + offset);
    offer_others(lane);
    cycles(SETTLE);

    // Entry cycles
    for (int other = 0; other < LANES; other++)
      if (entry_text(other, entries_before[other], start) != $sformatf("%0d", (other == lane) ? 0 : offset))
        fail($sformatf("%s: lane %0d markers entered in cycles a + %s", name, other,
                       entry_text(other, entries_before[other], start)));

    // Outcome
    seen   = outcome_text(strobes_before);
    result = OUTCOME_UNEXPECTED;
    if (seen == "release" && aligned == 4'hF)
      result = OUTCOME_JOINED;
    if (seen == $sformatf("reject %0d, then release misalign %0d", lane, lane) && aligned == others)
      result = OUTCOME_LATER;
    if (result == OUTCOME_UNEXPECTED || waiting[lane].size() != 0)
      fail($sformatf("%s: %s, lanes %b aligned, %0d entries left", name, seen, aligned, waiting[lane].size()));
  endtask

  task automatic scan_empty_fifo_window(int lane);
    outcome_t outcomes [$];
    outcome_t result;
    for (int offset = 0; offset <= 30; offset++) begin
      empty_fifo_window(lane, offset, result);
      outcomes.push_back(result);
    end
    boundary(lane, "window from an empty FIFO", "the first", 0, outcomes, 0, 27);
  endtask

  // A false marker with the frame marker queued behind it, and no other
  // marker. Both windows are rejected, and the strobe of the first gives
  // its decision cycle.
  task automatic measure_waiting(int lane);
    int    entries_before;
    int    strobes_before;
    int    start;
    string seen;
    join_all();
    strobes_before = strobes.size();
    entries_before = marker_entries[lane].size();
    start          = edge_count + 1;

    offer(lane, ENTRY_MARKER, 1);
    offer(lane, ENTRY_MARKER, 2);
    cycles(2 * SETTLE);

    seen = outcome_text(strobes_before);
    if (entry_text(lane, entries_before, start) != "0 1")
      fail($sformatf("lane %0d: a false marker and the one behind it entered in cycles a + %s",
                     lane, entry_text(lane, entries_before, start)));
    if (seen != $sformatf("reject %0d, then reject %0d", lane, lane) || aligned != 4'hF)
      fail($sformatf("lane %0d: a false marker and the one behind it give %s, lanes %b aligned", lane, seen, aligned));
    if (strobes.size() == strobes_before)
      $fatal(1, "BENCH FAIL lane %0d: a false marker with a marker behind it is never decided", lane);

    false_decision[lane]   = strobes[strobes_before].edge_number - 1 - start;
    waiting_decision[lane] = -1;
    if (strobes.size() > strobes_before + 1) begin
      waiting_decision[lane] = strobes[strobes_before + 1].edge_number - strobes[strobes_before].edge_number;
      $display("lane %0d: a false marker entering in cycle a is decided in cycle a + %0d, the marker behind it %0d cycles later",
               lane, false_decision[lane], waiting_decision[lane]);
    end
  endtask

  // The same false and frame markers, with the other three lanes' markers
  // entering in cycle c + offset, c being the decision cycle of the false
  // marker's window
  task automatic waiting_marker_window(int lane, int offset, output outcome_t result);
    bit [3:0] others = 4'hF & ~(4'b1 << lane);
    int       entries_before [LANES];
    int       strobes_before;
    int       start;
    int       decision;
    string    name;
    string    seen;
    join_all();
    strobes_before = strobes.size();
    for (int other = 0; other < LANES; other++)
      entries_before[other] = marker_entries[other].size();
    start    = edge_count + 1;
    decision = start + false_decision[lane];
    name     = $sformatf("lane %0d waiting, others %0d cycles after the decision", lane, offset);

    offer(lane, ENTRY_MARKER, 1);
    offer(lane, ENTRY_MARKER, 2);
    wait_for_edge(decision + offset);
    offer_others(lane);
    cycles(SETTLE);

    // Entry cycles
    if (entry_text(lane, entries_before[lane], start) != "0 1")
      fail($sformatf("%s: lane %0d markers entered in cycles a + %s", name, lane,
                     entry_text(lane, entries_before[lane], start)));
    for (int other = 0; other < LANES; other++)
      if (other != lane && entry_text(other, entries_before[other], decision) != $sformatf("%0d", offset))
        fail($sformatf("%s: lane %0d markers entered in cycles c + %s", name, other,
                       entry_text(other, entries_before[other], decision)));

    // The false marker's window keeps its decision cycle
    if (strobes.size() > strobes_before && strobes[strobes_before].edge_number - 1 != decision)
      fail($sformatf("%s: the false marker's window is decided in cycle c + %0d", name,
                     strobes[strobes_before].edge_number - 1 - decision));

    // Outcome
    seen   = outcome_text(strobes_before);
    result = OUTCOME_UNEXPECTED;
    if (seen == $sformatf("release, then reject %0d", lane) && aligned == 4'hF)
      result = OUTCOME_EARLIER;
    if (seen == $sformatf("reject %0d, then release", lane) && aligned == 4'hF)
      result = OUTCOME_JOINED;
    if (seen == $sformatf("reject %0d, then reject %0d, then release misalign %0d", lane, lane, lane) &&
        aligned == others)
      result = OUTCOME_LATER;
    if (result == OUTCOME_UNEXPECTED || waiting[lane].size() != 0)
      fail($sformatf("%s: %s, lanes %b aligned, %0d entries left", name, seen, aligned, waiting[lane].size()));
  endtask

  task automatic scan_waiting_marker_window(int lane);
    outcome_t outcomes [$];
    outcome_t result;
    for (int offset = -3; offset <= 30; offset++) begin
      waiting_marker_window(lane, offset, result);
      outcomes.push_back(result);
    end
    boundary(lane, "window of a waiting marker", "the decision before it", -3, outcomes, 0, 27);
  endtask

  // --------------------------------------------------------------------------
  // Events at the decision
  // --------------------------------------------------------------------------

  typedef enum {EVENT_DROPPED, EVENT_COUNTED, EVENT_UNEXPECTED} event_outcome_t;

  // event_valid is a register, so an event seen there at edge e left the
  // deskew in cycle e - 1. An event entering an empty FIFO in cycle c must
  // leave in cycle c + 1 and show at edge c + 2, with no window open.
  int event_delay [LANES];

  function automatic string cycle_text(int offset);
    if (offset < 0)
      return $sformatf("d-%0d", -offset);
    if (offset > 0)
      return $sformatf("d+%0d", offset);
    return "d";
  endfunction

  function automatic string window_text(bit waiting_window);
    if (waiting_window)
      return "window of a waiting marker";
    return "window from an empty FIFO";
  endfunction

  function automatic string kind_name(bit waiting_window);
    if (waiting_window)
      return "waiting marker";
    return "empty FIFO";
  endfunction

  function automatic string outcome_name(bit accepted);
    if (accepted)
      return "an accepted";
    return "a rejected";
  endfunction

  // An aligned lane's event alone, to relate its entry to its output edge
  task automatic measure_event(int lane);
    logic [EVENT_BITS-1:0] value = EVENT_BITS'('h3F000 + lane);
    int                    entries_before;
    int                    outputs_before;
    int                    start;
    join_all();
    entries_before    = event_entries[lane].size();
    outputs_before    = event_outputs[lane].size();
    start             = edge_count + 1;
    event_delay[lane] = -1;

    offer(lane, ENTRY_EVENT, value);
    cycles(8);

    if (event_entries[lane].size() != entries_before + 1 || event_entries[lane][entries_before] != start)
      fail($sformatf("lane %0d: an event offered for edge %0d entered %0d times", lane, start,
                     event_entries[lane].size() - entries_before));
    if (event_outputs[lane].size() != outputs_before + 1 || event_outputs[lane][outputs_before].data != value)
      fail($sformatf("lane %0d: an event of an aligned lane with no window open shows %0d times on event_valid",
                     lane, event_outputs[lane].size() - outputs_before));
    else
      event_delay[lane] = event_outputs[lane][outputs_before].edge_number - start;
    if (event_delay[lane] != 2)
      fail($sformatf("lane %0d: an event entering an empty FIFO in cycle c shows at edge c + %0d, expected c + 2",
                     lane, event_delay[lane]));
  endtask

  // What lane's event log holds from entry first on, in cycles from d
  function automatic string event_output_text(int lane, int first, int decision,
                                              logic [EVENT_BITS-1:0] value);
    string text = "";
    if (event_outputs[lane].size() == first)
      return "dropped";
    if (event_outputs[lane].size() == first + 1 && event_outputs[lane][first].data == value)
      return $sformatf("counted, leaving in %s", cycle_text(event_outputs[lane][first].edge_number - 1 - decision));
    for (int index = first; index < event_outputs[lane].size(); index++)
      text = {text, (text == "") ? "" : ", ",
              $sformatf("data 'h%0h leaving in %s", event_outputs[lane][index].data,
                        cycle_text(event_outputs[lane][index].edge_number - 1 - decision))};
    return text;
  endfunction

  // All four lanes aligned, and lane's event reaching its head in cycle
  // d + offset of a window that leaves the lane out (accepted) or holds a
  // single false marker (rejected). The markers of a waiting marker's
  // window wait on the next lane, behind a false one.
  task automatic decision_event(int lane, bit waiting_window, bit accepted, int offset,
                                output event_outcome_t result, output int left);
    int                    marker_lane = (lane + 1) % LANES;
    bit [3:0]              others      = 4'hF & ~(4'b1 << lane);
    logic [EVENT_BITS-1:0] value;
    int                    entries_before;
    int                    outputs_before;
    int                    strobes_before;
    int                    start;
    int                    decision_before;
    int                    decision;
    int                    expected_left;
    string                 name;
    string                 expected_window;
    string                 expected_event;
    string                 seen;

    join_all();
    entries_before = event_entries[lane].size();
    outputs_before = event_outputs[lane].size();
    strobes_before = strobes.size();
    start          = edge_count + 1;
    value          = EVENT_BITS'('h3A000 + (int'(waiting_window) << 8) + (int'(accepted) << 7) + (lane << 4) + offset + 2);
    name           = $sformatf("lane %0d, event at a decision of %s %s, reaching its head in %s",
                               lane, outcome_name(accepted), window_text(waiting_window), cycle_text(offset));
    result         = EVENT_UNEXPECTED;
    left           = 0;

    if (waiting_window && waiting_decision[marker_lane] < 0) begin
      fail($sformatf("%s: no decision measured for a waiting marker on lane %0d", name, marker_lane));
      return;
    end

    // Markers
    if (waiting_window) begin
      decision_before = start + false_decision[marker_lane];
      decision        = decision_before + waiting_decision[marker_lane];
      expected_window = accepted ? $sformatf("reject %0d, then release misalign %0d", marker_lane, lane) :
                                   $sformatf("reject %0d, then reject %0d", marker_lane, marker_lane);
      offer(marker_lane, ENTRY_MARKER, 1);
      offer(marker_lane, ENTRY_MARKER, 2);
      if (accepted) begin
        wait_for_edge(decision_before + 1);
        for (int other = 0; other < LANES; other++)
          if (other != lane && other != marker_lane)
            offer(other, ENTRY_MARKER);
      end
    end else begin
      decision        = start + outcome_delay - 1;
      expected_window = accepted ? $sformatf("release misalign %0d", lane) : $sformatf("reject %0d", marker_lane);
      if (accepted)
        offer_others(lane);
      else
        offer(marker_lane, ENTRY_MARKER);
    end

    // Event
    wait_for_edge(decision + offset);
    offer(lane, ENTRY_EVENT, value);
    cycles(SETTLE);

    // Window
    seen = outcome_text(strobes_before);
    if (seen != expected_window || strobes[strobes.size() - 1].edge_number != decision + 1 ||
        aligned != (accepted ? others : 4'hF))
      fail($sformatf("%s: the windows gave %s, the last decided in %s, lanes %b aligned, expected %s decided in d",
                     name, seen, cycle_text(strobes[strobes.size() - 1].edge_number - 1 - decision), aligned,
                     expected_window));

    // Entry
    if (event_entries[lane].size() != entries_before + 1 || event_entries[lane][entries_before] != decision + offset ||
        waiting[lane].size() != 0)
      fail($sformatf("%s: the event entered %0d times, first in %s, %0d entries left", name,
                     event_entries[lane].size() - entries_before,
                     (event_entries[lane].size() > entries_before) ?
                       cycle_text(event_entries[lane][entries_before] - decision) : "none",
                     waiting[lane].size()));

    // Outcome, with an event held in d leaving in d + 1
    expected_left  = (offset + 1 == 0) ? 1 : offset + 1;
    expected_event = (!accepted || expected_left < 0) ?
                     $sformatf("counted, leaving in %s", cycle_text(expected_left)) : "dropped";
    seen           = event_output_text(lane, outputs_before, decision, value);
    if (seen != expected_event)
      fail($sformatf("%s: expected %s, seen %s", name, expected_event, seen));

    if (seen == "dropped")
      result = EVENT_DROPPED;
    else if (event_outputs[lane].size() == outputs_before + 1 && event_outputs[lane][outputs_before].data == value) begin
      result = EVENT_COUNTED;
      left   = event_outputs[lane][outputs_before].edge_number - 1 - decision;
    end
  endtask

  // One line per lane and window kind, from what was seen
  task automatic scan_decision_events(int lane, bit waiting_window, bit accepted);
    event_outcome_t result;
    int             left;
    string          counted    = "";
    string          leaving    = "";
    string          last_left  = "";
    string          dropped    = "";
    string          unexpected = "";
    string          text       = "";
    for (int offset = accepted ? -2 : -1; offset <= (accepted ? 1 : 0); offset++) begin
      decision_event(lane, waiting_window, accepted, offset, result, left);
      case (result)
        EVENT_COUNTED: begin
          counted = {counted, (counted == "") ? "" : " ", cycle_text(offset)};
          if (cycle_text(left) != last_left)
            leaving = {leaving, (leaving == "") ? "" : " ", cycle_text(left)};
          last_left = cycle_text(left);
        end
        EVENT_DROPPED: dropped = {dropped, (dropped == "") ? "" : " ", cycle_text(offset)};
        default:       unexpected = {unexpected, (unexpected == "") ? "" : " ", cycle_text(offset)};
      endcase
    end
    if (counted != "")
      text = $sformatf("counted at %s (leaving in %s)", counted, leaving);
    if (dropped != "")
      text = {text, (text == "") ? "" : ", ", "dropped at ", dropped};
    if (unexpected != "")
      text = {text, (text == "") ? "" : ", ", "unexpected at ", unexpected};
    if (accepted)
      $display("events at a decision, %s, lane %0d: %s", kind_name(waiting_window), lane, text);
    else
      $display("events at a rejected decision, %s, lane %0d: %s", kind_name(waiting_window), lane, text);
  endtask

  // --------------------------------------------------------------------------
  // Rule of the marker window
  // --------------------------------------------------------------------------

  // An entry reaches its head in the cycle in which it enters an empty FIFO,
  // or else in the cycle in which the entry ahead of it leaves. Either way
  // the head is read from the FIFO's registers from the next cycle on, so an
  // event leaves from that cycle on but never in a decision cycle, and a
  // marker opens a window decided W cycles after it reached its head. The
  // RTL follows this for queued entries too. Such an entry stands at the
  // head in the cycle after the one ahead left and leaves in that cycle, so
  // a queued event standing at its head in d-1 leaves in d-1 and is counted.
  // No entry leaves in d unless it is a marker, so a queued event of a lane
  // without a marker in the window never reaches its head in d.
  localparam int WINDOW = 28;

  typedef struct packed {
    int                    arrival;
    int                    reach;
    int                    leave;
    int                    markers_ahead;
    logic [1:0]            kind;
    logic [EVENT_BITS-1:0] data;
    bit                    queued;
    bit                    counted;
  } planned_t;

  typedef struct packed {
    int       decision;
    bit       accepted;
    bit [3:0] holders;
    bit [3:0] left_out;
    bit [3:0] aligned_after;
  } window_t;

  planned_t plan    [LANES][$];
  window_t  windows [$];

  // Entries logged from first on, with the lanes aligned as given before them
  task automatic predict(int first [LANES], bit [3:0] aligned_before);
    int       decisions [$];
    int       opening;
    bit [3:0] state;

    // Decisions in order, each from the earliest marker not yet decided
    do begin
      opening = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        int previous = -1;
        int markers  = 0;
        plan[lane].delete();
        for (int index = first[lane]; index < entry_log[lane].size(); index++) begin
          planned_t item;
          item.arrival       = entry_log[lane][index].edge_number;
          item.kind          = entry_log[lane][index].kind;
          item.data          = entry_log[lane][index].data;
          item.queued        = previous > item.arrival;
          item.reach         = item.queued ? previous : item.arrival;
          item.markers_ahead = markers;
          item.counted       = 1'b0;
          item.leave         = -1;
          if (item.kind == ENTRY_MARKER) begin
            foreach (decisions[n])
              if (item.leave < 0 && decisions[n] > item.reach)
                item.leave = decisions[n];
            if (item.leave >= 0 && item.reach < item.leave - WINDOW)
              fail($sformatf("rule: lane %0d marker reaching its head in cycle %0d before the window decided in %0d",
                             lane, item.reach, item.leave));
            markers++;
          end else begin
            item.leave = item.reach + 1;
            foreach (decisions[n])
              if (decisions[n] == item.leave)
                item.leave++;
          end
          plan[lane].push_back(item);
          if (item.leave < 0) begin
            if (opening < 0 || item.reach < opening)
              opening = item.reach;
            break;
          end
          previous = item.leave;
        end
      end
      if (opening >= 0)
        decisions.push_back(opening + WINDOW);
    end while (opening >= 0);

    // Vote on the lanes aligned before each decision
    windows.delete();
    state = aligned_before;
    foreach (decisions[n]) begin
      window_t window;
      window.decision = decisions[n];
      window.holders  = 4'h0;
      for (int lane = 0; lane < LANES; lane++)
        foreach (plan[lane][index])
          if (plan[lane][index].kind == ENTRY_MARKER && plan[lane][index].leave == decisions[n])
            window.holders[lane] = 1'b1;
      window.accepted      = (state == 4'h0) ? (window.holders != 4'h0) :
                             (2 * $countones(state & window.holders) > $countones(state));
      window.left_out      = window.accepted ? (state & ~window.holders) : 4'h0;
      state                = window.accepted ? window.holders : state;
      window.aligned_after = state;
      windows.push_back(window);
    end

    // An event is counted when its lane is aligned in the cycle it leaves
    for (int lane = 0; lane < LANES; lane++)
      foreach (plan[lane][index]) begin
        planned_t item = plan[lane][index];
        item.counted = aligned_before[lane];
        foreach (windows[n])
          if (windows[n].decision < item.leave)
            item.counted = windows[n].aligned_after[lane];
        item.counted = item.counted & (item.kind == ENTRY_EVENT);
        plan[lane][index] = item;
      end
  endtask

  // Outcomes that the rule gives, written as outcome_text writes the strobes
  function automatic string rule_text();
    string text = "";
    foreach (windows[n]) begin
      string step = windows[n].accepted ? "release" : {"reject ", lane_list(windows[n].holders)};
      if (windows[n].left_out != 4'h0)
        step = {step, " misalign ", lane_list(windows[n].left_out)};
      text = {text, (text == "") ? "" : ", then ", step};
    end
    return (text == "") ? "nothing" : text;
  endfunction

  function automatic int distance(int first, int second);
    return (first > second) ? first - second : second - first;
  endfunction

  // A cycle from the nearest decision, which is named unless it is focus
  function automatic string place_text(int cycle, int focus);
    int nearest = focus;
    foreach (windows[n])
      if (distance(cycle, windows[n].decision) < distance(cycle, nearest))
        nearest = windows[n].decision;
    if (nearest == focus)
      return cycle_text(cycle - focus);
    return {cycle_text(cycle - nearest), (nearest < focus) ? string'(" of the window before") : string'(" of the window after")};
  endfunction

  // --------------------------------------------------------------------------
  // Cases checked against the rule
  // --------------------------------------------------------------------------

  typedef struct packed {
    int group;
    int reach;
    int left;
    bit queued;
    bit counted;
  } observation_t;

  observation_t observations [$];
  int           first_entry  [LANES];
  int           first_output [LANES];
  int           first_strobe;
  bit [3:0]     aligned_at_start;
  int           stream_serial = 0;

  task automatic mark_logs();
    for (int lane = 0; lane < LANES; lane++) begin
      first_entry[lane]  = entry_log[lane].size();
      first_output[lane] = event_outputs[lane].size();
    end
    first_strobe     = strobes.size();
    aligned_at_start = aligned;
  endtask

  task automatic offer_stream(int lane, int count);
    for (int n = 0; n < count; n++) begin
      offer(lane, ENTRY_EVENT, 'h20000 + stream_serial);
      stream_serial++;
    end
  endtask

  // Offered entries must all enter within a few windows, so that a lane
  // that stops reading fails its case rather than the watchdog.
  task automatic drain();
    int pending;
    int waited = 0;
    do begin
      pending = 0;
      for (int lane = 0; lane < LANES; lane++)
        pending += waiting[lane].size();
      if (pending != 0)
        cycles(1);
      waited++;
    end while (pending != 0 && waited < 4 * WINDOW);
    cycles(SETTLE);
  endtask

  task automatic unalign(int lane);
    lane_in_reset[lane] = 1'b1;
    cycles(4);
    lane_in_reset[lane] = 1'b0;
    cycles(4);
    if (aligned != (4'hF & ~(4'b1 << lane)))
      fail($sformatf("lane %0d: lanes %b aligned after a reset of that lane alone", lane, aligned));
  endtask

  // Seen outputs of lane's event with value since the case began
  function automatic int output_count(int lane, logic [EVENT_BITS-1:0] value, output int left);
    int count = 0;
    left = 0;
    for (int index = first_output[lane]; index < event_outputs[lane].size(); index++)
      if (event_outputs[lane][index].data == value) begin
        count++;
        left = event_outputs[lane][index].edge_number - 1;
      end
    return count;
  endfunction

  // The windows must be the planned ones, the last decided in cycle focus,
  // and every event must leave in its cycle and be counted or dropped as
  // its lane's state in that cycle says. Lane's events are logged under
  // group for the summary lines.
  task automatic check_rule(string name, int lane, int focus, int group, string planned);
    string    expected;
    string    seen;
    string    expected_cycles = "";
    string    seen_cycles     = "";
    bit [3:0] aligned_after;

    predict(first_entry, aligned_at_start);
    aligned_after = (windows.size() == 0) ? aligned_at_start : windows[windows.size() - 1].aligned_after;

    // Windows
    expected = rule_text();
    foreach (windows[n])
      expected_cycles = {expected_cycles, (n == 0) ? "" : " ", place_text(windows[n].decision, focus)};
    for (int index = first_strobe; index < strobes.size(); index++)
      seen_cycles = {seen_cycles, (index == first_strobe) ? "" : " ",
                     place_text(strobes[index].edge_number - 1, focus)};
    if (expected != planned || windows.size() == 0 || windows[windows.size() - 1].decision != focus)
      fail($sformatf("%s: the entries seen give %s decided in %s, planned %s with the last decided in d",
                     name, expected, expected_cycles, planned));
    seen = outcome_text(first_strobe);
    if (seen != expected || seen_cycles != expected_cycles)
      fail($sformatf("%s: the windows gave %s decided in %s, expected %s decided in %s",
                     name, seen, seen_cycles, expected, expected_cycles));

    // Events
    for (int other = 0; other < LANES; other++) begin
      if (plan[other].size() != entry_log[other].size() - first_entry[other])
        fail($sformatf("%s: lane %0d holds entries behind a marker that is never decided", name, other));
      foreach (plan[other][index])
        if (plan[other][index].kind == ENTRY_EVENT) begin
          planned_t item = plan[other][index];
          int       left;
          int       count = output_count(other, item.data, left);
          expected = item.counted ? {"counted, leaving in ", place_text(item.leave, focus)} : "dropped";
          seen     = (count == 0) ? "dropped" :
                     (count == 1) ? {"counted, leaving in ", place_text(left, focus)} :
                                    $sformatf("shown %0d times", count);
          if (seen != expected)
            fail($sformatf("%s: lane %0d entry %0d, %s, reaching its head in %s: expected %s, seen %s",
                           name, other, index, item.queued ? string'("queued") : string'("into an empty FIFO"),
                           place_text(item.reach, focus), expected, seen));
          if (other == lane)
            observations.push_back('{group, item.reach - focus, left - focus, item.queued, count != 0});
        end
      for (int index = first_output[other]; index < event_outputs[other].size(); index++) begin
        bit known = 1'b0;
        foreach (plan[other][entry])
          if (plan[other][entry].kind == ENTRY_EVENT && plan[other][entry].data == event_outputs[other][index].data)
            known = 1'b1;
        if (!known)
          fail($sformatf("%s: lane %0d shows 'h%0h leaving in %s, which no entry carried", name, other,
                         event_outputs[other][index].data, place_text(event_outputs[other][index].edge_number - 1, focus)));
      end
      if (waiting[other].size() != 0)
        fail($sformatf("%s: lane %0d has %0d entries that never entered", name, other, waiting[other].size()));
    end

    if (aligned != aligned_after)
      fail($sformatf("%s: lanes %b aligned, expected %b", name, aligned, aligned_after));
  endtask

  // Seen outcomes of a group's events by the cycle they reached their head,
  // from low to high around the decision. Cycles that none reached are
  // given in missing.
  function automatic string group_text(int group, bit queued, int low, int high, output string missing);
    string counted  = "";
    string dropped  = "";
    string leaving  = "";
    string lefts [$];
    string text     = "";
    missing = "";
    for (int offset = low; offset <= high; offset++) begin
      bit found       = 1'b0;
      bit was_counted = 1'b0;
      bit was_dropped = 1'b0;
      foreach (observations[n])
        if (observations[n].group == group && observations[n].queued == queued && observations[n].reach == offset) begin
          found = 1'b1;
          if (observations[n].counted) begin
            string left = cycle_text(observations[n].left);
            bit    known = 1'b0;
            was_counted = 1'b1;
            foreach (lefts[index])
              if (lefts[index] == left)
                known = 1'b1;
            if (!known)
              lefts.push_back(left);
          end else
            was_dropped = 1'b1;
        end
      if (!found)
        missing = {missing, (missing == "") ? "" : " ", cycle_text(offset)};
      if (was_counted)
        counted = {counted, (counted == "") ? "" : " ", cycle_text(offset)};
      if (was_dropped)
        dropped = {dropped, (dropped == "") ? "" : " ", cycle_text(offset)};
    end
    foreach (lefts[index])
      leaving = {leaving, (index == 0) ? "" : " ", lefts[index]};
    if (counted != "")
      text = $sformatf("counted at %s (leaving in %s)", counted, leaving);
    if (dropped != "")
      text = {text, (text == "") ? "" : ", ", "dropped at ", dropped};
    return (text == "") ? "none" : text;
  endfunction

  // --------------------------------------------------------------------------
  // Queued events at an accepted decision
  // --------------------------------------------------------------------------

  // All four lanes aligned, and an accepted window that leaves lane out
  // while a queue of the lane's events drains through its decision d. The
  // queue stands behind the lane's own false marker, discarded in the
  // window before, or builds up in the decision cycle of that window.
  task automatic queued_decision(int lane, bit waiting_window, bit behind_marker);
    int       marker_lane = (lane + 1) % LANES;
    bit [3:0] holders     = 4'h0;
    int       start;
    int       first_decision;
    int       decision;
    string    name;
    name = $sformatf("lane %0d, event at a decision, queued behind %s, %s", lane,
                     behind_marker ? string'("a discarded marker") : string'("the decision before"), kind_name(waiting_window));
    join_all();
    mark_logs();
    start  = edge_count + 1;
    first_decision = start + WINDOW;

    // Window before
    if (waiting_window) begin
      decision = first_decision + WINDOW;
      offer(marker_lane, ENTRY_MARKER, 1);
      offer(marker_lane, ENTRY_MARKER, 2);
      holders[marker_lane] = 1'b1;
    end else begin
      decision = first_decision + 2 + WINDOW;
      if (!behind_marker) begin
        offer(marker_lane, ENTRY_MARKER, 1);
        holders[marker_lane] = 1'b1;
      end
    end

    // Queue
    if (behind_marker) begin
      offer(lane, ENTRY_MARKER, 3);
      offer_stream(lane, decision - first_decision + 3);
      holders[lane] = 1'b1;
    end else begin
      wait_for_edge(first_decision - 3);
      offer_stream(lane, decision - first_decision + 5);
    end

    // Window that leaves the lane out
    if (waiting_window) begin
      wait_for_edge(first_decision + 1);
      for (int other = 0; other < LANES; other++)
        if (other != lane && other != marker_lane)
          offer(other, ENTRY_MARKER);
    end else begin
      wait_for_edge(first_decision + 2);
      offer_others(lane);
    end
    drain();

    check_rule(name, lane, decision, 1,
               $sformatf("reject %s, then release misalign %0d", lane_list(holders), lane));
  endtask

  task automatic scan_queued_decisions(int lane, bit waiting_window);
    string missing;
    string text;
    observations.delete();
    queued_decision(lane, waiting_window, 1'b1);
    queued_decision(lane, waiting_window, 1'b0);
    text = group_text(1, 1'b1, -2, 1, missing);
    if (missing != "" && missing != "d")
      fail($sformatf("lane %0d, event at a decision, queued, %s: no queued event reached its head in %s",
                     lane, kind_name(waiting_window), missing));
    if (missing == "d")
      text = {text, ", none reaching its head in d"};
    $display("events at a decision, queued, %s, lane %0d: %s", kind_name(waiting_window), lane, text);
  endtask

  // --------------------------------------------------------------------------
  // Events on a waiting marker's lane
  // --------------------------------------------------------------------------

  function automatic string variant_name(int variant);
    case (variant)
      0:       return "first marker discarded";
      1:       return "first marker released";
      default: return "first marker discarded on an unaligned lane";
    endcase
  endfunction

  // Seen outcome of lane's events behind markers_ahead markers, from the
  // decision that let them go
  function automatic string released_text(int lane, int markers_ahead, int decision);
    int total      = 0;
    int counted    = 0;
    int first_left = 0;
    foreach (plan[lane][index])
      if (plan[lane][index].kind == ENTRY_EVENT && plan[lane][index].markers_ahead == markers_ahead) begin
        int left;
        int count = output_count(lane, plan[lane][index].data, left);
        if (count != 0 && (counted == 0 || left < first_left))
          first_left = left;
        total++;
        counted += count;
      end
    if (total == 0)
      return "";
    if (counted == 0)
      return "dropped";
    if (counted == total)
      return {"counted from ", cycle_text(first_left - decision)};
    return $sformatf("%0d of %0d counted", counted, total);
  endfunction

  function automatic string add_distinct(string text, string item);
    if (item == "" || text == item || text.len() > item.len() && text.substr(text.len() - item.len(), text.len() - 1) == item)
      return text;
    return {text, (text == "") ? "" : " or ", item};
  endfunction

  // Lane's first marker with between events behind it, then its frame
  // marker with four more. The first marker is discarded alone (variant 0),
  // released with the other lanes' markers (1), or discarded while the lane
  // is unaligned (2). The other lanes' frame markers reach their heads four
  // cycles after the lane's frame marker, so that it opens the window.
  task automatic waiting_lane(int lane, int variant, int between,
                              output string between_seen, output string behind_seen, output int spacing);
    int    start;
    int    first_decision;
    int    decision;
    int    first_seen;
    int    second_seen;
    string name;
    name = $sformatf("lane %0d, event at a decision on a waiting marker's lane, %s, %0d between",
                     lane, variant_name(variant), between);
    join_all();
    if (variant == 2)
      unalign(lane);
    mark_logs();
    start    = edge_count + 1;
    first_decision   = start + WINDOW;
    decision = first_decision + between + WINDOW;

    if (variant == 1)
      offer_others(lane);
    offer(lane, ENTRY_MARKER, 1);
    offer_stream(lane, between);
    offer(lane, ENTRY_MARKER, 2);
    offer_stream(lane, 4);
    wait_for_edge(first_decision + between + 4);
    offer_others(lane);
    drain();

    check_rule(name, lane, decision, 2,
               (variant == 1) ? "release, then release" : $sformatf("reject %0d, then release", lane));

    first_seen   = (strobes.size() > first_strobe) ? strobes[first_strobe].edge_number - 1 : 0;
    second_seen  = (strobes.size() > first_strobe + 1) ? strobes[first_strobe + 1].edge_number - 1 : 0;
    spacing      = second_seen - first_seen;
    between_seen = released_text(lane, 1, first_seen);
    behind_seen  = released_text(lane, 2, second_seen);
  endtask

  task automatic scan_waiting_lane(int lane, int variant);
    string between_text = "";
    string behind_text  = "";
    string spacing_text = "";
    string counts_text  = "";
    string between_seen;
    string behind_seen;
    int    spacing;
    int    counts [3] = '{0, 1, 3};
    foreach (counts[index]) begin
      waiting_lane(lane, variant, counts[index], between_seen, behind_seen, spacing);
      between_text = add_distinct(between_text, between_seen);
      behind_text  = add_distinct(behind_text, behind_seen);
      spacing_text = {spacing_text, (index == 0) ? "" : " ", $sformatf("%0d", spacing)};
      counts_text  = {counts_text, (index == 0) ? "" : " ", $sformatf("%0d", counts[index])};
    end
    $display("events on a waiting marker's lane, %s, lane %0d: between the markers %s, behind the frame marker %s, its window decided %s cycles after the first with %s events between",
             variant_name(variant), lane, between_text, behind_text, spacing_text, counts_text);
  endtask

  // --------------------------------------------------------------------------
  // Rejected windows with an unaligned lane
  // --------------------------------------------------------------------------

  function automatic string unaligned_name(int variant);
    case (variant)
      0, 1:    return "event into an empty FIFO";
      2:       return "event queued behind the lane's marker of the window before";
      3:       return "event queued behind the decision before";
      default: return "the lane's own marker in the window, events behind it";
    endcase
  endfunction

  // Lane unaligned after a reset of its own, the other three aligned, and a
  // window of a false marker on the next lane, opened from an empty FIFO or
  // waiting behind a discarded one, which is rejected. The lane's events
  // reach their heads around its decision d: one into an empty FIFO in d-1
  // (variant 0) or d (1), a queue behind the lane's marker discarded in the
  // window before (2) or built up in that window's decision cycle (3), and
  // a queue behind the lane's own marker in the rejected window (4).
  task automatic unaligned_rejection(int lane, bit waiting_window, int variant, output bit marker_counted);
    int       marker_lane = (lane + 1) % LANES;
    bit [3:0] earlier     = 4'h0;
    bit [3:0] holders     = 4'h0;
    int       start;
    int       first_decision;
    int       decision;
    string    name;
    string    planned;
    name = $sformatf("lane %0d, rejected window %s with the lane unaligned, %s", lane,
                     waiting_window ? string'("of a waiting marker") : string'("from an empty FIFO"), unaligned_name(variant));
    join_all();
    unalign(lane);
    mark_logs();
    start  = edge_count + 1;
    first_decision = start + WINDOW;
    holders[marker_lane] = 1'b1;

    // Windows
    if (waiting_window) begin
      decision = first_decision + WINDOW;
      earlier[marker_lane] = 1'b1;
      offer(marker_lane, ENTRY_MARKER, 1);
      offer(marker_lane, ENTRY_MARKER, 2);
    end else if (variant == 2 || variant == 3) begin
      decision = first_decision + 2 + WINDOW;
      if (variant == 3) begin
        earlier[marker_lane] = 1'b1;
        offer(marker_lane, ENTRY_MARKER, 1);
      end
    end else begin
      decision = start + WINDOW;
      offer(marker_lane, ENTRY_MARKER, 1);
    end

    // Lane's entries
    case (variant)
      0, 1: begin
        wait_for_edge(decision - 1 + variant);
        offer_stream(lane, 1);
      end
      2: begin
        earlier[lane] = 1'b1;
        offer(lane, ENTRY_MARKER, 3);
        offer_stream(lane, decision - first_decision + 3);
      end
      3: begin
        wait_for_edge(first_decision - 3);
        offer_stream(lane, decision - first_decision + 5);
      end
      default: begin
        holders[lane] = 1'b1;
        wait_for_edge(decision - WINDOW + 5);
        offer(lane, ENTRY_MARKER, 3);
        offer_stream(lane, 4);
      end
    endcase
    if (!waiting_window && (variant == 2 || variant == 3)) begin
      wait_for_edge(first_decision + 2);
      offer(marker_lane, ENTRY_MARKER, 2);
    end
    drain();

    planned = {(earlier != 4'h0) ? {"reject ", lane_list(earlier), ", then "} : "", "reject ", lane_list(holders)};
    check_rule(name, lane, decision, (variant <= 1) ? 3 : (variant <= 3) ? 4 : 5, planned);

    marker_counted = 1'b0;
    for (int index = first_strobe; index < strobes.size(); index++)
      if (strobes[index].edge_number == decision + 1 && strobes[index].reject[lane])
        marker_counted = 1'b1;
  endtask

  task automatic scan_unaligned_rejections(int lane, bit waiting_window);
    string missing;
    string empty_text;
    string queued_text;
    string marker_text;
    bit    marker_counted;
    bit    counted_once = 1'b0;
    bit    unaligned    = 1'b1;
    observations.delete();
    for (int variant = 0; variant <= 4; variant++) begin
      unaligned_rejection(lane, waiting_window, variant, marker_counted);
      unaligned &= !aligned[lane];
      if (variant == 4)
        counted_once = marker_counted;
    end

    empty_text = group_text(3, 1'b0, -1, 0, missing);
    if (missing != "")
      fail($sformatf("lane %0d, rejected window, %s, unaligned lane: no event reached an empty FIFO in %s",
                     lane, kind_name(waiting_window), missing));
    queued_text = group_text(4, 1'b1, -2, 1, missing);
    if (missing != "" && missing != "d")
      fail($sformatf("lane %0d, rejected window, %s, unaligned lane: no queued event reached its head in %s",
                     lane, kind_name(waiting_window), missing));
    marker_text = group_text(5, 1'b1, 0, 3, missing);
    if (missing != "")
      fail($sformatf("lane %0d, rejected window, %s, unaligned lane: no event behind its marker reached its head in %s",
                     lane, kind_name(waiting_window), missing));
    if (!counted_once)
      fail($sformatf("lane %0d, rejected window, %s, unaligned lane: its marker is not counted", lane,
                     kind_name(waiting_window)));

    $display("events at a rejected decision, unaligned lane, %s, lane %0d: from an empty FIFO %s, queued %s, behind its own marker %s, the marker %s, the lane %s",
             kind_name(waiting_window), lane, empty_text, queued_text, marker_text,
             counted_once ? string'("counted") : string'("not counted"),
             unaligned ? string'("left unaligned") : string'("aligned"));
  endtask

  // --------------------------------------------------------------------------
  // Entries stored as the only entry leaves
  // --------------------------------------------------------------------------

  function automatic string lone_name(int variant);
    case (variant)
      0:       return "marker over a stale event, stored as a lone event leaves";
      1:       return "marker over a stale event, stored as a lone marker leaves at its decision";
      2:       return "event over a stale marker, stored as a lone event leaves";
      default: return "event over a stale marker, stored as a lone marker leaves at its decision";
    endcase
  endfunction

  // Events two cycles apart, each entering an empty FIFO from edge first on
  task automatic offer_spaced(int lane, int first, int count);
    for (int n = 0; n < count; n++) begin
      wait_for_edge(first + 2 * n);
      offer_stream(lane, 1);
    end
  endtask

  function automatic string stored_text(int offset);
    if (offset < 0)
      return $sformatf("s-%0d", -offset);
    if (offset > 0)
      return $sformatf("s+%0d", offset);
    return "s";
  endfunction

  // All four lanes aligned, and lane's FIFO holding exactly one entry, which
  // leaves in the cycle in which the next entry is stored. The new entry goes
  // into the slot written 16 entries before it, which the case fills with an
  // entry of the other kind, so its head flag must be taken from the input.
  // The entry that leaves is an event (variants 0 and 2) or a marker in its
  // decision cycle (1 and 3). Every earlier entry of the case enters an empty
  // FIFO or queues behind a held marker, so that a fault in this path cannot
  // upset the case before the new entry.
  task automatic lone_entry(int lane, int variant, output string seen);
    bit         new_marker = variant <= 1;
    logic [1:0] stale_kind = new_marker ? ENTRY_EVENT : ENTRY_MARKER;
    int         start;
    int         stored;
    int         decision;
    int         last;
    int         others;
    int         left;
    int         count;
    string      name;
    string      planned;
    string      expected;
    name = $sformatf("lane %0d, %s", lane, lone_name(variant));
    join_all();
    mark_logs();
    start = edge_count + 1;

    case (variant)
      0: begin
        offer_spaced(lane, start, 16);
        wait_for_edge(start + 31);
        offer(lane, ENTRY_MARKER, 1);
        stored   = start + 31;
        decision = stored + WINDOW;
        planned  = $sformatf("reject %0d", lane);
      end
      1: begin
        offer_spaced(lane, start, 15);
        wait_for_edge(start + 31);
        offer(lane, ENTRY_MARKER, 1);
        stored = start + 31 + WINDOW;
        wait_for_edge(stored);
        offer(lane, ENTRY_MARKER, 2);
        decision = stored + WINDOW;
        planned  = $sformatf("reject %0d, then reject %0d", lane, lane);
      end
      2: begin
        offer(lane, ENTRY_MARKER, 1);
        offer_stream(lane, 15);
        decision = start + WINDOW;
        stored   = decision + 15;
        wait_for_edge(stored);
        offer_stream(lane, 1);
        planned = $sformatf("reject %0d", lane);
      end
      default: begin
        offer(lane, ENTRY_MARKER, 1);
        offer_stream(lane, 14);
        wait_for_edge(start + WINDOW + 16);
        offer(lane, ENTRY_MARKER, 2);
        stored = start + WINDOW + 16 + WINDOW;
        wait_for_edge(stored);
        offer_stream(lane, 1);
        decision = stored;
        planned  = $sformatf("reject %0d, then reject %0d", lane, lane);
      end
    endcase
    drain();

    check_rule(name, lane, decision, 6, planned);

    // Stimulus
    last   = plan[lane].size() - 1;
    others = 0;
    for (int index = 1; index < last; index++)
      others += int'(plan[lane][index].arrival == plan[lane][index - 1].leave);
    if (last != 16 || plan[lane][0].kind != stale_kind || plan[lane][last].arrival != stored ||
        plan[lane][last - 1].leave != stored || others != 0) begin
      fail($sformatf("%s: %0d entries, the new one entering in %s, the one ahead leaving in %s, %0d others entering as the one ahead left, the first %s",
                     name, last + 1, (last >= 0) ? place_text(plan[lane][last].arrival, decision) : "none",
                     (last >= 1) ? place_text(plan[lane][last - 1].leave, decision) : "none", others,
                     (last >= 0 && plan[lane][0].kind == stale_kind) ? string'("of the other kind") :
                                                                          string'("not of the other kind")));
      seen = "not reached";
      return;
    end

    // New entry, from the cycle s in which it was stored
    seen = "";
    for (int index = first_strobe; index < strobes.size(); index++)
      if (strobes[index].edge_number - 1 > stored && strobes[index].reject[lane])
        seen = {seen, (seen == "") ? "" : " and ", "held to a decision in ",
                stored_text(strobes[index].edge_number - 1 - stored)};
    if (new_marker) begin
      expected = {"held to a decision in ", stored_text(WINDOW)};
      if (seen == "")
        seen = "taken without a window";
    end else begin
      count    = output_count(lane, plan[lane][last].data, left);
      expected = {"counted, leaving in ", stored_text(1)};
      seen     = {(count == 0) ? "dropped" :
                  (count == 1) ? {"counted, leaving in ", stored_text(left - stored)} :
                                 $sformatf("shown %0d times", count),
                  (seen == "") ? "" : ", ", seen};
    end
    if (seen != expected)
      fail($sformatf("%s: the new %s was %s, expected %s", name, new_marker ? string'("marker") : string'("event"),
                     seen, expected));
  endtask

  task automatic scan_lone_entries(int lane);
    string seen [4];
    for (int variant = 0; variant <= 3; variant++)
      lone_entry(lane, variant, seen[variant]);
    $display("lone entry leaving as the next is stored in cycle s, lane %0d: a marker over a stale event %s behind an event and %s behind a marker, an event over a stale marker %s behind an event and %s behind a marker",
             lane, seen[0], seen[1], seen[2], seen[3]);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    cycles(4);
    reset_n = 1'b1;
    cycles(4);

    for (int lane = 0; lane < LANES; lane++) begin
      measure(lane);
      for (int offset = -1; offset <= 1; offset++)
        rejected_window(lane, offset);
      for (int offset = -1; offset <= 1; offset++)
        lone_window(lane, offset);
      accepted_window(lane);
    end

    $display("checked lane resets before, in and after the decision cycle on every lane, at edge %0d",
             edge_count);

    for (int lane = 0; lane < LANES; lane++) begin
      scan_empty_fifo_window(lane);
      measure_waiting(lane);
      scan_waiting_marker_window(lane);
    end

    $display("checked window boundaries from an empty FIFO and behind a false marker on every lane, at edge %0d",
             edge_count);

    for (int lane = 0; lane < LANES; lane++)
      measure_event(lane);
    if (event_delay[0] == event_delay[1] && event_delay[0] == event_delay[2] && event_delay[0] == event_delay[3])
      $display("events from an empty FIFO: entering in cycle c, on event_valid at edge c + %0d, so leaving in cycle c + %0d, every lane",
               event_delay[0], event_delay[0] - 1);
    else
      $display("events from an empty FIFO: entering in cycle c, on event_valid at edges c + %0d %0d %0d %0d on lanes 0 to 3",
               event_delay[0], event_delay[1], event_delay[2], event_delay[3]);

    for (int lane = 0; lane < LANES; lane++)
      for (int waiting_window = 0; waiting_window <= 1; waiting_window++) begin
        scan_decision_events(lane, waiting_window, 1'b1);
        scan_decision_events(lane, waiting_window, 1'b0);
      end

    $display("checked events of a left-out lane at accepted decisions and of an aligned lane at rejected ones, at edge %0d",
             edge_count);

    for (int lane = 0; lane < LANES; lane++)
      for (int waiting_window = 0; waiting_window <= 1; waiting_window++)
        scan_queued_decisions(lane, waiting_window);
    for (int lane = 0; lane < LANES; lane++)
      for (int variant = 0; variant <= 2; variant++)
        scan_waiting_lane(lane, variant);
    for (int lane = 0; lane < LANES; lane++)
      for (int waiting_window = 0; waiting_window <= 1; waiting_window++)
        scan_unaligned_rejections(lane, waiting_window);

    $display("checked queued events at accepted decisions, events on a waiting marker's lane and an unaligned lane's events at rejected decisions, at edge %0d",
             edge_count);

    for (int lane = 0; lane < LANES; lane++)
      scan_lone_entries(lane);

    $display("checked markers and events stored over a stale entry of the other kind as the only entry leaves, on every lane, at edge %0d",
             edge_count);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  initial begin
    #(WATCHDOG * 10);
    $display("BENCH FAIL watchdog at edge %0d", edge_count);
    $fatal(1, "watchdog");
  end

endmodule
