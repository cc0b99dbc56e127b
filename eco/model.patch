--- a/model/fsync_model.py
+++ b/model/fsync_model.py
@@ -18,6 +18,8 @@
 LOCK_MISSES = 4
 LOCK_HITS = 3
 OVERRUN_DROPS = 64
+HEAD_LEAD_LIMIT = 64
+JOIN_WINDOW = 64
 
 # Pipeline delays in clk_core cycles after the edge that samples a symbol.
 # They place the published values where the latency chain puts them (word
@@ -103,6 +105,17 @@
     return best
 
 
+def too_far(frame, head):
+    """Write-stage rule against the lane's head, (known, number) or None."""
+    if head is None or not head[0]:
+        return False
+    return (frame - head[1]) & 0xFF >= HEAD_LEAD_LIMIT
+
+
+def near(frame, candidate):
+    return -JOIN_WINDOW <= frame_difference(frame, candidate) < JOIN_WINDOW
+
+
 def bonded_beats(frame, carriers, frame_length, degraded=False, cut_words=None):
     cut_words = cut_words or {}
     words = {carrier: payload_words(carrier, frame, frame_length)
@@ -296,6 +309,9 @@
         self.written_frames = []
         self.dropped_frames = []
         self.cut_frames = []
+        self.rule_frames = []
+        self.begins = []
+        self.decisions = []
 
     def words_visible(self, time):
         return bisect.bisect_right(self.word_times, time)
@@ -308,7 +324,8 @@
             count += 1
         return count
 
-    def receive(self, time, seq, symbol, lock, enable, read_pointer, records_popped, resync=False):
+    def receive(self, time, seq, symbol, lock, enable, read_pointer, records_popped, resync=False,
+                head=None):
         locked, lock_count, start_seq, start_fn = lock
         self.last_symbol_time = time
 
@@ -320,7 +337,7 @@
             self.contiguous = False
 
         if self.frame_start is None and seq == self.next_start:
-            self.start_frame(time, enable and locked, read_pointer, records_popped, resync)
+            self.start_frame(time, enable and locked, read_pointer, records_popped, resync, head)
 
         if self.frame_start is not None:
             self.take_payload(time, seq, symbol, read_pointer)
@@ -337,7 +354,7 @@
         self.overrun = False
         self.contiguous = False
 
-    def start_frame(self, time, active, read_pointer, records_popped, resync=False):
+    def start_frame(self, time, active, read_pointer, records_popped, resync=False, head=None):
         start = self.next_start
         fn = self.next_fn
         self.next_start += self.frame_length
@@ -355,15 +372,25 @@
             self.dropped_frames.append(fn)
             self.contiguous = False
             return
+        self.decisions.append((time, "start", fn, len(self.words), len(self.records), need_start))
         if free_words < 1 or free_entries < (2 if need_start else 1):
             self.count_drop()
             self.dropped_frames.append(fn)
             self.contiguous = False
             return
 
+        # a frame far ahead of the lane's known head is dropped
+        if too_far(fn, head):
+            self.count_drop()
+            self.dropped_frames.append(fn)
+            self.rule_frames.append(fn)
+            self.contiguous = False
+            return
+
         if need_start:
             self.records.append(Record(time + PUBLISH_DELAY, START, fn, len(self.words)))
         self.fn_view.set(time + PUBLISH_DELAY, fn)
+        self.begins.append((time + PUBLISH_DELAY, fn, len(self.words), need_start))
         self.frame_start = start
         self.frame_fn = fn
         self.writing = True
@@ -386,6 +413,7 @@
             self.writing = False
 
     def write_word(self, time, read_pointer):
+        self.decisions.append((time, "word", self.frame_fn, len(self.words), None, None))
         if len(self.words) - read_pointer >= SRAM_WORDS:
             self.cut(time)
             return
@@ -426,7 +454,7 @@
         if self.flywheel.locked != before:
             self.lock_history.append((time + LOCK_DELAY, self.flywheel.locked))
 
-    def receive(self, time, symbol, enable, read_pointer, records_popped, resync=False):
+    def receive(self, time, symbol, enable, read_pointer, records_popped, resync=False, head=None):
         seq = self.seq
         self.seq += 1
         self.last_symbol_time = time
@@ -435,7 +463,7 @@
         self.publish(time)
 
         self.writer.receive(time, seq, symbol, self.lock_view.get(time), enable,
-                            read_pointer, records_popped, resync)
+                            read_pointer, records_popped, resync, head)
 
     def check_timeout(self, time):
         if self.last_symbol_time is None:
@@ -472,9 +500,60 @@
         self.degraded = False
         self.resync = False
         self.resyncs = []
+        self.resync_ends = []
         self.pipeline = []
         self.beats = []
         self.releases = []
+        self.far = [False] * count
+        self.begins_seen = [0] * count
+        self.joins = []
+        self.pointer_history = [[(-1, 0, 0)] for _ in range(count)]
+        self.head_history = [[(-1, False, 0)] for _ in range(count)]
+        self.check_history = [(-1, False, 0)]
+
+    def release_made(self):
+        return self.has_release or self.draining
+
+    def check_candidate(self):
+        # the candidate steps on at a release, ahead of the drain
+        if self.candidate is None:
+            return 0
+        return (self.candidate + 1) & 0xFF if self.draining else self.candidate
+
+    def admits(self, frame):
+        return not self.release_made() or near(frame, self.check_candidate())
+
+    def take(self, time, lane, frame, address, kind):
+        if self.release_made():
+            self.joins.append((time, lane, frame, kind, "take"))
+        self.frame[lane] = frame
+        self.known[lane] = True
+        self.word[lane] = 0
+        self.read_pointer[lane] = address
+        self.far[lane] = False
+
+    def refuse(self, time, lane, frame, kind):
+        self.joins.append((time, lane, frame, kind, "refuse"))
+        self.far[lane] = True
+
+    def flush(self, lane, time, visible):
+        self.read_pointer[lane] = visible[lane]
+        self.records_popped[lane] = self.lanes[lane].writer.records_visible(time)
+        self.known[lane] = False
+        self.word[lane] = 0
+        self.cut_words[lane] = None
+
+    def trace(self, time):
+        for lane in range(len(self.lanes)):
+            state = (self.read_pointer[lane], self.records_popped[lane])
+            if self.pointer_history[lane][-1][1:] != state:
+                self.pointer_history[lane].append((time,) + state)
+            state = (self.known[lane], self.frame[lane])
+            if self.head_history[lane][-1][1:] != state:
+                self.head_history[lane].append((time,) + state)
+        state = (self.release_made(), self.check_candidate())
+        if self.check_history[-1][1:] != state:
+            self.check_history.append((time,) + state)
 
     def head(self, lane, time):
         records = self.lanes[lane].writer.records
@@ -509,13 +588,11 @@
 
         # flush inactive lanes, or every lane in a resynchronization
         for lane in range(count):
+            if not active[lane] or self.resync:
+                self.far[lane] = False
             if (active[lane] and not self.resync) or lane in self.members:
                 continue
-            self.read_pointer[lane] = visible[lane]
-            self.records_popped[lane] = self.lanes[lane].writer.records_visible(time)
-            self.known[lane] = False
-            self.word[lane] = 0
-            self.cut_words[lane] = None
+            self.flush(lane, time, visible)
 
         # the frame in drain ends before the resynchronization does
         if self.resync and not self.draining:
@@ -525,23 +602,44 @@
                           for lane in range(count))
             if flushed:
                 self.resync = False
+                self.resync_ends.append(time)
 
-        # record heads
+        # record heads, and frames begun without a START record
         for lane in range(count):
+            begins = self.lanes[lane].writer.begins
+            seen = self.begins_seen[lane]
+            while self.begins_seen[lane] < len(begins) and begins[self.begins_seen[lane]][0] <= time:
+                self.begins_seen[lane] += 1
             if not ((active[lane] and not self.resync) or lane in self.members):
                 continue
             record = self.head(lane, time)
             if record is None:
-                continue
-            if record.kind == START:
+                if self.known[lane] or lane in self.members:
+                    continue
+                for _, frame, address, need_start in begins[seen:self.begins_seen[lane]]:
+                    if need_start:
+                        continue
+                    if self.admits(frame):
+                        self.take(time, lane, frame, address, "implied")
+                    else:
+                        self.refuse(time, lane, frame, "implied")
+            elif record.kind == START:
                 aligned = self.word[lane] == 0 and record.value == self.read_pointer[lane]
                 if not self.known[lane] or aligned:
-                    self.frame[lane] = record.fn
-                    self.known[lane] = True
-                    self.word[lane] = 0
                     self.records_popped[lane] += 1
+                    if lane not in self.members and not self.admits(record.fn):
+                        self.refuse(time, lane, record.fn, "start")
+                    else:
+                        self.take(time, lane, record.fn, record.value, "start")
             elif self.known[lane] and record.fn == self.frame[lane]:
                 self.cut_words[lane] = record.value
+            elif not self.known[lane]:
+                self.records_popped[lane] += 1
+
+        # a refused lane stays flushed and holds no release
+        for lane in range(count):
+            if self.far[lane] and lane not in self.members:
+                self.flush(lane, time, visible)
 
         # candidate frame
         known_active = [lane for lane in range(count)
@@ -577,7 +675,7 @@
             frame = self.candidate
             release = True
             for lane in range(count):
-                if not active[lane]:
+                if not active[lane] or self.far[lane]:
                     continue
                 if not self.known[lane]:
                     release = False
@@ -600,8 +698,12 @@
             self.drain(time, visible)
 
         # stream output
+        sent = None
         if self.pipeline and ready and self.pipeline[0][0] <= time:
-            self.beats.append((time, self.pipeline.pop(0)[1]))
+            sent = self.pipeline.pop(0)[1]
+            self.beats.append((time, sent))
+        self.trace(time)
+        return sent
 
     def drain(self, time, visible):
         if len(self.pipeline) > OUTPUT_ENTRIES:
@@ -648,7 +750,7 @@
     def __init__(self, carriers, frame_length, skew, threshold=14, start_frame=0,
                  first_frame=None, frames=None, ready_low=(), enable=None,
                  enable_changes=(), silence=None, corrupt=None, slots=None,
-                 name=None):
+                 name=None, ready_bursts=()):
         self.name = name
         self.carriers = carriers
         self.frame_length = frame_length
@@ -660,6 +762,9 @@
         self.first_frame = first_frame
         self.frames = frames
         self.ready_low = [tuple(interval) for interval in ready_low]
+        self.burst_starts = set()
+        for first, period, count in ready_bursts:
+            self.burst_starts.update(first + period * k for k in range(count))
         self.enable = (1 << carriers) - 1 if enable is None else enable
         self.enable_changes = sorted(tuple(change) for change in enable_changes)
         self.silence = {int(lane): [tuple(interval) for interval in intervals]
@@ -682,13 +787,18 @@
         if data.get("symbol_period", SYMBOL_PERIOD) != SYMBOL_PERIOD:
             raise ValueError("the model runs symbols %d cycles apart only" % SYMBOL_PERIOD)
         ready = data.get("ready", "high")
-        ready_low = [] if ready == "high" else ready
+        ready_low = [] if ready in ("high", "bursts") else ready
+        silence = {}
+        for carrier, first, last in data.get("fades", []):
+            silence.setdefault(carrier, []).append((first, last))
         return cls(carriers=data["carriers"], frame_length=data["frame_length"],
                    skew=data["skew"], threshold=data.get("threshold", 14),
                    start_frame=data.get("start_frame", 0),
-                   first_frame=data["first_frame"], frames=data["frames"],
+                   first_frame=data.get("first_frame"), frames=data.get("frames"),
                    ready_low=ready_low, enable=data.get("enable"),
-                   slots=data.get("slots"), name=data.get("name"))
+                   enable_changes=data.get("enable_changes", ()), silence=silence,
+                   slots=data.get("slots"), name=data.get("name"),
+                   ready_bursts=data.get("ready_bursts", ()))
 
     def stream_symbol(self, carrier, index):
         frame = self.start_frame + index // self.frame_length
@@ -735,6 +845,29 @@
         return self.slot_of(carrier, index) * SYMBOL_PERIOD
 
 
+class Sink:
+    """Ready of the stream: the scenario's level, or one frame per burst.
+
+    With bursts, ready rises at each burst start and falls after the beat
+    with last is taken.
+    """
+
+    def __init__(self, scenario):
+        self.scenario = scenario
+        self.open = False
+
+    def ready(self, time):
+        if not self.scenario.burst_starts:
+            return self.scenario.ready_at(time)
+        if time in self.scenario.burst_starts:
+            self.open = True
+        return self.open
+
+    def taken(self, beat):
+        if beat is not None and beat.last and self.scenario.burst_starts:
+            self.open = False
+
+
 # ----------------------------------------------------------------------------
 # Simulation
 # ----------------------------------------------------------------------------
@@ -799,6 +932,7 @@
     if cycles is None:
         cycles = scenario.slots * SYMBOL_PERIOD + 64 * scenario.carriers * frame_words(scenario.frame_length)
 
+    sink = Sink(scenario)
     for time in range(cycles):
         enables = scenario.enables_at(time)
         for carrier, lane in enumerate(lanes):
@@ -806,15 +940,100 @@
             if symbol is not None:
                 lane.receive(time, symbol, enables[carrier],
                              aligner.read_pointer[carrier], aligner.records_popped[carrier],
-                             aligner.resync)
+                             aligner.resync, (aligner.known[carrier], aligner.frame[carrier]))
             lane.check_timeout(time)
         locks = [lane.lock_view.get(time)[0] for lane in lanes]
-        aligner.step(time, enables, locks, scenario.ready_at(time))
+        sink.taken(aligner.step(time, enables, locks, sink.ready(time)))
 
     return Result(scenario, lanes, aligner)
 
 
 # ----------------------------------------------------------------------------
+# Timing margins of the decisions
+# ----------------------------------------------------------------------------
+
+# The model is not cycle-exact, so a directed case must not rest on a
+# decision that a small shift in time would turn. Each write-stage decision
+# is judged again with every read state and head that the aligner held
+# nearby, optionally with the read pointer a few words off, and each join
+# with every candidate nearby. Its margin is the distance in cycles to the
+# nearest state that turns it.
+
+def state_distance(history, index, time):
+    if history[index][0] > time:
+        return history[index][0] - time
+    if index + 1 < len(history):
+        return max(0, time - history[index + 1][0] + 1)
+    return 0
+
+
+def history_margin(history, times, time, turns, horizon):
+    current = bisect.bisect_left(times, time) - 1
+    if turns(history[current][1:]):
+        return 0
+    margin = horizon
+    first = max(0, bisect.bisect_left(times, time - horizon) - 1)
+    last = bisect.bisect_right(times, time + horizon)
+    for index in range(first, last):
+        distance = state_distance(history, index, time)
+        if distance < margin and index != current and turns(history[index][1:]):
+            margin = distance
+    return margin
+
+
+def writer_outcome(decision, pointers, head):
+    _, kind, frame, written, records, need_start = decision
+    read_pointer, popped = pointers
+    if kind == "word":
+        return "cut" if written - read_pointer >= SRAM_WORDS else "write"
+    free_words = SRAM_WORDS - (written - read_pointer)
+    free_entries = RECORD_ENTRIES - (records - popped)
+    if free_words < 1 or free_entries < (2 if need_start else 1):
+        return "drop"
+    if too_far(frame, head):
+        return "rule"
+    return "store"
+
+
+def decision_margins(result, words=0, horizon=1024):
+    """Margin in cycles of every write-stage and join decision, with the read
+    pointer also moved by the given number of words either way."""
+    aligner = result.aligner
+    rows = []
+    for lane, unit in enumerate(result.lanes):
+        pointers = aligner.pointer_history[lane]
+        pointer_times = [entry[0] for entry in pointers]
+        heads = aligner.head_history[lane]
+        head_times = [entry[0] for entry in heads]
+        for decision in unit.writer.decisions:
+            time = decision[0]
+            head = heads[bisect.bisect_left(head_times, time) - 1][1:]
+            base = pointers[bisect.bisect_left(pointer_times, time) - 1][1:]
+            outcome = writer_outcome(decision, base, head)
+
+            def pointer_turns(state):
+                read_pointer, popped = state
+                return any(writer_outcome(decision, (read_pointer + shift, popped), head) != outcome
+                           for shift in (-words, 0, words))
+
+            def head_turns(state):
+                return writer_outcome(decision, base, state) != outcome
+
+            margin = min(history_margin(pointers, pointer_times, time, pointer_turns, horizon),
+                         history_margin(heads, head_times, time, head_turns, horizon))
+            rows.append((time, lane, decision[1], decision[2], outcome, margin))
+
+    check_times = [entry[0] for entry in aligner.check_history]
+    for time, lane, frame, kind, outcome in aligner.joins:
+        def check_turns(state):
+            made, candidate = state
+            return ("take" if not made or near(frame, candidate) else "refuse") != outcome
+        margin = history_margin(aligner.check_history, check_times, time, check_turns, horizon)
+        rows.append((time, lane, "join", frame, outcome, margin))
+    return sorted(rows)
+
+
+# ----------------------------------------------------------------------------
 # Divided clocks after reset
 # ----------------------------------------------------------------------------
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,7 +10,7 @@
 import sys
 import tempfile
 
-from fsync_model import PhaseCase, Scenario, encode_beat, simulate
+from fsync_model import PhaseCase, Scenario, decision_margins, encode_beat, simulate
 
 CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
 
@@ -33,11 +33,87 @@
     return "\n".join(lines) + "\n", len(rows)
 
 
+# Beats of each window, the windows, then the drop and slip counts of every
+# carrier and the cycle at which the bench reads them
+def model_case_text(case_path):
+    data = json.loads(case_path.read_text())
+    scenario = Scenario.from_json(case_path)
+    end = data["end"]
+    required = data["margin_cycles"]
+    result = simulate(scenario, cycles=end + 1)
+    problems = []
+
+    rows = [row for row in decision_margins(result, words=data.get("margin_words", 0)) if row[0] < end]
+    tight = [row for row in rows if row[5] < required]
+    if tight:
+        problems.append("%d decisions closer than %d cycles, first %s" % (len(tight), required, tight[0]))
+    counted = [row for row in rows if row[4] in ("drop", "rule", "cut") and row[0] > end - data["quiet_cycles"]]
+    if counted:
+        problems.append("a drop %s falls in the quiet time before the counts are read" % (counted[0],))
+    if len(result.aligner.resyncs) != data.get("resyncs", 0):
+        problems.append("%d resynchronizations, expected %d" % (len(result.aligner.resyncs), data.get("resyncs", 0)))
+    edges = result.aligner.resync_ends
+    close = [row for row in rows if row[2] == "start" and any(abs(row[0] - edge) < required for edge in edges)]
+    if close:
+        problems.append("frame start %s within %d cycles of a resynchronization end" % (close[0], required))
+
+    # what the case is for
+    rule = sum(len(lane.writer.rule_frames) for lane in result.lanes)
+    refusals = sum(1 for join in result.aligner.joins if join[4] == "refuse")
+    low, high = data.get("rule_drops", [0, 0])
+    if not low <= rule <= high:
+        problems.append("%d frames dropped by the rule, expected %d to %d" % (rule, low, high))
+    low, high = data.get("refusals", [0, 0])
+    if not low <= refusals <= high:
+        problems.append("%d heads refused, expected %d to %d" % (refusals, low, high))
+    for carrier, lane in enumerate(result.lanes):
+        if lane.last_symbol_time is not None and lane.last_symbol_time < end:
+            problems.append("carrier %d stops before the counts are read" % carrier)
+
+    frames = result.frames()
+    beats = []
+    windows = []
+    guard = data["window_guard"]
+    for opens, number, count in data["windows"]:
+        ends = [frame[-1][0] for frame in frames]
+        chosen = [index for index, frame in enumerate(frames)
+                  if ends[index] >= opens and (frame[0][1].data & 0xFF) == number and frame[0][1].user & 1]
+        if not chosen or chosen[0] + count > len(frames):
+            problems.append("window at frame %d after cycle %d is not in the stream" % (number, opens))
+            continue
+        index = chosen[0]
+        same = [ends[k] for k, frame in enumerate(frames) if (frame[0][1].data & 0xFF) == number]
+        if any(abs(when - opens) < guard for when in same):
+            problems.append("a frame %d ends within %d cycles of its window's opening" % (number, guard))
+        if frames[index + count - 1][-1][0] > end - guard:
+            problems.append("window at frame %d ends within %d cycles of the counts" % (number, guard))
+        window = [beat for frame in frames[index:index + count] for _, beat in frame]
+        windows.append((opens, number, len(window)))
+        beats.extend(window)
+    if problems:
+        raise ValueError("%s: %s" % (case_path.name, "; ".join(problems)))
+
+    margin = min(row[5] for row in rows)
+    lines = ["// generated by model/make_cases.py from %s, do not edit" % case_path.name,
+             "// smallest decision margin %d cycles over %d decisions, %d rule drops, %d refusals" % (
+                 margin, len(rows), rule, refusals),
+             "%011x" % len(beats)]
+    lines.extend(encode_beat(beat) for beat in beats)
+    lines.append("%011x" % len(windows))
+    lines.extend("%011x" % ((opens << 24) | (number << 16) | count) for opens, number, count in windows)
+    lines.extend("%011x" % lane.writer.drops for lane in result.lanes)
+    lines.extend("%011x" % lane.flywheel.slips for lane in result.lanes)
+    lines.append("%011x" % end)
+    return "\n".join(lines) + "\n", len(beats)
+
+
 def case_paths(source):
     paths = []
     for path in sorted(source.glob("*.json")):
         data = json.loads(path.read_text())
-        if "frame_length" in data and "first_frame" in data:
+        if "frame_length" in data and "windows" in data:
+            paths.append((path, model_case_text))
+        elif "frame_length" in data and "first_frame" in data:
             paths.append((path, expected_text))
         elif "frame_length" in data and "first_symbol_edge" in data:
             paths.append((path, phase_text))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -326,14 +326,118 @@
                    for epoch in range(2))
 
 
-def test_long_stall_stops_the_stream_without_resynchronization(monkeypatch):
+def test_long_stall_stops_the_stream_without_resynchronization_or_rule(monkeypatch):
     monkeypatch.setattr(fsync_model, "OVERRUN_DROPS", 1 << 30)
+    monkeypatch.setattr(fsync_model, "HEAD_LEAD_LIMIT", 256)
     scenario, result, stall_end = long_stall()
     later = [frame for frame in result.frames() if frame[0][0] > stall_end]
     assert len(later) < 5
 
 
 # ----------------------------------------------------------------------------
+# Write-stage rule against the lane's head
+# ----------------------------------------------------------------------------
+
+def test_rule_acts_only_on_a_known_head():
+    assert not fsync_model.too_far(0x9A, None)
+    assert not fsync_model.too_far(0x9A, (False, 0x00))
+    assert fsync_model.too_far(0x9A, (True, 0x00))
+    assert not fsync_model.too_far(0x3F, (True, 0x00))
+    assert fsync_model.too_far(0x40, (True, 0x00))
+    assert fsync_model.too_far(0x10, (True, 0xD0))
+    assert not fsync_model.too_far(0x0F, (True, 0xD0))
+
+
+def test_long_stall_goes_on_through_the_rule(monkeypatch):
+    # without the resynchronization the rule alone keeps the stream going
+    monkeypatch.setattr(fsync_model, "OVERRUN_DROPS", 1 << 30)
+    scenario, result, stall_end = long_stall()
+    later = [frame for frame in result.frames() if frame[0][0] > stall_end]
+    assert len(later) >= 30
+    assert all(lane.writer.rule_frames for lane in result.lanes)
+    for lane in result.lanes:
+        assert set(lane.writer.rule_frames) <= set(lane.writer.dropped_frames)
+
+
+def test_no_rule_drop_from_a_high_first_number():
+    # E1: no head is known at start-up, so frames from 0x9A on are stored
+    scenario = Scenario(6, 64, [7 * carrier for carrier in range(6)], start_frame=0x9A, slots=20 * 64)
+    result = simulate(scenario)
+    assert len(result.frames()) >= 10
+    assert all(not lane.writer.rule_frames and not lane.writer.dropped_frames for lane in result.lanes)
+
+
+def test_no_rule_drop_after_a_long_fade():
+    # a carrier back after 70 frames joins with no head known
+    frame_length = 64
+    scenario = Scenario(6, frame_length, [0] * 6, slots=110 * frame_length,
+                        silence={2: [(10 * frame_length, 80 * frame_length)]})
+    result = simulate(scenario)
+    assert not result.lanes[2].writer.rule_frames
+    assert result.lanes[2].writer.drops == 0
+    last = [frame for frame in result.frames() if frame[0][0] > 4 * 90 * frame_length]
+    assert last and all(carriers_of(frame, frame_length) == list(range(6)) for frame in last)
+
+
+# ----------------------------------------------------------------------------
+# Join check after a release
+# ----------------------------------------------------------------------------
+
+def test_join_window():
+    assert fsync_model.near(0x10 + 63, 0x10)
+    assert not fsync_model.near(0x10 + 64, 0x10)
+    assert fsync_model.near(0x10 - 64, 0x10)
+    assert not fsync_model.near(0x10 - 65, 0x10)
+
+
+def late_lock(frame_length=64, lead=40):
+    # carrier 3 locks late in a stall, 40 frames ahead of the others
+    leads = [0, 2, 1, lead * frame_length, 3, 0]
+    skew = [max(leads) - value for value in leads]
+    stall = (6000, 6000 + 92 * 4 * frame_length)
+    silent = (stall[0] + 80 * 4 * frame_length) // 4
+    scenario = Scenario(6, frame_length, skew, slots=(stall[1] + 60 * 4 * frame_length) // 4,
+                        ready_low=[stall], silence={3: [(0, silent)]})
+    return simulate(scenario), stall
+
+
+def test_far_head_is_refused_until_near():
+    result, stall = late_lock()
+    joins = [join for join in result.aligner.joins if join[1] == 3]
+    refused = [join for join in joins if join[4] == "refuse"]
+    taken = [join for join in joins if join[4] == "take"]
+    assert refused and taken
+    assert refused[0][3] == "start" and refused[0][0] < taken[0][0]
+    assert all(join[0] < taken[0][0] for join in refused)
+    assert not result.aligner.resyncs
+
+    # the others are released while carrier 3 waits, degraded
+    waiting = [release for release in result.releases if refused[0][0] < release[0] < taken[0][0]]
+    assert len(waiting) >= 10
+    assert all(3 not in release[2] and release[3] for release in waiting)
+
+    # once taken, carrier 3 joins the set
+    later = [release for release in result.releases
+             if release[0] > taken[0][0] and fsync_model.frame_difference(release[1], taken[0][2]) >= 0]
+    assert later and all(release[2] == tuple(range(6)) and not release[3] for release in later)
+
+
+def test_far_head_taken_at_once_without_the_check(monkeypatch):
+    monkeypatch.setattr(fsync_model, "JOIN_WINDOW", 128)
+    result, stall = late_lock()
+    joins = [join for join in result.aligner.joins if join[1] == 3]
+    assert joins[0][4] == "take"
+    assert all(join[4] == "take" for join in joins)
+
+
+def test_decision_margins_flag_close_calls():
+    result, stall = late_lock()
+    rows = fsync_model.decision_margins(result)
+    assert rows and all(row[5] >= 0 for row in rows)
+    assert any(row[2] == "join" for row in rows)
+
+
+# ----------------------------------------------------------------------------
 # Divided clocks after reset
 # ----------------------------------------------------------------------------
 
