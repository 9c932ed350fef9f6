.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

######################
Design review findings
######################

The plan was reviewed against the requirements alone, before any design work,
by working concrete cases through it. A second review of the plan added five
cases (R2-1 to R2-5). Each finding below gives the failing case, its severity,
the change made to the design, and the test or run that covers it. Bench runs
are named as ``test=NAME`` of the top-level testbench. A cover marked *open*
has not run yet.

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
=====  ===========================================================  ========  ================================================  ===================================================
