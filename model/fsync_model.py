#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fsync_model.py  Behavioural reference model of TROFA-FSYNC
# ----------------------------------------------------------------------------

import argparse
import bisect
import json
from collections import namedtuple

UNIQUE_WORD = (0x1A, 0xCF, 0xFC, 0x1D, 0x35, 0x2E, 0xF8, 0x53,
               0x0B, 0x6D, 0xA4, 0x97, 0x21, 0xC6, 0x5E, 0x88)
HEADER_SYMBOLS = 17
SRAM_WORDS = 512
RECORD_ENTRIES = 4
OUTPUT_ENTRIES = 8
SYMBOL_PERIOD = 4
LOCK_MISSES = 4
LOCK_HITS = 3
OVERRUN_DROPS = 64

# Pipeline delays in clk_core cycles after the edge that samples a symbol.
# They place the published values where the latency chain puts them (word
# read issued 8 cycles after its last symbol, beat transferred 5 later) but
# are not cycle-exact inside each unit.
LOCK_DELAY = 8
PUBLISH_DELAY = 5
WORD_DELAY = 8
TRANSFER_DELAY = 5

SEARCH = "SEARCH"
CHECK = "CHECK"
LOCK = "LOCK"
START = 0
CUT = 1

Beat = namedtuple("Beat", "data keep last user")
Record = namedtuple("Record", "time kind fn value")


# ----------------------------------------------------------------------------
# Frame format
# ----------------------------------------------------------------------------

def payload_length(frame_length):
    return frame_length - HEADER_SYMBOLS


def frame_words(frame_length):
    return (payload_length(frame_length) + 3) // 4


def last_keep(frame_length):
    remainder = payload_length(frame_length) % 4 or 4
    return (1 << remainder) - 1


def payload_symbol(carrier, frame, index):
    # frames 256 apart carry one number, and their payload differs
    if index == 0:
        return frame & 0xFF
    if index == 1:
        return 0xC0 | carrier
    return (carrier * 29 + frame * 71 + index * 17 + (index >> 8) * 3 + (frame >> 8) * 101) & 0xFF


def frame_symbols(carrier, frame, frame_length):
    payload = [payload_symbol(carrier, frame, index)
               for index in range(payload_length(frame_length))]
    return list(UNIQUE_WORD) + [frame & 0xFF] + payload


def pack_word(symbols):
    word = 0
    for position, symbol in enumerate(symbols):
        word |= symbol << (8 * position)
    return word


def payload_words(carrier, frame, frame_length):
    payload = frame_symbols(carrier, frame, frame_length)[HEADER_SYMBOLS:]
    return [pack_word(payload[4 * j:4 * j + 4])
            for j in range(frame_words(frame_length))]


def frame_difference(a, b):
    return ((a - b + 128) & 0xFF) - 128


def newest_frame(frames):
    best = frames[0]
    for frame in frames[1:]:
        if frame_difference(frame, best) > 0:
            best = frame
    return best


def oldest_frame(frames):
    best = frames[0]
    for frame in frames[1:]:
        if frame_difference(frame, best) < 0:
            best = frame
    return best


def bonded_beats(frame, carriers, frame_length, degraded=False, cut_words=None):
    cut_words = cut_words or {}
    words = {carrier: payload_words(carrier, frame, frame_length)
             for carrier in carriers}
    count = frame_words(frame_length)
    beats = []
    for j in range(count):
        for position, carrier in enumerate(carriers):
            cut = cut_words.get(carrier)
            if cut is not None and j >= cut:
                data = 0
                keep = 0
            else:
                data = words[carrier][j]
                keep = last_keep(frame_length) if j == count - 1 else 0xF
            user = 1 if (j == 0 and position == 0) else 0
            if degraded:
                user |= 2
            last = 1 if (j == count - 1 and position == len(carriers) - 1) else 0
            beats.append(Beat(data, keep, last, user))
    return beats


def encode_beat(beat):
    value = (beat.user << 37) | (beat.last << 36) | (beat.keep << 32) | beat.data
    return "%011x" % value


def decode_beat(text):
    value = int(text, 16)
    return Beat(value & 0xFFFFFFFF, (value >> 32) & 0xF, (value >> 36) & 1,
                (value >> 37) & 0xF)


# ----------------------------------------------------------------------------
# Correlator
# ----------------------------------------------------------------------------

def match_count(window):
    return sum(1 for received, expected in zip(window, UNIQUE_WORD)
               if received == expected)


def window_ending(symbols, end):
    # Positions before the first symbol hold the reset value 0, which is
    # not a UW symbol.
    return [symbols[index] if index >= 0 else 0
            for index in range(end - 15, end + 1)]


def word_hits(symbols, word_index, threshold):
    return [match_count(window_ending(symbols, 4 * word_index + offset)) >= threshold
            for offset in range(4)]


# ----------------------------------------------------------------------------
# Flywheel
# ----------------------------------------------------------------------------

class Flywheel:
    def __init__(self, frame_length, threshold):
        self.frame_length = frame_length
        self.threshold = threshold
        self.symbols = []
        self.state = SEARCH
        self.hits = 0
        self.misses = 0
        self.expected_end = None
        self.expected_fn = None
        self.lock_count = 0
        self.start_seq = 0
        self.start_fn = 0
        self.slips = 0

    @property
    def locked(self):
        return self.state == LOCK

    def output(self):
        return (self.locked, self.lock_count, self.start_seq, self.start_fn)

    def push(self, symbol):
        self.symbols.append(symbol)
        seq = len(self.symbols) - 1

        # a word is judged once the symbol after its byte 3 (a possible FN) is in
        if seq >= 4 and seq % 4 == 0:
            self.evaluate_word(seq // 4 - 1)

    def evaluate_word(self, word_index):
        positions = [4 * word_index + offset for offset in range(4)]
        hits = word_hits(self.symbols, word_index, self.threshold)
        numbers = [self.symbols[position + 1] for position in positions]

        if self.state == SEARCH:
            self.search(positions, hits, numbers)
            return
        if self.expected_end not in positions:
            return

        offset = self.expected_end - positions[0]
        good = hits[offset] and numbers[offset] == self.expected_fn
        if self.state == CHECK:
            if good:
                self.hits += 1
                if self.hits == LOCK_HITS:
                    self.state = LOCK
                    self.misses = 0
                    self.lock_count = (self.lock_count + 1) & 3
                    self.start_seq = self.expected_end + self.frame_length + 2
                    self.start_fn = (self.expected_fn + 1) & 0xFF
                self.advance()
            else:
                self.state = SEARCH
                self.search(positions, hits, numbers)
            return

        self.advance()
        if good:
            self.misses = 0
            return
        self.misses += 1
        self.slips += 1
        if self.misses == LOCK_MISSES:
            self.state = SEARCH
            self.search(positions, hits, numbers)

    def advance(self):
        self.expected_end += self.frame_length
        self.expected_fn = (self.expected_fn + 1) & 0xFF

    def search(self, positions, hits, numbers):
        for offset, hit in enumerate(hits):
            if hit:
                self.state = CHECK
                self.hits = 1
                self.expected_end = positions[offset] + self.frame_length
                self.expected_fn = (numbers[offset] + 1) & 0xFF
                return

    def timeout(self):
        if self.state == LOCK:
            self.slips += 1
        if self.state in (LOCK, CHECK):
            self.state = SEARCH


# ----------------------------------------------------------------------------
# Delayed level seen by another unit
# ----------------------------------------------------------------------------

class DelayedValue:
    def __init__(self, initial):
        self.times = [-1]
        self.values = [initial]

    def set(self, time, value):
        if value != self.values[-1]:
            self.times.append(time)
            self.values.append(value)

    def get(self, time):
        return self.values[bisect.bisect_right(self.times, time) - 1]


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

class Writer:
    def __init__(self, frame_length):
        self.frame_length = frame_length
        self.payload = payload_length(frame_length)
        self.words = []
        self.word_times = []
        self.records = []
        self.fn_view = DelayedValue(0)
        self.lock_count_seen = 0
        self.next_start = None
        self.next_fn = None
        self.frame_start = None
        self.frame_fn = None
        self.writing = False
        self.contiguous = False
        self.pending = []
        self.words_written = 0
        self.last_symbol_time = None
        self.drops = 0
        self.drop_run = 0
        self.overrun = False
        self.written_frames = []
        self.dropped_frames = []
        self.cut_frames = []

    def words_visible(self, time):
        return bisect.bisect_right(self.word_times, time)

    def records_visible(self, time):
        count = 0
        for record in self.records:
            if record.time > time:
                break
            count += 1
        return count

    def receive(self, time, seq, symbol, lock, enable, read_pointer, records_popped, resync=False):
        locked, lock_count, start_seq, start_fn = lock
        self.last_symbol_time = time

        # new lock gives a new frame base
        if locked and lock_count != self.lock_count_seen:
            self.lock_count_seen = lock_count
            self.next_start = start_seq
            self.next_fn = start_fn
            self.contiguous = False

        if self.frame_start is None and seq == self.next_start:
            self.start_frame(time, enable and locked, read_pointer, records_popped, resync)

        if self.frame_start is not None:
            self.take_payload(time, seq, symbol, read_pointer)

    def count_drop(self):
        self.drops += 1
        self.drop_run += 1
        if self.drop_run == OVERRUN_DROPS:
            self.overrun = True

    def resynchronize(self):
        # frames that start now are dropped by start_frame
        self.drop_run = 0
        self.overrun = False
        self.contiguous = False

    def start_frame(self, time, active, read_pointer, records_popped, resync=False):
        start = self.next_start
        fn = self.next_fn
        self.next_start += self.frame_length
        self.next_fn = (fn + 1) & 0xFF

        if not active:
            self.contiguous = False
            return

        need_start = not self.contiguous
        free_words = SRAM_WORDS - (len(self.words) - read_pointer)
        free_entries = RECORD_ENTRIES - (len(self.records) - records_popped)
        if resync:
            self.drops += 1
            self.dropped_frames.append(fn)
            self.contiguous = False
            return
        if free_words < 1 or free_entries < (2 if need_start else 1):
            self.count_drop()
            self.dropped_frames.append(fn)
            self.contiguous = False
            return

        if need_start:
            self.records.append(Record(time + PUBLISH_DELAY, START, fn, len(self.words)))
        self.fn_view.set(time + PUBLISH_DELAY, fn)
        self.frame_start = start
        self.frame_fn = fn
        self.writing = True
        self.pending = []
        self.words_written = 0

    def take_payload(self, time, seq, symbol, read_pointer):
        index = seq - self.frame_start
        if self.writing:
            self.pending.append(symbol)
            if len(self.pending) == 4 or index == self.payload - 1:
                self.write_word(time, read_pointer)

        if index == self.payload - 1:
            if self.writing:
                self.contiguous = True
                self.drop_run = 0
                self.written_frames.append(self.frame_fn)
            self.frame_start = None
            self.writing = False

    def write_word(self, time, read_pointer):
        if len(self.words) - read_pointer >= SRAM_WORDS:
            self.cut(time)
            return
        self.words.append(pack_word(self.pending + [0] * (4 - len(self.pending))))
        self.word_times.append(time + WORD_DELAY)
        self.words_written += 1
        self.pending = []

    def cut(self, time):
        self.records.append(Record(time + PUBLISH_DELAY, CUT, self.frame_fn, self.words_written))
        self.count_drop()
        self.cut_frames.append((self.frame_fn, self.words_written))
        self.writing = False
        self.contiguous = False

    def timeout(self, time):
        if self.writing and time - self.last_symbol_time >= 4 * self.frame_length:
            self.cut(time)


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

class Lane:
    def __init__(self, frame_length, threshold):
        self.frame_length = frame_length
        self.flywheel = Flywheel(frame_length, threshold)
        self.writer = Writer(frame_length)
        self.lock_view = DelayedValue(self.flywheel.output())
        self.seq = 0
        self.last_symbol_time = None
        self.lock_history = []

    def publish(self, time):
        before = self.lock_view.values[-1][0]
        self.lock_view.set(time + LOCK_DELAY, self.flywheel.output())
        if self.flywheel.locked != before:
            self.lock_history.append((time + LOCK_DELAY, self.flywheel.locked))

    def receive(self, time, symbol, enable, read_pointer, records_popped, resync=False):
        seq = self.seq
        self.seq += 1
        self.last_symbol_time = time

        self.flywheel.push(symbol)
        self.publish(time)

        self.writer.receive(time, seq, symbol, self.lock_view.get(time), enable,
                            read_pointer, records_popped, resync)

    def check_timeout(self, time):
        if self.last_symbol_time is None:
            return
        if time - self.last_symbol_time >= 4 * self.frame_length:
            self.flywheel.timeout()
            self.publish(time)
        self.writer.timeout(time)


# ----------------------------------------------------------------------------
# Aligner
# ----------------------------------------------------------------------------

class Aligner:
    def __init__(self, lanes, frame_length):
        count = len(lanes)
        self.lanes = lanes
        self.frame_length = frame_length
        self.words_per_frame = frame_words(frame_length)
        self.read_pointer = [0] * count
        self.records_popped = [0] * count
        self.frame = [0] * count
        self.word = [0] * count
        self.known = [False] * count
        self.cut_words = [None] * count
        self.candidate = None
        self.last_released = None
        self.has_release = False
        self.draining = False
        self.members = []
        self.round = 0
        self.cursor = 0
        self.degraded = False
        self.resync = False
        self.resyncs = []
        self.pipeline = []
        self.beats = []
        self.releases = []

    def head(self, lane, time):
        records = self.lanes[lane].writer.records
        index = self.records_popped[lane]
        if index < len(records) and records[index].time <= time:
            return records[index]
        return None

    def end_frame(self, lane):
        if self.cut_words[lane] is not None:
            self.records_popped[lane] += 1
            self.cut_words[lane] = None
        self.frame[lane] = (self.frame[lane] + 1) & 0xFF
        self.word[lane] = 0

    def step(self, time, enables, locks, ready):
        count = len(self.lanes)
        active = [bool(enables[lane] and locks[lane]) for lane in range(count)]
        visible = [lane.writer.words_visible(time) for lane in self.lanes]
        if not any(active) and not self.draining:
            self.has_release = False

        # resynchronization after 64 drops in succession on any lane
        if any(lane.writer.overrun for lane in self.lanes):
            if not self.resync:
                self.resyncs.append(time)
            self.resync = True
        if self.resync:
            self.has_release = False
            for lane in self.lanes:
                lane.writer.resynchronize()

        # flush inactive lanes, or every lane in a resynchronization
        for lane in range(count):
            if (active[lane] and not self.resync) or lane in self.members:
                continue
            self.read_pointer[lane] = visible[lane]
            self.records_popped[lane] = self.lanes[lane].writer.records_visible(time)
            self.known[lane] = False
            self.word[lane] = 0
            self.cut_words[lane] = None

        # the frame in drain ends before the resynchronization does
        if self.resync and not self.draining:
            flushed = all(self.read_pointer[lane] == len(self.lanes[lane].writer.words)
                          and self.records_popped[lane] == len(self.lanes[lane].writer.records)
                          and not self.lanes[lane].writer.writing
                          for lane in range(count))
            if flushed:
                self.resync = False

        # record heads
        for lane in range(count):
            if not ((active[lane] and not self.resync) or lane in self.members):
                continue
            record = self.head(lane, time)
            if record is None:
                continue
            if record.kind == START:
                aligned = self.word[lane] == 0 and record.value == self.read_pointer[lane]
                if not self.known[lane] or aligned:
                    self.frame[lane] = record.fn
                    self.known[lane] = True
                    self.word[lane] = 0
                    self.records_popped[lane] += 1
            elif self.known[lane] and record.fn == self.frame[lane]:
                self.cut_words[lane] = record.value

        # candidate frame
        known_active = [lane for lane in range(count)
                        if active[lane] and self.known[lane] and not self.resync]
        if not self.draining:
            if not self.has_release:
                frames = [self.frame[lane] for lane in known_active]
                self.candidate = newest_frame(frames) if frames else None
            else:
                self.candidate = (self.last_released + 1) & 0xFF
                frames = [self.frame[lane] for lane in known_active]
                if frames and all(frame_difference(frame, self.candidate) > 0 for frame in frames):
                    self.candidate = oldest_frame(frames)

        # discard old frames
        if self.candidate is not None:
            for lane in known_active:
                if lane in self.members:
                    continue
                if frame_difference(self.frame[lane], self.candidate) >= 0:
                    continue
                cut = self.cut_words[lane]
                if cut is not None and self.word[lane] >= cut:
                    self.end_frame(lane)
                elif visible[lane] > self.read_pointer[lane]:
                    self.read_pointer[lane] += 1
                    self.word[lane] += 1
                    if self.word[lane] == self.words_per_frame:
                        self.end_frame(lane)

        # release
        if not self.draining and self.candidate is not None and known_active:
            frame = self.candidate
            release = True
            for lane in range(count):
                if not active[lane]:
                    continue
                if not self.known[lane]:
                    release = False
                    break
                published = self.lanes[lane].writer.fn_view.get(time)
                holds = self.frame[lane] == frame and frame_difference(published, frame) >= 0
                passed = frame_difference(self.frame[lane], frame) > 0
                if not (holds or passed):
                    release = False
                    break
            members = [lane for lane in known_active if self.frame[lane] == frame]
            if release and members:
                self.draining = True
                self.members = members
                self.round = 0
                self.cursor = 0
                self.degraded = len(members) < sum(1 for enable in enables if enable)
                self.releases.append((time, frame, tuple(members), self.degraded))
        elif self.draining:
            self.drain(time, visible)

        # stream output
        if self.pipeline and ready and self.pipeline[0][0] <= time:
            self.beats.append((time, self.pipeline.pop(0)[1]))

    def drain(self, time, visible):
        if len(self.pipeline) > OUTPUT_ENTRIES:
            return
        lane = self.members[self.cursor]
        j = self.round
        final = j == self.words_per_frame - 1
        cut = self.cut_words[lane]
        if cut is not None and j >= cut:
            data = 0
            keep = 0
        elif visible[lane] > self.read_pointer[lane]:
            data = self.lanes[lane].writer.words[self.read_pointer[lane]]
            self.read_pointer[lane] += 1
            keep = last_keep(self.frame_length) if final else 0xF
        else:
            return

        user = 1 if (j == 0 and self.cursor == 0) else 0
        if self.degraded:
            user |= 2
        last = 1 if (final and self.cursor == len(self.members) - 1) else 0
        self.pipeline.append((time + TRANSFER_DELAY, Beat(data, keep, last, user)))
        self.word[lane] = j + 1
        if final:
            self.end_frame(lane)

        self.cursor += 1
        if self.cursor == len(self.members):
            self.cursor = 0
            self.round += 1
            if self.round == self.words_per_frame:
                self.draining = False
                self.last_released = self.candidate
                self.has_release = True
                self.members = []


# ----------------------------------------------------------------------------
# Scenario and stimulus
# ----------------------------------------------------------------------------

class Scenario:
    def __init__(self, carriers, frame_length, skew, threshold=14, start_frame=0,
                 first_frame=None, frames=None, ready_low=(), enable=None,
                 enable_changes=(), silence=None, corrupt=None, slots=None,
                 name=None):
        self.name = name
        self.carriers = carriers
        self.frame_length = frame_length
        self.skew = list(skew)
        if isinstance(threshold, int):
            threshold = [threshold] * carriers
        self.threshold = list(threshold)
        self.start_frame = start_frame
        self.first_frame = first_frame
        self.frames = frames
        self.ready_low = [tuple(interval) for interval in ready_low]
        self.enable = (1 << carriers) - 1 if enable is None else enable
        self.enable_changes = sorted(tuple(change) for change in enable_changes)
        self.silence = {int(lane): [tuple(interval) for interval in intervals]
                        for lane, intervals in (silence or {}).items()}
        self.corrupt = {int(lane): {int(index): value for index, value in changes.items()}
                        for lane, changes in (corrupt or {}).items()}
        self.lead = max(self.skew)
        if slots is None:
            last = (first_frame if first_frame is not None else 8) + (frames or 4)
            slots = (last - start_frame + 2) * frame_length
        self.slots = slots
        self.cache = {}
        if len(self.skew) != carriers or len(self.threshold) != carriers:
            raise ValueError("skew and threshold need one entry per carrier")

    @classmethod
    def from_json(cls, path):
        with open(path) as handle:
            data = json.load(handle)
        if data.get("symbol_period", SYMBOL_PERIOD) != SYMBOL_PERIOD:
            raise ValueError("the model runs symbols %d cycles apart only" % SYMBOL_PERIOD)
        ready = data.get("ready", "high")
        ready_low = [] if ready == "high" else ready
        return cls(carriers=data["carriers"], frame_length=data["frame_length"],
                   skew=data["skew"], threshold=data.get("threshold", 14),
                   start_frame=data.get("start_frame", 0),
                   first_frame=data["first_frame"], frames=data["frames"],
                   ready_low=ready_low, enable=data.get("enable"),
                   slots=data.get("slots"), name=data.get("name"))

    def stream_symbol(self, carrier, index):
        frame = self.start_frame + index // self.frame_length
        key = (carrier, frame)
        if key not in self.cache:
            self.cache[key] = frame_symbols(carrier, frame, self.frame_length)
        return self.cache[key][index % self.frame_length]

    def stream_index(self, carrier, slot):
        # Every carrier starts in slot 0. The carrier with the largest skew
        # starts on a UW, each other one is ahead by the difference.
        return slot + self.lead - self.skew[carrier]

    def slot_of(self, carrier, index):
        return index - self.lead + self.skew[carrier]

    def symbol_at(self, carrier, time):
        if time % SYMBOL_PERIOD:
            return None
        slot = time // SYMBOL_PERIOD
        if slot >= self.slots:
            return None
        for first, last in self.silence.get(carrier, ()):
            if first <= slot < last:
                return None
        index = self.stream_index(carrier, slot)
        changes = self.corrupt.get(carrier)
        if changes and index in changes:
            return changes[index]
        return self.stream_symbol(carrier, index)

    def enables_at(self, time):
        mask = self.enable
        for when, value in self.enable_changes:
            if when <= time:
                mask = value
        return [(mask >> lane) & 1 for lane in range(self.carriers)]

    def ready_at(self, time):
        return not any(first <= time < last for first, last in self.ready_low)

    def uw_end_cycle(self, carrier, frame):
        index = (frame - self.start_frame) * self.frame_length + len(UNIQUE_WORD) - 1
        return self.slot_of(carrier, index) * SYMBOL_PERIOD


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Result:
    def __init__(self, scenario, lanes, aligner):
        self.scenario = scenario
        self.lanes = lanes
        self.aligner = aligner
        self.beats = aligner.beats
        self.releases = aligner.releases

    def frames(self):
        frames = []
        current = []
        for time, beat in self.beats:
            current.append((time, beat))
            if beat.last:
                frames.append(current)
                current = []
        return frames

    def expected_beats(self):
        scenario = self.scenario
        beats = [beat for _, beat in self.beats]
        start = None
        for index, beat in enumerate(beats):
            if beat.user & 1 and not beat.user & 2 and (beat.data & 0xFF) == scenario.first_frame & 0xFF:
                start = index
                break
        if start is None:
            raise ValueError("frame %d never leaves fully bonded" % scenario.first_frame)

        carriers = list(range(scenario.carriers))
        size = scenario.carriers * frame_words(scenario.frame_length)
        selected = []
        for number in range(scenario.frames):
            frame = scenario.first_frame + number
            chunk = beats[start + number * size:start + (number + 1) * size]
            if chunk != bonded_beats(frame, carriers, scenario.frame_length):
                raise ValueError("frame %d is not fully bonded in the model" % frame)
            selected.extend(chunk)
        return selected

    def latency(self, frame):
        first = None
        for time, beat in self.beats:
            if beat.user & 1 and (beat.data & 0xFF) == frame & 0xFF:
                first = time
                break
        if first is None:
            return None
        uw_end = max(self.scenario.uw_end_cycle(carrier, frame)
                     for carrier in range(self.scenario.carriers))
        return first - uw_end


def simulate(scenario, cycles=None):
    lanes = [Lane(scenario.frame_length, scenario.threshold[carrier])
             for carrier in range(scenario.carriers)]
    aligner = Aligner(lanes, scenario.frame_length)
    if cycles is None:
        cycles = scenario.slots * SYMBOL_PERIOD + 64 * scenario.carriers * frame_words(scenario.frame_length)

    for time in range(cycles):
        enables = scenario.enables_at(time)
        for carrier, lane in enumerate(lanes):
            symbol = scenario.symbol_at(carrier, time)
            if symbol is not None:
                lane.receive(time, symbol, enables[carrier],
                             aligner.read_pointer[carrier], aligner.records_popped[carrier],
                             aligner.resync)
            lane.check_timeout(time)
        locks = [lane.lock_view.get(time)[0] for lane in lanes]
        aligner.step(time, enables, locks, scenario.ready_at(time))

    return Result(scenario, lanes, aligner)


# ----------------------------------------------------------------------------
# Divided clocks after reset
# ----------------------------------------------------------------------------

# clk_core edges count from edge 1, the first at which rst_n is sampled high.
# core_rst_n rises at edge 2 and the divider clear at edge 4, so clk_div2
# first rises at edge 6 and clk_div4 at edge 8.
FIRST_DIV2_EDGE = 6
FIRST_DIV4_EDGE = 8
DIV4_PERIOD = 4

# A symbol sampled at edge e is on sym_data and sym_seq from edge e+1, so the
# first divided edge that can take it is e+2 or later.
SYMBOL_TAKEN_DELAY = 2

# From the clk_div2 edge that takes carrier 0's payload symbol 3 to the
# transfer of the frame's first beat, when that word is the last one the
# frame waits for: SRAM write, wr_ptr_q, address, SRAM read, capture, select,
# output register, transfer.
WORD_TO_FIRST_BEAT = 9

# From the clk_div4 edge that drops lock to the transfer of the first beat of
# a frame whose release waited for it: locked_q, release, order table,
# address, SRAM read, capture, select, output register, transfer.
LOSS_TO_FIRST_BEAT = 9


def divided_edge_from(edge, first, period):
    if edge <= first:
        return first
    return first + period * ((edge - first + period - 1) // period)


def div2_edge_from(edge):
    """First clk_div2 rising edge at or after a clk_core edge."""
    return divided_edge_from(edge, FIRST_DIV2_EDGE, 2)


def div4_edge_from(edge):
    """First clk_div4 rising edge at or after a clk_core edge."""
    return divided_edge_from(edge, FIRST_DIV4_EDGE, DIV4_PERIOD)


def first_beat_edge(uw_end_edge):
    # Carrier 0 arrives last. Its payload symbol 3, 20 cycles after the UW's
    # last symbol, completes word 0, which heads the first round.
    taken = div2_edge_from(uw_end_edge + 5 * SYMBOL_PERIOD + SYMBOL_TAKEN_DELAY)
    return taken + WORD_TO_FIRST_BEAT


def lock_loss_edge(last_symbol_edge, frame_length):
    # The flywheel takes the last symbol at a clk_div4 edge, counts L more
    # edges without one, and drops lock at the next.
    taken = div4_edge_from(last_symbol_edge + SYMBOL_TAKEN_DELAY)
    return taken + DIV4_PERIOD * (frame_length + 1)


STEADY = 0
STOP = 1


class PhaseCase:
    """Edges of the first beats with symbols placed from the rst_n release.

    Carrier 0 arrives last. In the steady frames listed, nothing else holds
    the first beat. Each stop ends a carrier's symbols after a frame, and the
    next frame then waits for that carrier's lock loss.
    """

    def __init__(self, carriers, frame_length, first_symbol_edge, skew, phase, frames, stops, name=None):
        self.name = name
        self.carriers = carriers
        self.frame_length = frame_length
        self.first_symbol_edge = first_symbol_edge
        self.skew = list(skew)
        self.phase = list(phase)
        self.frames = list(frames)
        self.stops = [tuple(stop) for stop in stops]
        self.lead = max(self.skew)
        if len(self.skew) != carriers or len(self.phase) != carriers:
            raise ValueError("skew and phase need one entry per carrier")
        if self.skew[0] != self.lead or self.skew.count(self.lead) != 1:
            raise ValueError("carrier 0 must arrive last, alone")

    @classmethod
    def from_json(cls, path):
        with open(path) as handle:
            data = json.load(handle)
        if data.get("symbol_period", SYMBOL_PERIOD) != SYMBOL_PERIOD:
            raise ValueError("the model runs symbols %d cycles apart only" % SYMBOL_PERIOD)
        return cls(carriers=data["carriers"], frame_length=data["frame_length"],
                   first_symbol_edge=data["first_symbol_edge"], skew=data["skew"],
                   phase=data["phase"], frames=data["frames"], stops=data["stops"],
                   name=data.get("name"))

    def symbol_edge(self, carrier, index):
        # The carrier with the largest skew starts on a UW, each other one is
        # ahead by the difference, and each keeps its phase.
        start = self.lead - self.skew[carrier]
        return self.first_symbol_edge + self.phase[carrier] + SYMBOL_PERIOD * (index - start)

    def expected(self):
        """Kind, carrier, frame, edge of the symbol that sets the beat, and the first beat's edge.

        For a steady frame the symbol is carrier 0's last UW symbol, for a
        stop the stopped carrier's last symbol, and the beat is the next
        frame's.
        """
        rows = []
        for frame in self.frames:
            uw_end = self.symbol_edge(0, frame * self.frame_length + len(UNIQUE_WORD) - 1)
            rows.append((STEADY, 0, frame, uw_end, first_beat_edge(uw_end)))
        for carrier, frame in self.stops:
            last = self.symbol_edge(carrier, (frame + 1) * self.frame_length - 1)
            rows.append((STOP, carrier, frame, last, lock_loss_edge(last, self.frame_length) + LOSS_TO_FIRST_BEAT))
        return sorted(rows, key=lambda row: row[2])


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def summary(result):
    scenario = result.scenario
    lines = []
    for carrier, lane in enumerate(result.lanes):
        lines.append("carrier %d  lock %-24s slips %d  drops %d" % (
            carrier, lane.lock_history, lane.flywheel.slips, lane.writer.drops))
    for time, frame, members, degraded in result.releases:
        latency = result.latency(frame)
        lines.append("release %6d  frame %3d  set %-24s degraded %d  latency %s" % (
            time, frame, "".join(str(member) for member in members), degraded, latency))
    if scenario.first_frame is not None:
        lines.append("expected beats %d from frame %d" % (
            len(result.expected_beats()), scenario.first_frame))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Run one scenario through the model")
    parser.add_argument("scenario")
    arguments = parser.parse_args()
    print(summary(simulate(Scenario.from_json(arguments.scenario))))


if __name__ == "__main__":
    main()
