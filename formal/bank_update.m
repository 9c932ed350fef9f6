-- ======================================================================
-- bank_update.m : bank read-modify-write pipeline, cycle by cycle
-- ======================================================================

-- ----------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------

const
  -- FAULT 0 is the design. 1 merges across sets, 2 forwards from U-1
  -- only, 3 matches forwarding on the word address alone.
  FAULT       : 0;

  LANES       : 2;
  DEPTH       : 2;
  WORDS       : 2;
  VALUE_MAX   : 3;
  EVENT_LIMIT : 6;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  Lane      : 0..LANES - 1;
  Slot      : 0..DEPTH - 1;
  Fill      : 0..DEPTH;
  SetBit    : scalarset(2);
  Address   : scalarset(WORDS);
  Half      : scalarset(2);
  Value     : 0..VALUE_MAX;
  Increment : 0..LANES;
  Budget    : 0..EVENT_LIMIT;

  Source    : enum { MEMORY, FORWARD_1, FORWARD_2 };

  Word      : array [Half] of Value;

  Event : record
    set     : SetBit;
    address : Address;
    half    : Half;
  end;

  Input : record
    valid   : boolean;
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
    source    : Source;
    read_data : Word;
    expect    : Word;    -- saturated count of the word after this update
  end;

  Result : record
    valid   : boolean;
    set     : SetBit;
    address : Address;
    data    : Word;
  end;

  ReadPort : record
    valid   : boolean;
    set     : SetBit;
    address : Address;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  queue       : array [Lane] of Queue;
  priority    : Lane;
  stamp       : SetBit;
  events_left : Budget;

  -- U at cycles n, n+1 and n+2
  stage_a     : Update;
  stage_b     : Update;
  stage_c     : Update;

  -- results of U-1 and U-2, as seen by U in cycle n+2
  result_1    : Result;
  result_2    : Result;

  -- macro inputs sampled at the last rising edge
  read_port   : ReadPort;
  write_port  : Result;

  memory      : array [SetBit] of array [Address] of Word;

  -- events dequeued per bin, saturated
  applied     : array [SetBit] of array [Address] of Word;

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

function SameMergeKey(first : Event; second : Event) : boolean;
begin
  if FAULT = 1 then
    return first.address = second.address;
  end;
  return first.set = second.set & first.address = second.address;
end;

function SameWord(set : SetBit; address : Address;
                  other_set : SetBit; other_address : Address) : boolean;
begin
  if FAULT = 3 then
    return address = other_address;
  end;
  return set = other_set & address = other_address;
end;

function Drained() : boolean;
begin
  return forall lane : Lane do queue[lane].fill = 0 end
       & !stage_a.valid & !stage_b.valid & !stage_c.valid
       & !result_1.valid & !result_2.valid
       & !read_port.valid & !write_port.valid;
end;

procedure ClearUpdate(var update : Update);
begin
  undefine update;
  update.valid := false;
end;

procedure ClearResult(var result : Result);
begin
  undefine result;
  result.valid := false;
end;

procedure Push(lane : Lane; input : Input);
begin
  if input.valid then
    alias tail : queue[lane].entry[queue[lane].fill] do
      tail.set := stamp;
      tail.address := input.address;
      tail.half := input.half;
    end;
    queue[lane].fill := queue[lane].fill + 1;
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

-- ----------------------------------------------------------------------
-- Arbitration and same-word merge
-- ----------------------------------------------------------------------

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
    take[lane] := queue[lane].fill > 0 & SameMergeKey(queue[lane].entry[0], key);
  end;

  update.valid := true;
  update.set := key.set;
  update.address := key.address;
  for half : Half do
    update.increment[half] := 0;
  end;

  for lane : Lane do
    if take[lane] then
      alias head : queue[lane].entry[0] do
        assert head.set = key.set "ownership: an update merges events of both sets";
        update.increment[head.half] := update.increment[head.half] + 1;
        applied[head.set][head.address][head.half] :=
          Saturate(applied[head.set][head.address][head.half], 1);
      end;
      Pop(lane);
    end;
  end;

  update.expect := applied[key.set][key.address];
  priority := 1 - granted;
end;

-- ----------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------

procedure Cycle(first : Input; second : Input; marker : boolean);
var
  read_data : Word;
  operand   : Word;
  data      : Word;
  next_c    : Update;
begin
  -- macro read, ahead of the write landing in this cycle
  if read_port.valid then
    read_data := memory[read_port.set][read_port.address];
  else
    undefine read_data;
  end;

  -- macro write landing
  if write_port.valid then
    memory[write_port.set][write_port.address] := write_port.data;
  end;

  -- stage B: capture read data, register forwarding select
  next_c := stage_b;
  if stage_b.valid then
    assert read_port.valid & read_port.set = stage_b.set
         & read_port.address = stage_b.address "read port lost its address";
    if stage_c.valid
       & SameWord(stage_c.set, stage_c.address, stage_b.set, stage_b.address) then
      next_c.source := FORWARD_1;
    elsif FAULT != 2 & result_1.valid
          & SameWord(result_1.set, result_1.address, stage_b.set, stage_b.address) then
      next_c.source := FORWARD_2;
    else
      -- The read register is left undefined under a forward, so states
      -- that differ only in an unused value are not told apart.
      next_c.source := MEMORY;
      next_c.read_data := read_data;
    end;
  end;

  -- stage C: select, saturating add, write
  if stage_c.valid then
    switch stage_c.source
      case MEMORY:    operand := stage_c.read_data;
      case FORWARD_1: operand := result_1.data;
      case FORWARD_2: operand := result_2.data;
    end;
    for half : Half do
      data[half] := Saturate(operand[half], stage_c.increment[half]);
    end;
    assert data = stage_c.expect "data: written count differs from the events merged so far";

    result_2 := result_1;
    result_1.valid := true;
    result_1.set := stage_c.set;
    result_1.address := stage_c.address;
    result_1.data := data;
    write_port := result_1;
  else
    result_2 := result_1;
    ClearResult(result_1);
    ClearResult(write_port);
  end;
  stage_c := next_c;

  -- stage A: read address to port 1
  if stage_a.valid then
    read_port.valid := true;
    read_port.set := stage_a.set;
    read_port.address := stage_a.address;
  else
    undefine read_port;
    read_port.valid := false;
  end;
  stage_b := stage_a;

  Arbitrate(stage_a);

  -- steering and queue write
  Push(0, first);
  Push(1, second);
  if marker then
    for set : SetBit do
      if set != stamp then
        stamp := set;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------

ruleset marker : boolean do
  rule "idle lanes"
    !(marker & events_left = 0)
  ==>
  var
    idle : Input;
  begin
    undefine idle;
    idle.valid := false;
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

  -- a scalarset has no literal, so the first set is taken from a loop
  undefine stamp;
  for set : SetBit do
    if isundefined(stamp) then
      stamp := set;
    end;
  end;
  events_left := EVENT_LIMIT;

  ClearUpdate(stage_a);
  ClearUpdate(stage_b);
  ClearUpdate(stage_c);
  ClearResult(result_1);
  ClearResult(result_2);
  ClearResult(write_port);
  undefine read_port;
  read_port.valid := false;

  for set : SetBit do
    for address : Address do
      for half : Half do
        memory[set][address][half] := 0;
        applied[set][address][half] := 0;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "data: a drained bank holds every dequeued event once, saturated"
  Drained() -> memory = applied;

liveness "deadlock: every event drains to the macros"
  Drained();
