--- a/model/peebles_model.py
+++ b/model/peebles_model.py
@@ -58,7 +58,7 @@
 # Registers
 # ============================================================================
 
-IDENT_VALUE = 0x91
+IDENT_VALUE = 0x92
 
 # name: (address, bytes, bits, reset value)
 REGISTERS = {
@@ -326,11 +326,12 @@
     return words
 
 
-def record_words(frame_number, config, cosine, aligned_mask, result):
+def record_words(frame_number, config, cosine, aligned_mask, result, lost=False):
     word0 = (frame_number & 0xFFFF) | (config.gate_start << 16) | (aligned_mask << 32)
     word0 |= int(result.surface_valid) << 36
     word0 |= int(result.seabed_valid) << 37
     word0 |= int(result.tracker.valid) << 38
+    word0 |= int(lost) << 39
     word0 |= cosine << 48
     word1 = result.noise_1064 | (result.noise_532 << 16) | (result.surface_bin << 32)
     word1 |= result.surface_peak << 48
@@ -875,6 +876,8 @@
         self.histograms = [[0] * BINS, [0] * BINS]
         self.lossable = [[0] * BINS, [0] * BINS]
         self.lossy = False
+        self.lost = False
+        self.lost_unknown = False
         self.events = None
 
 
@@ -897,6 +900,7 @@
     serial: int = 0
     bounded: bool = False
     events: int = 0
+    lost: bool = False
 
 
 @dataclasses.dataclass
@@ -924,6 +928,19 @@
 # so that every drop of the span has been counted.
 SPAN_SETTLE_CYCLES = 64
 
+# A loss counted up to this cycle of a release belongs to the closing frame.
+LOSS_CLOSING_CYCLES = 2
+
+# An elastic buffer loss is counted when the entry that carries its flag
+# enters the deskew FIFO, which the model places only between the arrival
+# of the span's first entry and the departure of the first entry after the
+# span. The margin widens that window toward earlier cycles, to cover the
+# move of an entry into a FIFO that is not full.
+BUFFER_LOSS_MARGIN = 8
+
+# A queue span certainly loses an event once its estimate reaches this.
+QUEUE_LOSS_CERTAIN = 2 * QUEUE_DEPTH
+
 
 class Core:
     """Core domain, cycle by cycle, at one latency corner."""
@@ -956,6 +973,7 @@
         self.span_kept = [0] * count
         self.span_counted = [None] * count
         self.span_full = [0] * count
+        self.span_frames = [set() for _ in range(count)]
 
     def _span_of(self, lane, word):
         for index, span in enumerate(self.spans):
@@ -1044,6 +1062,8 @@
         self.buffer_high = [0] * LANES
         self.lossy_frames = []
         self.spans_done = []
+        self.last_boundary = None
+        self.buffer_waiting = [None] * LANES
 
     # ------------------------------------------------------------------------
     # Drops
@@ -1080,14 +1100,72 @@
             if kept:
                 first, last = self.span_counted[index]
                 cycles = last - first + 1
-                self.queue_estimate[span.lane] += kept - cycles / 4 - (QUEUE_DEPTH + 1)
+                estimate = kept - cycles / 4 - (QUEUE_DEPTH + 1)
+                self.queue_estimate[span.lane] += estimate
                 self.queue_high[span.lane] += max(0, kept - cycles // 6)
+                self._queue_loss(index, estimate, kept - cycles // 6)
         else:
             self.buffer_low[span.lane] += self.span_full[index]
             self.buffer_high[span.lane] += self.span_entries[index]
+            self.buffer_waiting[span.lane] = index
         self.spans_done.append(index)
 
+    # ------------------------------------------------------------------------
+    # Events lost per frame
+    # ------------------------------------------------------------------------
+
+    @staticmethod
+    def _mark_lost(frame, certain):
+        if frame is None:
+            return
+        if certain:
+            frame.lost = True
+        else:
+            frame.lost_unknown = True
+
+    def _queue_loss(self, index, estimate, high):
+        """A queue loss is counted with its event, so it belongs to the frame of its events."""
+        if high <= 0:
+            return
+        frames = self.span_frames[index]
+        if len(frames) > 1:
+            span = self.spans[index]
+            raise AmbiguousCase("queue loss span of lane %d from word %d spans two frames"
+                                % (span.lane, span.first_word))
+        for frame in frames:
+            self._mark_lost(frame, estimate >= QUEUE_LOSS_CERTAIN)
+
+    def _buffer_window_start(self, index):
+        return self.span_arrived[index] - BUFFER_LOSS_MARGIN
+
+    def _buffer_loss(self, lane):
+        """Place the losses of a buffer span once the first entry after it leaves the deskew."""
+        index = self.buffer_waiting[lane]
+        self.buffer_waiting[lane] = None
+        if self.last_boundary is not None and \
+                self._buffer_window_start(index) <= self.last_boundary + LOSS_CLOSING_CYCLES:
+            span = self.spans[index]
+            raise AmbiguousCase("buffer losses of lane %d from word %d may fall on either side of the "
+                                "release in cycle %d" % (lane, span.first_word, self.last_boundary))
+        self._mark_lost(self.frame, self.span_full[index] > 0)
+
+    def _boundary(self, cycle):
+        """A release that opens a frame. No loss span may still be open across it."""
+        for index, span in enumerate(self.spans):
+            done = self.span_done[index] is not None
+            if span.kind == LOSS_BUFFER:
+                arrived = self.span_arrived[index] is not None
+                still_open = arrived and (not done or self.buffer_waiting[span.lane] == index)
+            else:
+                still_open = not done and self.frame in self.span_frames[index]
+            if still_open:
+                raise AmbiguousCase("%s loss span of lane %d from word %d is open at the release in cycle %d"
+                                    % (span.kind, span.lane, span.first_word, cycle))
+        self.last_boundary = cycle
+
     def _take(self, lane):
+        if self.buffer_waiting[lane] is not None:
+            self._buffer_loss(lane)
         item = self.fifo[lane].popleft()
         if item[3] is not None:
             self._span_taken(item[3])
@@ -1142,12 +1220,14 @@
         mask = sum(1 << k for k in range(LANES) if self.aligned[k])
         if self.frame is None:
             if cycle >= self.clear_done and self.config is not None:
+                self._boundary(cycle)
                 self._open(cycle, mask)
             return
         if cycle - self.frame.opened < minimum_frame(self.p):
             self.frame_errors = _saturate(self.frame_errors + 1, 255)
             self.early.append(cycle)
             return
+        self._boundary(cycle)
         self._close(cycle, released)
         self._open(cycle, mask)
 
@@ -1164,6 +1244,8 @@
                          self.tracker)
         if frame.lossy:
             self._check_lossy_frame(frame, cosine, result)
+        if frame.lost_unknown and not frame.lost:
+            raise AmbiguousCase("whether frame %d lost events depends on the latency" % frame.number)
         self.tracker = result.tracker
         words = raw_words(frame.histograms[0], frame.histograms[1])
         for n, value in enumerate(words):
@@ -1171,7 +1253,7 @@
             bounded = any(frame.lossable[wavelength][base:base + 4])
             self.pending_words.append(OutputWord(cycle + raw_word_cycle(self.p, n), value,
                                                  frame.number, n, bounded))
-        record = record_words(frame.number, frame.config, cosine, frame.aligned_mask, result)
+        record = record_words(frame.number, frame.config, cosine, frame.aligned_mask, result, frame.lost)
         for n, value in enumerate(record):
             self.pending_words.append(OutputWord(cycle + record_cycle(self.p) + n, value,
                                                  frame.number, len(words) + n))
@@ -1179,7 +1261,7 @@
         marker_ps, marker_key = min(released)
         frame.events = sum(frame.histograms[0]) + sum(frame.histograms[1])
         self.frames.append(FrameInfo(frame.number, cycle, marker_ps, marker_key, result,
-                                     frame.serial, frame.lossy, frame.events))
+                                     frame.serial, frame.lossy, frame.events, frame.lost))
         self.counted += frame.events
 
     def _check_lossy_frame(self, frame, cosine, result):
@@ -1252,6 +1334,7 @@
             self.frame.lossy = True
             self.lossy_frames.append(self.frame)
         self.span_kept[span] += 1
+        self.span_frames[span].add(self.frame)
         first = self.span_counted[span][0] if self.span_counted[span] else self.cycle
         self.span_counted[span] = (first, self.cycle)
 
@@ -1653,9 +1736,9 @@
     if arguments.frames:
         for info in outcome.core.frames:
             r = info.result
-            print("frame %d release %d surface %d/%d seabed %d/%d slant %d depth %d track %s"
+            print("frame %d release %d surface %d/%d seabed %d/%d slant %d depth %d lost %d track %s"
                   % (info.number, info.release, r.surface_bin, r.surface_peak, r.seabed_bin,
-                     r.seabed_peak, r.slant, r.depth, r.tracker))
+                     r.seabed_peak, r.slant, r.depth, info.lost, r.tracker))
 
     expected_path = os.path.join(arguments.case, "expected_out.hex")
     if os.path.exists(expected_path) and not arguments.p:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -404,6 +404,61 @@
         raise AssertionError("a status copy during a loss span was accepted")
 
 
+def record_word0(words, frame):
+    return next(w.value for w in words if w.frame == frame and w.index == 1024)
+
+
+def buffer_flood_entries(markers_at, flood_first):
+    """Twenty false markers on lane 1 and events behind them that overflow its elastic buffer."""
+    entries = markers(*[markers_at] * 4)
+    held = [Entry(KIND_MARKER, flood_first + n) for n in range(20)]
+    entries[1] = sorted(entries[1] + held, key=lambda e: e.word)
+    events_first = flood_first + 20
+    entries = with_events(entries, 1, [(events_first + 2 * n, 512 + n % 64 | (1 << 16)) for n in range(130)])
+    entries = with_events(entries, 0, [(markers_at[0] + 800 + 2 * n, 1900) for n in range(20)])
+    spans = [model.LossSpan(1, events_first, events_first + 260, model.LOSS_BUFFER)]
+    return entries, spans
+
+
+def test_queue_loss_marks_its_frame_only():
+    entries, spans = queue_burst_entries()
+    for lane in range(model.LANES):
+        entries[lane] = sorted(entries[lane] + [Entry(KIND_MARKER, 4600)], key=lambda e: e.word)
+    _, result = run_core(entries, run_cycles=11000, spans=spans)
+    assert [info.lost for info in result.frames] == [True, False]
+    assert record_word0(result.words, 0) >> 39 & 1 == 1
+    assert record_word0(result.words, 1) >> 39 & 1 == 0
+
+
+def test_buffer_loss_marks_its_frame():
+    entries, spans = buffer_flood_entries([700, 3300], 900)
+    _, result = run_core(entries, run_cycles=9000, spans=spans)
+    assert record_word0(result.words, 0) >> 39 & 1 == 1
+
+
+def test_loss_before_frame_zero_marks_no_frame():
+    """Lane 1 overflows while the core still waits for its first set."""
+    entries, spans = buffer_flood_entries([1500, 2900, 4300], 100)
+    test_stimulus = stimulus(4, 11000)
+    test_stimulus.loss_spans = tuple(spans)
+    deliveries = [(24000000, model.Config.defaults())]
+    core = model.Core(test_stimulus, model.corners(5)[0], entries, deliveries)
+    result = core.run()
+    assert core.span_full[0] > 0
+    assert [info.lost for info in result.frames] == [False, False]
+
+
+def test_buffer_loss_open_at_a_release_is_ambiguous():
+    entries, spans = buffer_flood_entries([700, 2000, 3400], 1800)
+    entries[1] = [entry for entry in entries[1] if entry.word != 2000]
+    try:
+        run_core(entries, run_cycles=9000, spans=spans)
+    except model.AmbiguousCase as error:
+        assert "release" in str(error)
+    else:
+        raise AssertionError("buffer losses across a release were placed in one frame")
+
+
 # ============================================================================
 # Register ring
 # ============================================================================
@@ -423,7 +478,7 @@
 
 def test_ring_passes_and_serves():
     result = ring_run(packets((0x83, 0x10, 0x55), (0xC0, 0x12, 0x66), (0x00, 0x00, 0x00)))
-    assert [byte for _, byte in result.out] == [0x82, 0x10, 0x55, 0xC0, 0x12, 0x66, 0x40, 0x00, 0x91]
+    assert [byte for _, byte in result.out] == [0x82, 0x10, 0x55, 0xC0, 0x12, 0x66, 0x40, 0x00, 0x92]
     assert [edge for edge, _ in result.out][:3] == [21, 22, 23]
 
 
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -767,6 +767,7 @@
     starts = frame_starts(start(case, full_settings()), 5)
     starts.append(starts[-1] + FRAME_UNIT_LANE * 54)
     starts.append(starts[-1] + FRAME_UNIT_LANE * 181)
+    starts.append(starts[-1] + FRAME_UNIT_LANE * FRAME)
     corrupted = {1: 2, 2: 0, 3: 1, 4: 3}
     for n, index in enumerate(starts):
         lost = corrupted.get(n)
@@ -821,7 +822,8 @@
     # Rows of false markers on lane 1 overflow its elastic buffer, two in
     # frame 5 and fourteen in frame 6, which saturate DROPS and
     # MARKER_REJECTS. They follow the status copy taken at the record of
-    # the frame before, 999 lane words after the opening marker.
+    # the frame before, 999 lane words after the opening marker. Frame 7
+    # loses no event.
     for opening, rows in ((starts[5], 2), (starts[6], 14)):
         index = opening + 1060
         for _ in range(rows):
@@ -832,7 +834,8 @@
     read_status(case, status_readable(case, starts[3]))
     read_status(case, status_readable(case, starts[5]))
     read_status(case, status_readable(case, starts[6]))
-    end_with_status(case, starts[7])
+    read_status(case, status_readable(case, starts[7]))
+    end_with_status(case, starts[8])
     return case
 
 
@@ -1138,6 +1141,8 @@
     starts = [first, first + long_frame, first + long_frame + FRAME_UNIT_LANE * FRAME]
     starts.append(starts[-1] + FRAME_UNIT_LANE * 60)
     starts.append(starts[-1] + FRAME_UNIT_LANE * 185)
+    starts.append(starts[-1] + FRAME_UNIT_LANE * 60)
+    starts.append(starts[-1] + FRAME_UNIT_LANE * FRAME)
     for index in starts:
         place_markers(case, index)
 
@@ -1177,22 +1182,24 @@
     # Queue overflow. A burst of 1,500 cycles in frame 2 is small enough
     # that the DROPS read after its record, together with the bins, accounts
     # for every event sent. A burst of 9,500 cycles in frame 3 saturates
-    # DROPS on every lane. Both start after the status copy taken 1,728
-    # cycles after the frame's opening marker.
+    # DROPS on every lane, and one of 1,000 cycles in frame 4 loses events
+    # while DROPS stands at 255. Each starts after the status copy taken
+    # 1,728 cycles after the frame's opening marker. Frame 5 loses no event.
     c3 = full_settings()
     case.ring.at(case.ring_index(case.lane_time(0, starts[2] - 600)))
     case.ring.configure(c3)
     case.ring.commit()
-    bursts = [(starts[2], 1500), (starts[3], 9500)]
+    bursts = [(starts[2], 1500), (starts[3], 9500), (starts[4], 1000)]
     for opening, cycles in bursts:
         burst_first = opening + words_for_cycles(1850)
         queue_burst(case, burst_first, burst_first + words_for_cycles(cycles), c3["GATE_START"])
-    for n in (2, 3):
+    for n in (2, 3, 4, 5):
         fill(case, starts[n], starts[n + 1], Returns(g, c3["GATE_START"], 700 + 5 * n, 300))
 
     read_status(case, status_readable(case, starts[2]))
     read_status(case, status_readable(case, starts[3]))
-    end_with_status(case, starts[4])
+    read_status(case, status_readable(case, starts[4]))
+    end_with_status(case, starts[6])
     return case
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -316,6 +316,16 @@
 The bounds are merged over the latency corners and readings of section 3,
 each low bound taking the least value and each high bound the greatest.
 
+The events-lost bit of a record (release 1.1) is set when a span certainly
+loses an event of the frame. A queue loss belongs to the frame in which its
+event is counted, and a queue span certainly loses once its estimate reaches
+16. A buffer span certainly loses when the model finds the buffer full at a
+decision. Its losses are counted from 8 cycles before its first entry
+arrives until the first entry after it leaves the deskew, because the entry
+that carries a loss flag is the next one written. The generator stops on a
+span that is still open at a frame's release and on a frame that may or may
+not lose events, so the cases keep their losses well inside frames.
+
 4.2 Decision sweep
 ------------------
 
@@ -341,50 +351,52 @@
 The cases are listed in the following table, with their length in core cycles
 and the number of frames in expected_out.hex.
 
-==============  ======  ======  =======================================================
-Case            Cycles  Frames  Content
-==============  ======  ======  =======================================================
-workload        18,302  6       full rate on all four lanes, returns of 8 bins and more
-latency         7,807   2       isolated events, one lane at a time
-skew            12,694  4       twelve lane cycles of marker skew between lanes
-swap            10,259  3       old-set and new-set events for the same words at swaps
-marker_loss     30,142  7       on every lane a corrupted marker, false markers,
-                                code and disparity errors in either slot, invalid
-                                4b blocks ahead of events, cut half events and an
-                                error burst behind two markers, an early window,
-                                every status counter read four times, then
-                                sixteen rows of 20 false markers on lane 1 that
-                                overflow its elastic buffer, with DROPS read
-                                within bounds after two rows and at 255, with
-                                MARKER_REJECTS, after all of them
-lane_reset      24,780  9       each lane reset alone, a leading and a lagging lane
-                                rejoining, all four lanes reset together, each
-                                lane reset while the deskew holds its false marker,
-                                and lane 3's reset swept over forty window decisions
-core_reset      11,323  2       core reset in mid-traffic, clear ending between markers
-ring            21,018  6       first frames on the reset values, every register
-                                written and read back, unmapped addresses, a
-                                CONTROL write without a commit, commits
-                                around a marker and resets, a commit pending in core
-                                reset, a short ring reset and one held over two
-                                records
-config_change   49,152  19      settings committed mid-frame: tag maps with every
-                                code on every tag, taps of both signs up to -128 and
-                                127, filter outputs clamped at 0 and 65535, gain
-                                segments and shifts, search windows clipped at both
-                                ends, an invalid surface, a track lost after eight
-                                misses and found again, noise windows on the last
-                                four bins
-saturation      93,965  4       one bin driven past 65535, a word of each
-                                wavelength past 2048, the range gate edges, then
-                                queue bursts of 1,500 and 9,500 cycles into one
-                                532 nm bank, with the drops balanced against the
-                                bins after the first and DROPS at 255 on every
-                                lane after the second
-short_frame     7,937   2       accepted windows before the minimum frame length
-align           7,738   2       bit slips on every lane to all 20 boundaries, to
-                                commas of either form, code and disparity errors
-==============  ======  ======  =======================================================
+==============  =======  ======  =======================================================
+Case            Cycles   Frames  Content
+==============  =======  ======  =======================================================
+workload        18,302   6       full rate on all four lanes, returns of 8 bins and more
+latency         7,807    2       isolated events, one lane at a time
+skew            12,694   4       twelve lane cycles of marker skew between lanes
+swap            10,259   3       old-set and new-set events for the same words at swaps
+marker_loss     32,577   8       on every lane a corrupted marker, false markers,
+                                 code and disparity errors in either slot, invalid
+                                 4b blocks ahead of events, cut half events and an
+                                 error burst behind two markers, an early window,
+                                 every status counter read four times, then
+                                 sixteen rows of 20 false markers on lane 1 that
+                                 overflow its elastic buffer, with DROPS read
+                                 within bounds after two rows and at 255, with
+                                 MARKER_REJECTS, after all of them, then a frame
+                                 without loss
+lane_reset      24,780   9       each lane reset alone, a leading and a lagging lane
+                                 rejoining, all four lanes reset together, each
+                                 lane reset while the deskew holds its false marker,
+                                 and lane 3's reset swept over forty window decisions
+core_reset      11,323   2       core reset in mid-traffic, clear ending between markers
+ring            21,018   6       first frames on the reset values, every register
+                                 written and read back, unmapped addresses, a
+                                 CONTROL write without a commit, commits
+                                 around a marker and resets, a commit pending in core
+                                 reset, a short ring reset and one held over two
+                                 records
+config_change   49,152   19      settings committed mid-frame: tag maps with every
+                                 code on every tag, taps of both signs up to -128 and
+                                 127, filter outputs clamped at 0 and 65535, gain
+                                 segments and shifts, search windows clipped at both
+                                 ends, an invalid surface, a track lost after eight
+                                 misses and found again, noise windows on the last
+                                 four bins
+saturation      100,235  6       one bin driven past 65535, a word of each
+                                 wavelength past 2048, the range gate edges, then
+                                 queue bursts of 1,500 and 9,500 cycles into one
+                                 532 nm bank, with the drops balanced against the
+                                 bins after the first and DROPS at 255 on every
+                                 lane after the second, a third burst that loses
+                                 events at 255, then a frame without loss
+short_frame     7,937    2       accepted windows before the minimum frame length
+align           7,738    2       bit slips on every lane to all 20 boundaries, to
+                                 commas of either form, code and disparity errors
+==============  =======  ======  =======================================================
 
 The saturation case is the longest in cycles, because one bin needs 65,536
 events and four lanes deliver at most 1.16 events per core cycle.
--- a/tb/peebles_hist_tb.sv
+++ b/tb/peebles_hist_tb.sv
@@ -605,6 +605,8 @@
         records_seen++;
         if (out_data[35:32] != 4'hF)
           all_lanes_aligned = 1'b0;
+        if (out_data[39])
+          $display("frame %0d: record says events were lost", frame_number[frame_line]);
       end
       frame_slot++;
       if (frame_slot == RAW_WORDS && bound_sum > 0)
