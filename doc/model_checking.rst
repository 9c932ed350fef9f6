.. ===========================================================================
.. model_checking.rst : Murphi models of the bank update and frame protocol
.. ===========================================================================

############################
peebles_hist model checking
############################

1 Models
========

The bank update and the frame protocol are model-checked in Murphi. Both
models are built at the smallest size at which requests collide: two lanes
with queues of two events, one logical bank made of two macros (set 0 and
set 1), two words per macro and two halves per word.
A bin is 2 bits wide and saturates at 3, in the same way as the design's 16-bit
bins saturate at 65535. A merged update carries an increment of 0 to 2 per
half. Each model steps one core cycle per rule, with the lane inputs of that
cycle as the rule's parameters, and bounds the input so that every run ends in
a drained bank.

1.1 Bank update pipeline
------------------------

formal/bank_update.m is the update pipeline cycle by cycle, with every table
that it holds: the lane queues, the round-robin pointer, the merge, the three
update stages, the registered one-hot forwarding select, the results of the two
updates ahead, the inputs that each macro sampled at the last edge, and both
macros. The stages of an update U are given in the following table, with the
cycle numbers of the event path (peebles_hist specification, section 3.2).

=======  =====  ==============================================================
Stage    Cycle  Work
=======  =====  ==============================================================
A        d+5    read address presented to port 1, sampled at the end of the cycle
B        d+6    macro read, read register loaded at the end of the cycle, key
                compared with U-1 (in stage C) and U-2 (in the result register)
                and the one-hot select registered
C        d+7    select of U-1, U-2 or the read register (U-1 first), saturating
                add, write presented to port 0
=======  =====  ==============================================================

The macro is modelled at the level of its edges. A read sampled at the end of
cycle *k* returns the memory as it is before the write that was sampled at the
same edge, and that write lands in cycle *k* + 1. So U's read misses the writes
of U-1 and U-2 and sees that of U-3. Each event is stamped with the set in
effect when it enters its queue. A closing marker takes the lanes' slot in its
cycle and flips the set, at any cycle, so the model covers frames of any length.
The macros are never scanned here and keep counting across frames.

1.2 Frame protocol
------------------

formal/frame_protocol.m holds the lane queues, the arbitration and merge, the
five stages from the update register to the port-0 write, the ports of both
macros, the frame timer and the scan of the closed set. Each macro is a state
machine, and every use of a macro is a message to it. A message that the
macro's state does not accept stops the run with an error. The states and the
messages that each accepts are given in the following table.

=========  ======================================  =====================
State      Messages accepted                       Next state
=========  ======================================  =====================
CLEAN      SWAP_IN                                 ACTIVE
ACTIVE     UPDATE_READ, UPDATE_WRITE, SWAP_OUT     DRAINING on SWAP_OUT
DRAINING   UPDATE_READ, UPDATE_WRITE, SCAN_START   SCANNING on SCAN_START
SCANNING   SCAN_READ, SCAN_CLEAR, SCAN_DONE        CLEAN on SCAN_DONE
=========  ======================================  =====================

A closing marker is accepted when at least FRAME_MIN cycles have passed since
the last swap, and is ignored otherwise. An accepted marker sends SWAP_OUT to
the active set and SWAP_IN to the other. The scan of the closed set starts
SCAN_DELAY cycles after the swap. It reads one word per cycle on port 1,
outputs the value in the cycle the data returns, and clears the word by a
port-0 write two cycles after its read. SCAN_DONE follows in the cycle in which
the last clear lands. In this model a read-modify-write is applied whole in
the cycle its write lands, because the forwarding is checked by the bank update
model.

Cycle 0 of the model is the cycle in which the marker's slot reaches the queue
inputs, one cycle after the release cycle of the frame schedule. The sizes that
set the schedule in the model are given in the following table.

===========  =====  =========================================================
Constant     Value  Derivation
===========  =====  =========================================================
DRAIN_BOUND  9      LANES x DEPTH dequeues plus the 5 stages to the write
SCAN_DELAY   9      DRAIN_BOUND
SCAN_END     13     SCAN_DELAY + WORDS + 2, when the last clear lands
FRAME_MIN    13     SCAN_END, the earliest swap that finds the idle set clean
===========  =====  =========================================================

In the design each lane has a queue of 10 events for each bank index, and
in every cycle in which one of the four queues of an index holds an event,
the bank that its head needs grants one. The 40 events of those queues are
therefore dequeued within 40 cycles, whatever banks they are bound for.
Counted in the same way, the last write of the closed set is presented in
cycle 45 after the release, 19 cycles before the scan at cycle 64.

2 Properties
============

The properties are checked in every reachable state, and are listed in the
following table by the class that they belong to.

=============  ================  ==========================================================
Class          Model             Check
=============  ================  ==========================================================
Ownership      bank update       an update merges events of one set only, and writes the
                                 macro of that set
Ownership      frame protocol    updates reach a macro only while it is active or draining,
                                 scans and clears only while it is scanning, an update and
                                 the scan never share a port of one macro, and work for a set
                                 exists only while that set is active or draining
Data           bank update       every write equals the saturated count of its word's events
                                 dequeued up to and including that update, and a drained bank
                                 holds the saturated count of every event
Data           frame protocol    every scanned word equals the saturated count of its frame's
                                 events, each word is output once per scan, every word is
                                 zero when the scan ends and when its set is swapped in, and
                                 a drained bank holds the open frame's events
Order          bank update       one word's updates take effect in dequeue order, because
                                 each write is checked against the count at its own dequeue
Order          frame protocol    no lane holds a new-set event ahead of an old-set event
Drain          frame protocol    no event or update of the closed set is left when its scan
                                 starts, and a swap finds the other set clean
Deadlock       both              from every state a drained bank can be reached (liveness),
                                 and no state has no enabled rule
=============  ================  ==========================================================

Within one frame the counts do not depend on the order of events, so order is
checked as the order of one word's updates and as the separation of frames.
Both models serve a lane queue at its head only.

3 Results
=========

Both models were run with rumur 2025.02.02 (Debian package), with the verifier
compiled by gcc 12.4 with -O2 -mcx16 and run on 4 threads. The design
configuration of each model found no error, with the results given in the
following table. The search takes 15 s in the bank update model and 21 s in
the frame protocol model, and the rest of each run is the liveness check,
which runs after the search. ``make model`` took 4 min 21 s in all.

================  ======  =======  ===========  ============  ==========  ========
Model             Events  Markers  States       Rules fired   State bits  Time
================  ======  =======  ===========  ============  ==========  ========
bank update       6       any      2,713,819    9,352,742     197         112 s
frame protocol    4       3        2,933,582    7,965,689     182         143 s
================  ======  =======  ===========  ============  ==========  ========

Each model has a constant FAULT that selects a faulty design, and ``make
model-faults`` runs every fault on one thread, which gives the shortest
counterexample. Every fault was caught, as the following table shows.

================  =========================  ===========================================  =========  ======  ====
Fault             Faulty design              Error found                                  States     Cycles  Time
================  =========================  ===========================================  =========  ======  ====
bank update 1     merge across sets          ownership: an update merges events of both   108,407    5       1 s
                                             sets
bank update 2     forwarding from U-1 only   data: written count differs from the events  543,583    7       5 s
                                             merged so far
bank update 3     forwarding key without     data: written count differs from the events  667,331    7       7 s
                  the set bit                merged so far
frame protocol 1  drain bound without the    drain: old-set work left when the scan       84,512     6       1 s
                  pipeline                   starts
frame protocol 2  minimum frame one cycle    protocol: swap into a set whose scan has     1,958,389  13      43 s
                  short                      not finished
frame protocol 3  set bit taken at dequeue   data: scanned word differs from the frame's  2,208,903  12      44 s
                                             events
================  =========================  ===========================================  =========  ======  ====

The frame protocol model was also run once with SCAN_DELAY one and two cycles
below the bound. At 8 it passed (2,611,295 states, 128 s), and at 7 it failed
on the drain check. With one bank, the queues never hold more than three events
at the start of a cycle, because the bank takes one every cycle, so the
reachable drain is one cycle shorter than the bound.

4 Decisions
===========

The following points were settled in the models and hold for the RTL.

- The set bit is stamped in stream order. An event stamped before the closing
  marker goes to the old set wherever it waits, and the marker's cycle carries
  no event.
- The merge key and the forwarding key are both the set bit and the word
  address.
- The forwarding select is registered one-hot from matches against U-1 and
  U-2, and U-1 wins. There is no forwarding from U-3, whose write lands before
  U's read.
- The read register is loaded in every cycle of an update and is ignored when
  a forward is selected. The model leaves it undefined then, which only
  removes states.
- The round-robin pointer moves to the lane after the granted one. Every lane
  head with the granted key is merged and dequeued in the same cycle.
- A swap accepted in the cycle in which the last clear of the other set lands
  is legal, so FRAME_MIN is exactly the scan's end in the model.
- An ignored marker neither flips the set bit nor restarts the frame timer.
- A scan read and an update never share a macro, and a clear and an update
  never share a port-0 cycle. Both are errors in the frame protocol model, not
  arbitrated cases.
- The macro model lets a port-1 read and a port-0 write of one address meet at
  one edge (the read returns the old value). In the update pipeline this
  happens only when U-2 writes U's word, and U then takes a forward, so U's
  read can be skipped without changing a result. Between a scan read and its
  clear the two-cycle gap is kept for the same reason, although the model
  does not need it.

5 Left out
==========

The models leave out the following, which the testbench must cover.

- Four lanes, two queues of 10 events per lane, each read by two banks, and
  512 words. With one bank there is no head-of-line blocking between banks,
  so the model does not reach the worst-case drain that section 1.2 counts
  for the design.
- The update register and the transport register in the bank update model.
  They delay every update by the same two cycles and keep the order and the
  spacing of updates, so they cannot change a forwarding decision.
- The deskew, the marker window and steering (range gate, tag map, bin).
- A full queue. The model offers no event to a full queue, so drops and the
  DROPS counter are not modelled. FRAME_ERRORS is not modelled either.
- The core reset, the initial clear and the opening of frame 0. The model
  starts with one set open long enough to close and the other clean.
- The scan at P bins per cycle, the second wavelength's scan, the filter and
  the output words. The model scans one word per cycle.
- The configuration latched per frame.
- Runs longer than the input bound: 6 events in the bank update model, and 4
  events and 3 markers in the frame protocol model.

6 Test cases from the counterexamples
=====================================

The design configurations gave no counterexample. Each counterexample of a
fault configuration is written below as a testbench scenario, which must pass
on the design and would fail on the fault. The scenarios are not bench cases
of their own. Those that the pins can set up are part of the bench runs named
at the end of this section. The others need a cycle-exact placement of events
against the release, which the crossing latency does not allow from the pins,
so the models alone cover them exactly.

=====================  ============================================================
Fault                  Test case for the testbench
=====================  ============================================================
bank update 1          Lanes 0 and 1 send events for different words of one bank so
                       that both queues back up. A closing marker is released, and
                       lane 0's first event after it is for the word that lane 1
                       still holds from the old frame. Each event is counted in its
                       own frame.
bank update 2          Two events for the two halves of one word reach the bank
                       two cycles apart, with an idle cycle or another word between
                       them (two lanes with one cycle of skew, or a queue backlog).
                       The word's raw output holds both. The same case at one cycle
                       and at three cycles apart covers U-1 and the plain read.
bank update 3          One word receives the last event of frame N and the first
                       event of frame N+1, leaving the deskew in the cycles before
                       and after the release. Frame N+1 counts only its own event.
frame protocol 1       All four lanes at full rate send events for distinct words
                       of one bank until every queue is full, then a closing marker
                       is released. Every event is in the closed frame's raw output
                       and none in the next frame.
frame protocol 2       Closing windows are released one cycle before the minimum
                       frame length and exactly at it. The first is ignored and
                       counted in FRAME_ERRORS, the second swaps, and the frame
                       after it starts from all-zero bins.
frame protocol 3       One lane sends an event in the last cycle before the release
                       and another for the same bin in the first cycle after it.
                       Each frame's raw output holds one count in that bin.
=====================  ============================================================

The bench runs that contain the scenarios are the following:

- bank update 1 and 3, frame protocol 3: test=swap sends events for one word
  from several lanes on both sides of each release, which makes them likely
  but cannot force the exact cycles.
- bank update 2: test=workload and test=saturation update the same words
  back to back under sustained traffic, so forwarding from one and two
  updates ahead is exercised, at distances that the traffic sets.
- frame protocol 1: test=workload releases markers while the queues hold
  traffic at full rate, without filling them.
- frame protocol 2: test=short_frame releases windows well before the minimum
  frame length. A window one cycle before it, or exactly at it, is not
  reached from the pins.

7 Running the models
====================

``make model`` builds both verifiers into build/model/ and runs them, outside CI.
It needs rumur (Debian package rumur) and a C compiler, and it fails when a
model finds an error, when a run passes 300 s, or when rumur or the compiler
cannot run. ``make model-faults`` runs the six fault configurations and fails
unless each one is caught. A model that grows past five minutes must be cut
down, and this document must then say what the cut leaves out.
