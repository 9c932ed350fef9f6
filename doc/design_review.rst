.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

######################
Design review findings
######################

The plan was reviewed against the requirements alone, before any design work,
by working concrete cases through it. A second review of the plan added five
cases (R2-1 to R2-5). The review of release 1.1 after its sign-off added four
(R3-1 to R3-4), and the review of the plan of release 2.0, against the
requirements, the rest of the plan and the kit's Liberty of the macro and the
clock gate cell, added four more (R4-1 to R4-4). The review of the plan of
release 3.0, against the requirements, the whole plan and the run records of
the worst paths by class and of release 2.0, added five (R5-1 to R5-5). The
review of the lane queues of release 3.1, against the requirements and the
plan, added two (R6-1 and R6-2). Each
finding below gives the failing case, its severity, the change made to the
design, and the test or run that covers it. Bench runs are named as
``test=NAME`` of the top-level testbench.

1 Findings
==========

The findings and their cover are listed in the following table.

=====  ===========================================================  ========  ================================================  ===================================================
No.    Failing case                                                 Severity  Fix                                               Cover
=====  ===========================================================  ========  ================================================  ===================================================
1      At a swap, an old-set and a new-set event for one word are   serious   Merge and forwarding keys are the set bit and     Murphi model of the update pipeline
       merged into one update of one set, so one frame gains an               the word address.                                 (merge-across-sets fault caught); test=swap
       event and the next loses one.
2      Gate and taps change during frame N, which is binned under   serious   Settings are latched at the opening marker and    test=config_change
       the old gate and processed under the new taps.                         kept with the frame (see R2-4).
3      P = 3 makes the 532 nm scan overrun the search and does not  serious   P is 1, 2 or 4, and the schedule and the minimum  Reference model checks at P = 2 and P = 4;
       divide the four-bin address pair.                                      frame length are derived from P.                  interface, section 5
4      The event path counted from the first lane word is 9 to 10   minor     Events are assembled in the lane domain and       test=latency (event_latency_cycles)
       cycles against the limit of 10.                                        leave the deskew whole; 7 cycles to the write.
5      Two ring bytes of the cosine arrive faster than the          serious   Shadow registers, a commit into a pending         test=ring
       handshake and a marker between them tears the value.                   buffer, and a transfer register.
6      A code error on one lane's marker stalls the other lanes     serious   Marker window of 24 cycles, released at its       test=marker_loss
       until their buffers overflow.                                          close; a lane without a marker drops out.
7      A lane that relocks late is paired with the next frame's     serious   A lane joins only with a marker inside an         test=lane_reset; test=core_reset
       markers and stays a frame behind.                                      accepted window; frame 0 opens after the clear.
8      A lane reset moves the write pointer by several Gray steps   serious   The lane reset leaves the elastic buffer's        test=lane_reset
       at once, so the core reads a stale entry.                              pointers alone; only the core reset clears
                                                                              them, with both halves in reset.
9      A ring reset during a transfer hands the core a torn or      serious   The transfer register is not reset by the ring    test=ring; test=core_reset
       default set, and after a core reset nothing sends the                  reset; the core asks for a set after its reset.
       configuration again.
10     Tap cells and the register-keep setting leave no margin      serious   The cell budget is worked back from the 7 mm2     First synthesis (0.456 mm2, P = 4); floorplan
       under the 7 mm2 outline.                                               limit (0.95 mm2), which fixes P.                  check on the placed design
11     The regions leave 14 um between bank columns and 47 um       minor     Channels of 60 to 120 um on both sides of each    Placement on the designed floorplan,
       beside the waveform pair.                                              column and of the waveform pair.                  congestion map and picture
12     The bank update budget used optimistic cell delays and left  minor     Forwarding matches registered one stage early;    Placed timing at ss on the bank update
       out setup, OCV and skew to the macro clock.                            budget restated at 6.5 ns.                        paths
13     Port-1 address pins are on the macro's east and outer edges  minor     Port-1 address registers sit in the channel       Routed layout, 0 overflow and 0 router DRC
       and met4 over the macro is blocked.                                    east of each column.
14     The core tree's insertion to the south corners may reach     risk      Measured on the first tree built on the placed    Clock report: 3.58 ns insertion, 0.33 ns skew at ss
       about 4.3 ns against 4.5 ns.                                           design.
R2-1   A lane leading by 5 lane cycles never rejoins after its      serious   Any lane's marker opens a window, so a leading    test=lane_reset
       reset, and with every lane reset no window opens.                      lane opens it and the others join.
R2-2   A lane reset clears core-domain buffer state asynchronously  serious   The lane reset no longer touches the core half;   test=lane_reset
       while the deskew samples it.                                           the core sees it through a synchronizer.
R2-3   One false marker on one lane ends the frame for all lanes    serious   A window is accepted only when more than half     test=marker_loss
       and moves the output slot.                                             of the aligned lanes hold a marker.
R2-4   A mid-frame commit bins a frame under one set and processes  serious   Every setting but the cosine is latched at the    test=config_change
       it under another (noise window against the old gate).                  opening marker; the cosine at the closing one.
R2-5   A pending commit copies shadow registers that later writes   serious   The commit copies the shadow set into a pending   test=ring
       have already changed.                                                  buffer at the commit write.
R3-1   The hand-off SPEF files and timing models of releases 1.0    serious   From release 2.0 on, the flow's timing after      Run 41: the hand-off SPEF files equal the sign-off
       and 1.1 come from the router's own extraction, which gives             routing, repair, hold ECO and slack check, and    command's extraction of the same layout in every
       the median net about 20% more capacitance than the                     the hand-off views, use the sign-off command's    net's capacitance and resistance at all corners
       sign-off command's. Every arc of the models carries the                extraction.
       longer delays, early arcs included (0.19 ns of clock
       latency on the traced filter path).
R3-2   No top-level case has a loss during a lane reset, and        minor     The unlocked cases are extended with a loss       test=marker_loss, frames 8 to 11 (buffer losses on
       elastic buffer losses are driven on lane 1 only, so the                during a lane reset and with elastic buffer       lanes 0, 2 and 3, a loss during lane 3's reset and
       bit is not checked at the pins for these losses.                       losses on lanes 0, 2 and 3.                       one while lane 2 is in reset)
R3-3   The reset of each events-lost flag cannot be seen at the     minor     The unit testbench drives the RTL and runs in     ``make bench-loss`` in CI, passing on the RTL of
       pins. Its faults, and a closed flag that ignores a loss of             CI.                                               release 2.0
       its own cycle or lane 3's queue losses, were caught only by
       the unit testbench, which ran neither in CI nor in the
       sign-off command's mutant check.
R3-4   The router's resistor network gives each clock path about    minor     None in release 1.x. From release 2.0 on, the     Run 35: the router's extraction, scaled to the
       18 ps less latency than the sign-off extraction, and the               flow no longer times on the router's              sign-off capacitance, still reads the core tree
       cause within the router's extraction was not traced.                   extraction.                                       23 to 34 ps early; the flow no longer uses it
R4-1   The plan took the macros' 110 mW of release 1.0 as           serious   The estimate is rebased on the Liberty and the    Run 33 (147.61 mW, macros 109.98 mW); run 39:
       clock-pin power and estimated 36 mW after gating. The                  corrected duties for the measured window, and     101.61 mW, macros 62.50 mW, 4.10 fully clocked
       Liberty gives 2.986 mW a port and 59.71 mW for the 20                  the goal is power_mw at most 105 on release       ports measured against 4.18 estimated
       ports, and the other 50 mW are the fixed 5 mW per SRAM. At             1.0's workload run and window (specification,
       P = 4 each closed-set macro is scanned for 512 of 2,560                section 12.3).
       cycles and the waveform pair is written for 512, so gating
       gives about 102 mW for the block in a frame of steady
       workload, and the plan's first goal of 100 mW is not met
       by gating alone.
R4-2   A clock gate adds 0.35 to 0.43 ns at ss, more than the       minor     The tree balances the macro pins with the         Clock report of run 39: core insertion 4.139 ns,
       0.31 ns between release 1.0's core insertion delay                     registers, and each gate's clock pin is reached   skew 0.364 ns at ss (0.132 ns at ff), macro pins
       (4.19 ns) and the 4.5 ns limit, if the tree balances the               earlier by its own delay.                         included; gates 0.34 to 0.37 ns ahead
       gates' clock pins with the registers.
R4-3   The plan gave the clock-gating check the din0 path's 2.7 ns  minor     Stated as such. The write enable was estimated    Run 39's sign-off timing, both modes;
       of margin, but the check is tighter than the chip-select               at about 4.7 ns of slack at ss. Run 39 measured   ``make gate_checks``: worst 2.411 ns setup at ss,
       setup by the gate's lead and its own setup of 0.3 to                   2.411 ns, because write_to also selects port 0's  0.324 ns hold at ff
       0.5 ns.                                                                address and data, so its net runs through eight
                                                                              buffers and inverters.
R4-4   A core reset edge that falls inside a gate's setup window    minor     None, because the initial clear after every core  test=core_reset, passing on the RTL of release
       can corrupt one access.                                                reset rewrites all eight bank macros and the      2.0 and on its synthesized and final netlists
                                                                              waveform pair is written before it is read in     (run 39)
                                                                              every frame.
R5-1   At 8.0 ns the 24-cycle marker window is 192 ns, exactly 12   serious   The window is 28 core cycles at both grades (27   test=skew and test=skew_sweep pass at 8.0 ns on the
       lane cycles. With 12 lane cycles of skew the last lane's               needed at 8.0 ns). A lane holding its marker      RTL and on the synthesized and final netlists, and
       marker reaches the core 24 or 25 cycles after the first, by            fills 9 of its 16 deskew entries at 108 MHz and   FIGURE deskew_lane_cycles reads 12 at both grades
       the clock phase and the pointer synchronizers. At 25 it                8 at 125 MHz. The nine locked cases are           (run 48). The timed netlist simulation at 8.0 ns
       misses the window, so the lane is marked out of alignment              unchanged with it.                                passes at ss and ff in the skew, skew_sweep and
       and its events of that frame are dropped. The lane clocks                                                                lane_reset cases, with deskew 12 lane cycles (run
       drift against the core, so this repeats on a share of                                                                    50).
       frames.
R5-2   At 8.0 ns the SRAM read data has 4.0 ns from the falling     serious   Each SRAM wrapper registers dout1 beside the      Run 48 at 8.0 ns: SRAM read data +1.946 ns on the
       edge. The typical view leaves 0.55 ns, but the macro scaled            macro, through a clock gate of its own enabled    typical view and +1.537 ns with the macro scaled to
       to ss leaves about 0.14 ns, less the slower output slew                one cycle after the read. The update folds the    ss; every SRAM class keeps at least +0.577 ns
       that the scaling leaves out. Sign-off reads the typical                set choice into its one-hot select, and the       scaled (run record of release 3.0, section 3).
       view, so a slow part's corrupted counts and raw words would            readout's set select moves into the next cycle.
       pass unseen.                                                           No access or output word moves. The scaled
                                                                              estimate must keep at least 0.4 ns on every SRAM
                                                                              class at 8.0 ns.
R5-3   Endpoints chosen under 1.3 ns of slack at 108 MHz end with   minor     Every core endpoint under 1.66 ns at 108 MHz is   Placed slack at 8.0 ns: 236 ends under 0.4 ns in
       0.04 to 0.4 ns at 8.0 ns, inside the 0.4 ns placed margin,             fixed in the RTL. The output ports get their      run 42, 6 in run 48, worst +0.152 ns. Run 48 at 8.0
       and the output ports (1.524 ns) end at 0.265 ns.                       margin from port buffers that the clock tree      ns: output ports +1.269 ns, worst functional path
                                                                              stage sizes for hold at ff, keeping 0.4 ns of     +0.491 ns at sign-off (run record of release 3.0,
                                                                              setup at ss, in place of the 1.58 ns delay cell.  sections 2 and 3).
R5-4   The extra filter register moves the result record one cycle  minor     The record keeps cycle 1,728. The filtered        The nine locked cases pass at 108 MHz and their
       later. The east neighbor books a fixed slot, and a locked              waveform comes one cycle later, and the tracker   copies at 8.0 ns (run 48), with record word k at
       case that binds the record's cycle would fail at 108 MHz.              still ends at cycle 1,711, ahead of record_start  1,660 + k cycles after raw word 0; the interface
                                                                              at 1,726 (specification, section 13.4). The       document's frame schedule (section 5) keeps cycle
                                                                              locked testbench expects record word k at         1,728.
                                                                              1,660 + k cycles after raw word 0, so the record
                                                                              could not move.
R5-5   Re-timed to 8.0 ns, some locked cases stop testing their     minor     Extra cases at 8.0 ns test each rule counted in   test=short_frame_limit and test=skew_sweep pass at
       rule. A frame of about 1,770 to 2,047 cycles at 108 MHz is             core cycles that a re-timed case loses.           8.0 ns (run 48). Each fails on a copy without its
       short there but normal at 125 MHz, and the skew case's                                                                   rule: a 108 MHz frame length, or a 24-cycle window
       margin to the window moves.                                                                                              (tests/cases/README.rst).
R6-1   Queues of 8 events per lane and bank, at 108 MHz. A lane     serious   Two queues of 10 events per lane, one for each    test=release_burst (make bench-extra) at 108 MHz.
       held for the 28-cycle window delivers up to 11 events in a             bank index bin[1], read by the banks of both      The specification derives the depth (section
       row after the release. With all of them bound for one bank             wavelengths with that index. The two banks of     3.3) and the drain bound of cycle 45 (section 4).
       that the other lanes also use, round robin grants the lane             one wavelength never wait for each other, and
       one cycle in four, the queue reaches 9 and the next event is           the queue of 10 holds the burst. The drain
       dropped: one frame of 4,000 lost an event with one                     bound becomes 4 x 10 events per bank index,
       wavelength and 32-bin returns.                                         written by cycle 45.
R6-2   The specification and the model checking document still     minor     Sections 3.1 to 4 of the specification and        Documents.
       described one queue of 8 per lane and a drain of 4 x 8                 sections 1.2 and 5 of the model checking
       events.                                                                document give the queues and the drain per bank
                                                                              index.
=====  ===========================================================  ========  ================================================  ===================================================

The review of release 2.0 found no fault in the access timing of a gated
port (read data launched at the falling edge and held while the gate is
closed, the write at the falling edge, back-to-back accesses, the initial
clear, the readout with its clear two cycles behind, the swap after the
drain), in scan shift and capture with SCE on scan_en, or in a gate enable
that is unknown after reset.

The review of release 3.0 found no fault in the bank update at 8.0 ns with a
parallel-prefix adder (about 4.6 ns of the 7.45 ns left), the clock-gating
checks at the SRAM gates (about 1.15 ns of slack), the throughput goal (997.8
against 994 events per 1,000 cycles), the event latency (8 of 10 cycles with
the range gate's compare registered, as the plan proposed), the power (about
107 mW against 110 mW) or the reset trunks. Nor did it find one in the
crossing bounds, the Gray buses, the shift mode or hold, which do not depend
on the core period. For R5-1 the reference model was run with a 28-cycle
window on the nine locked cases, and every file of them came out unchanged.

The RTL of release 3.0 does not register the range gate's compare. It
computes the gate's 11-bit subtraction and its borrow by a four-level
Sklansky prefix in the same cycle, and the event path stays at 7 cycles, for
two reasons. The locked testbench requires an event latency of exactly 7
cycles, and its latency case fails on any other value. One more stage ahead
of the queues would also move the count of a queue loss from 3 to 4 cycles
after the deskew, so a loss could fall into the frame after its own event's,
against the interface document (section 6.5).

The review of the lane queues of release 3.1 worked a split into one queue
of 8 per lane and bank, the first form of the change. It found no fault in
the drain at a swap (old-set events come only from a bank's own queues, and
no new-set event passes an old one in a queue), in the order of updates and
the forwarding, whose keys are the set and the word address, in the count
of a queue loss three cycles after the deskew, within its own frame, or in
the accept path, whose depth does not grow. It found no loss at 125 MHz,
where the burst is at most 9 events and the queue reaches 7. Its finding
R6-1 led to the queues per bank index of 10 events that release 3.1 has.
