-- ======================================================================
-- frame_protocol.m : frame swap, drain, scan and clear of one bank
-- ======================================================================

-- ----------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------

const
  -- FAULT 0 is the design. 1 leaves the pipeline out of the drain bound,
  -- 2 makes the minimum frame one cycle short, 3 takes the set bit at
  -- dequeue instead of at steering.
  FAULT        : 0;

  LANES        : 2;
  DEPTH        : 2;
  WORDS        : 2;
  VALUE_MAX    : 3;
  EVENT_LIMIT  : 4;
  MARKER_LIMIT : 3;

  -- update register, transport, port-1 address, read, port-0 write
  STAGES       : 5;
  READ_STAGE   : 2;
  WRITE_STAGE  : 4;

  -- Every old-set event is dequeued in the first LANES*DEPTH cycles after
  -- the swap and leaves the last stage STAGES cycles later.
  DRAIN_BOUND  : LANES * DEPTH + STAGES;
  SCAN_DELAY   : (FAULT = 1) ? LANES * DEPTH : DRAIN_BOUND;
  SCAN_END     : SCAN_DELAY + WORDS + 2;
  FRAME_MIN    : (FAULT = 2) ? SCAN_END - 1 : SCAN_END;
  TIMER_MAX    : SCAN_END + 1;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  Lane      : 0..LANES - 1;
  Slot      : 0..DEPTH - 1;
  Fill      : 0..DEPTH;
  SetBit    : scalarset(2);
  Address   : 0..WORDS - 1;
  Half      : scalarset(2);
  Value     : 0..VALUE_MAX;
  Increment : 0..LANES;
  Timer     : 0..TIMER_MAX;
  Stage     : 0..STAGES - 1;

  MacroState : enum { CLEAN, ACTIVE, DRAINING, SCANNING };
  Message    : enum { SWAP_IN, SWAP_OUT, UPDATE_READ, UPDATE_WRITE,
                      SCAN_START, SCAN_READ, SCAN_CLEAR, SCAN_DONE };
  PortUse    : enum { IDLE, UPDATE, SCAN };

  Word      : array [Half] of Value;

  Event : record
    set     : SetBit;
    address : Address;
    half    : Half;
  end;

  Queue : record
    fill  : Fill;
    entry : array [Slot] of Event;
  end;

  Update : record
    valid     : boolean;
    set       : SetBit;
    address   : Address;
    increment : array [Half] of Increment;
  end;

  Port : record
    use       : PortUse;
    address   : Address;
    increment : array [Half] of Increment;
  end;

  Input : record
    valid   : boolean;
    address : Address;
    half    : Half;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  queue        : array [Lane] of Queue;
  priority     : Lane;
  events_left  : 0..EVENT_LIMIT;
  markers_left : 0..MARKER_LIMIT;

  active       : SetBit;
  timer        : Timer;

  pipe         : array [Stage] of Update;

  -- macro inputs sampled at the last rising edge
  read_port    : array [SetBit] of Port;
  write_port   : array [SetBit] of Port;

  macro        : array [SetBit] of MacroState;
  memory       : array [SetBit] of array [Address] of Word;

  -- events of the frame held in each set, saturated, and words output
  expected     : array [SetBit] of array [Address] of Word;
  shown        : array [Address] of boolean;

-- ----------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------

function Saturate(value : Value; increment : Increment) : Value;
begin
  if value + increment > VALUE_MAX then
    return VALUE_MAX;
  end;
  return value + increment;
end;

function Other(set : SetBit) : SetBit;
var
  result : SetBit;
begin
  for candidate : SetBit do
    if candidate != set then
      result := candidate;
    end;
  end;
  return result;
end;

function Cleared(set : SetBit) : boolean;
begin
  return forall address : Address do
           forall half : Half do memory[set][address][half] = 0 end
         end;
end;

function Drained() : boolean;
begin
  return forall lane : Lane do queue[lane].fill = 0 end
       & forall stage : Stage do !pipe[stage].valid end
       & forall set : SetBit do
           read_port[set].use = IDLE & write_port[set].use = IDLE
           & (macro[set] = ACTIVE | macro[set] = CLEAN)
         end;
end;

function Pending(set : SetBit) : boolean;
begin
  return exists lane : Lane do
           exists slot : Slot do
             slot < queue[lane].fill & queue[lane].entry[slot].set = set
           end
         end
       | exists stage : Stage do pipe[stage].valid & pipe[stage].set = set end;
end;

procedure ClearUpdate(var update : Update);
begin
  undefine update;
  update.valid := false;
end;

procedure ClearPort(var port : Port);
begin
  undefine port;
  port.use := IDLE;
end;

-- ----------------------------------------------------------------------
-- Macro states and the messages each accepts
-- ----------------------------------------------------------------------

procedure Deliver(set : SetBit; message : Message);
begin
  switch message
    case SWAP_IN:
      assert macro[set] = CLEAN "protocol: swap into a set whose scan has not finished";
      assert Cleared(set) "clear: set reused before every word is cleared";
      macro[set] := ACTIVE;

    case SWAP_OUT:
      assert macro[set] = ACTIVE "protocol: swap out of a set that is not active";
      macro[set] := DRAINING;

    case UPDATE_READ, UPDATE_WRITE:
      assert macro[set] = ACTIVE | macro[set] = DRAINING
        "ownership: update at a macro that is being scanned or is clean";

    case SCAN_START:
      assert macro[set] = DRAINING "protocol: scan of a set that was not closed";
      assert !Pending(set) "drain: old-set work left when the scan starts";
      macro[set] := SCANNING;

    case SCAN_READ, SCAN_CLEAR:
      assert macro[set] = SCANNING "ownership: scan or clear outside the scan";

    case SCAN_DONE:
      assert macro[set] = SCANNING "protocol: scan end outside the scan";
      assert forall address : Address do shown[address] end
        "data: a word of the closed frame was never output";
      assert Cleared(set) "clear: scan ended with a word not cleared";
      macro[set] := CLEAN;
  end;
end;

-- ----------------------------------------------------------------------
-- Queues, arbitration and merge
-- ----------------------------------------------------------------------

procedure Push(lane : Lane; input : Input);
begin
  if input.valid then
    alias tail : queue[lane].entry[queue[lane].fill] do
      tail.set := active;
      tail.address := input.address;
      tail.half := input.half;
    end;
    queue[lane].fill := queue[lane].fill + 1;
    expected[active][input.address][input.half] :=
      Saturate(expected[active][input.address][input.half], 1);
    events_left := events_left - 1;
  end;
end;

procedure Pop(lane : Lane);
begin
  for slot : Slot do
    if slot + 1 < queue[lane].fill then
      queue[lane].entry[slot] := queue[lane].entry[slot + 1];
    end;
  end;
  queue[lane].fill := queue[lane].fill - 1;
  undefine queue[lane].entry[queue[lane].fill];
end;

procedure Arbitrate(var update : Update);
var
  granted : Lane;
  key     : Event;
  take    : array [Lane] of boolean;
begin
  ClearUpdate(update);

  if queue[priority].fill > 0 then
    granted := priority;
  elsif queue[1 - priority].fill > 0 then
    granted := 1 - priority;
  else
    return;
  end;
  key := queue[granted].entry[0];

  for lane : Lane do
    take[lane] := queue[lane].fill > 0
                & queue[lane].entry[0].set = key.set
                & queue[lane].entry[0].address = key.address;
  end;

  update.valid := true;
  update.set := (FAULT = 3) ? active : key.set;
  update.address := key.address;
  for half : Half do
    update.increment[half] := 0;
  end;
  for lane : Lane do
    if take[lane] then
      update.increment[queue[lane].entry[0].half] :=
        update.increment[queue[lane].entry[0].half] + 1;
      Pop(lane);
    end;
  end;

  priority := 1 - granted;
end;

-- ----------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------

procedure Cycle(first : Input; second : Input; marker : boolean);
var
  idle    : SetBit;
  address : Address;
begin
  idle := Other(active);

  -- macro reads, ahead of the writes landing in this cycle
  for set : SetBit do
    if read_port[set].use = SCAN then
      address := read_port[set].address;
      assert !shown[address] "data: a word was output twice";
      assert memory[set][address] = expected[set][address]
        "data: scanned word differs from the frame's events";
      shown[address] := true;
      for half : Half do
        expected[set][address][half] := 0;
      end;
    end;
    ClearPort(read_port[set]);
  end;

  -- macro writes landing
  for set : SetBit do
    alias port : write_port[set] do
      if port.use = UPDATE then
        for half : Half do
          memory[set][port.address][half] :=
            Saturate(memory[set][port.address][half], port.increment[half]);
        end;
      elsif port.use = SCAN then
        for half : Half do
          memory[set][port.address][half] := 0;
        end;
      end;
    end;
    ClearPort(write_port[set]);
  end;

  -- scan of the closed set
  if timer = SCAN_DELAY then
    Deliver(idle, SCAN_START);
  end;
  if timer >= SCAN_DELAY & timer < SCAN_DELAY + WORDS then
    Deliver(idle, SCAN_READ);
    read_port[idle].use := SCAN;
    read_port[idle].address := timer - SCAN_DELAY;
  end;
  if timer >= SCAN_DELAY + 2 & timer < SCAN_DELAY + 2 + WORDS then
    Deliver(idle, SCAN_CLEAR);
    write_port[idle].use := SCAN;
    write_port[idle].address := timer - SCAN_DELAY - 2;
  end;
  if timer = SCAN_END then
    Deliver(idle, SCAN_DONE);
    for word : Address do
      shown[word] := false;
    end;
  end;

  -- closing marker
  if marker & timer >= FRAME_MIN then
    Deliver(active, SWAP_OUT);
    Deliver(idle, SWAP_IN);
    active := idle;

    -- the swap cycle is cycle 0 of the schedule
    timer := 1;
  elsif timer < TIMER_MAX then
    timer := timer + 1;
  end;

  -- update write
  alias update : pipe[WRITE_STAGE] do
    if update.valid then
      Deliver(update.set, UPDATE_WRITE);
      assert write_port[update.set].use = IDLE "ownership: clear and update race on port 0";
      write_port[update.set].use := UPDATE;
      write_port[update.set].address := update.address;
      write_port[update.set].increment := update.increment;
    end;
  end;

  -- update read
  alias update : pipe[READ_STAGE] do
    if update.valid then
      Deliver(update.set, UPDATE_READ);
      assert read_port[update.set].use = IDLE "ownership: scan and update share port 1";
      read_port[update.set].use := UPDATE;
      read_port[update.set].address := update.address;
    end;
  end;

  for stage := STAGES - 1 to 1 by -1 do
    pipe[stage] := pipe[stage - 1];
  end;
  Arbitrate(pipe[0]);

  -- steering and queue write
  Push(0, first);
  Push(1, second);
end;

-- ----------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------

ruleset marker : boolean do
  rule "idle lanes"
    !marker | markers_left > 0
  ==>
  var
    idle : Input;
  begin
    undefine idle;
    idle.valid := false;
    if marker then
      markers_left := markers_left - 1;
    end;
    Cycle(idle, idle, marker);
  end;
end;

ruleset lane : Lane; address : Address; half : Half do
  rule "event on one lane"
    events_left >= 1 & queue[lane].fill < DEPTH
  ==>
  var
    input : array [Lane] of Input;
  begin
    for other : Lane do
      undefine input[other];
      input[other].valid := false;
    end;
    input[lane].valid := true;
    input[lane].address := address;
    input[lane].half := half;
    Cycle(input[0], input[1], false);
  end;
end;

ruleset address_0 : Address; half_0 : Half; address_1 : Address; half_1 : Half do
  rule "events on both lanes"
    events_left >= 2 & queue[0].fill < DEPTH & queue[1].fill < DEPTH
  ==>
  var
    first  : Input;
    second : Input;
  begin
    first.valid := true;
    first.address := address_0;
    first.half := half_0;
    second.valid := true;
    second.address := address_1;
    second.half := half_1;
    Cycle(first, second, false);
  end;
end;

startstate "reset"
begin
  for lane : Lane do
    undefine queue[lane];
    queue[lane].fill := 0;
  end;
  priority := 0;
  events_left := EVENT_LIMIT;
  markers_left := MARKER_LIMIT;

  -- frame 0 open in one set, the other cleared, no scan pending
  undefine active;
  for set : SetBit do
    if isundefined(active) then
      active := set;
    end;
  end;
  timer := TIMER_MAX;

  for stage : Stage do
    ClearUpdate(pipe[stage]);
  end;
  for set : SetBit do
    ClearPort(read_port[set]);
    ClearPort(write_port[set]);
    macro[set] := (set = active) ? ACTIVE : CLEAN;
    for address : Address do
      for half : Half do
        memory[set][address][half] := 0;
        expected[set][address][half] := 0;
      end;
    end;
  end;
  for address : Address do
    shown[address] := false;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "ownership: old-set work exists only while its set drains"
  forall set : SetBit do
    Pending(set) -> macro[set] = ACTIVE | macro[set] = DRAINING
  end;

invariant "order: no lane holds a new-set event ahead of an old-set event"
  forall lane : Lane do
    forall slot : Slot do
      slot + 1 < queue[lane].fill
      -> !(queue[lane].entry[slot].set = active & queue[lane].entry[slot + 1].set != active)
    end
  end;

invariant "data: a drained bank holds the open frame and a clean idle set"
  Drained() -> memory[active] = expected[active] & Cleared(Other(active));

liveness "deadlock: every frame drains, scans and clears"
  Drained();
