# ----------------------------------------------------------------------------
# test_model.py  Unit tests of the reference model
# ----------------------------------------------------------------------------

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fsync_model
from fsync_model import (CHECK, LOCK, LOCK_DELAY, SEARCH, STEADY, STOP, UNIQUE_WORD, Beat, Flywheel,
                         PhaseCase, Scenario, bonded_beats, decode_beat, div2_edge_from,
                         div4_edge_from, encode_beat, first_beat_edge, frame_symbols, frame_words,
                         last_keep, lock_loss_edge, simulate, word_hits)

FILLER = 0x00
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def stream(carrier, first, count, frame_length):
    symbols = []
    for frame in range(first, first + count):
        symbols.extend(frame_symbols(carrier, frame, frame_length))
    return symbols


def feed(flywheel, symbols):
    states = []
    for symbol in symbols:
        flywheel.push(symbol)
        states.append(flywheel.state)
    return states


def carriers_of(frame, frame_length):
    size = len(frame) // frame_words(frame_length)
    return [(beat.data >> 8) & 0x3F for _, beat in frame[:size]]


# ----------------------------------------------------------------------------
# Correlator
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("offset", [0, 1, 2, 3])
def test_unique_word_found_at_every_offset(offset):
    lead = 20 + offset + 1
    symbols = [FILLER] * lead + list(UNIQUE_WORD) + [FILLER] * 8
    end = lead + len(UNIQUE_WORD) - 1
    assert end % 4 == offset

    found = []
    for word_index in range(len(symbols) // 4):
        for position, hit in enumerate(word_hits(symbols, word_index, 16)):
            if hit:
                found.append(4 * word_index + position)
    assert found == [end]


def test_threshold_counts_exact_symbol_matches():
    symbols = [FILLER] * 16 + list(UNIQUE_WORD)
    symbols[16] ^= 0x01
    symbols[20] ^= 0x80
    word_index = (len(symbols) - 1) // 4
    assert word_hits(symbols, word_index, 14)[3]
    assert not word_hits(symbols, word_index, 15)[3]


def test_shifted_unique_word_never_matches():
    for shift in (1, 2, 3):
        window = list(UNIQUE_WORD[shift:]) + [FILLER] * shift
        symbols = [FILLER] * 16 + window
        assert not any(word_hits(symbols, (len(symbols) - 1) // 4, 1)[3:])


# ----------------------------------------------------------------------------
# Flywheel
# ----------------------------------------------------------------------------

def test_lock_after_three_hits_with_stepping_number():
    frame_length = 64
    flywheel = Flywheel(frame_length, 14)
    feed(flywheel, [FILLER] * 5)
    for frame in (10, 11):
        feed(flywheel, frame_symbols(0, frame, frame_length))
        assert flywheel.state == CHECK
    feed(flywheel, frame_symbols(0, 12, frame_length))
    assert flywheel.state == LOCK
    assert flywheel.lock_count == 1
    third_end = 5 + 2 * frame_length + 15
    assert flywheel.start_seq == third_end + frame_length + 2
    assert flywheel.start_fn == 13
    assert flywheel.slips == 0


def test_no_lock_when_number_does_not_step():
    frame_length = 64
    flywheel = Flywheel(frame_length, 14)
    for frame in (10, 11, 13):
        feed(flywheel, frame_symbols(0, frame, frame_length))
    assert flywheel.state != LOCK

    # the hit that broke the check starts a new search, so 14 and 15 lock
    for frame in (14, 15):
        feed(flywheel, frame_symbols(0, frame, frame_length))
    assert flywheel.state == LOCK
    assert flywheel.start_fn == 16


def locked_flywheel(frame_length=64):
    flywheel = Flywheel(frame_length, 14)
    feed(flywheel, stream(0, 0, 4, frame_length))
    assert flywheel.locked
    return flywheel


def test_four_misses_drop_lock():
    frame_length = 64
    flywheel = locked_flywheel(frame_length)
    for number, frame in enumerate(range(4, 8)):
        symbols = frame_symbols(0, frame, frame_length)
        symbols[0:4] = [FILLER] * 4
        feed(flywheel, symbols)
        assert flywheel.locked == (number < 3)
    assert flywheel.slips == 4
    assert flywheel.state == SEARCH


def test_hit_clears_miss_count():
    frame_length = 64
    flywheel = locked_flywheel(frame_length)
    for frame in range(4, 12):
        symbols = frame_symbols(0, frame, frame_length)
        if frame % 4 != 3:
            symbols[5:8] = [FILLER] * 3
        feed(flywheel, symbols)
    assert flywheel.locked
    assert flywheel.slips == 6


def test_number_mismatch_counts_as_miss():
    frame_length = 64
    flywheel = locked_flywheel(frame_length)
    symbols = frame_symbols(0, 4, frame_length)
    symbols[16] = 0x45
    feed(flywheel, symbols)
    assert flywheel.locked
    assert flywheel.slips == 1

    feed(flywheel, frame_symbols(0, 5, frame_length))
    for frame in range(6, 10):
        symbols = frame_symbols(0, frame, frame_length)
        symbols[16] ^= 0x40
        feed(flywheel, symbols)
    assert not flywheel.locked
    assert flywheel.slips == 5


def test_timeout_drops_lock():
    frame_length = 64
    scenario = Scenario(6, frame_length, [0] * 6, slots=40 * frame_length,
                        silence={1: [(20 * frame_length, 22 * frame_length)]})
    result = simulate(scenario)
    history = result.lanes[1].lock_history
    assert history[1][1] is False
    last_symbol = 20 * frame_length * 4 - 4
    assert history[1][0] - last_symbol == 4 * frame_length + LOCK_DELAY
    assert result.lanes[1].flywheel.slips >= 1


# ----------------------------------------------------------------------------
# Stream beats
# ----------------------------------------------------------------------------

def run_steady(frame_length, carriers=6, skew=None, **options):
    skew = skew or [7 * carrier for carrier in range(carriers)]
    scenario = Scenario(carriers, frame_length, skew, slots=16 * frame_length, **options)
    return simulate(scenario)


@pytest.mark.parametrize("frame_length, remainder", [(66, 1), (67, 2), (68, 3), (65, 4)])
def test_keep_on_every_beat_of_final_round(frame_length, remainder):
    result = run_steady(frame_length)
    count = frame_words(frame_length)
    frames = result.frames()
    assert len(frames) >= 5
    for frame in frames:
        beats = [beat for _, beat in frame]
        assert len(beats) == 6 * count
        for index, beat in enumerate(beats):
            final = index >= 6 * (count - 1)
            assert beat.keep == ((1 << remainder) - 1 if final else 0xF)
        for beat in beats[-6:]:
            assert beat.data >> (8 * remainder) == 0


def test_last_and_user_placement():
    result = run_steady(100)
    for frame in result.frames():
        beats = [beat for _, beat in frame]
        assert [beat.user & 1 for beat in beats] == [1] + [0] * (len(beats) - 1)
        assert [beat.last for beat in beats] == [0] * (len(beats) - 1) + [1]
        assert all(beat.user & 0xC == 0 for beat in beats)
        assert all(beat.user & 2 == 0 for beat in beats)


def test_rounds_follow_carrier_order():
    frame_length = 80
    result = run_steady(frame_length)
    for frame in result.frames():
        number = frame[0][1].data & 0xFF
        expected = bonded_beats(number, list(range(6)), frame_length)
        assert [beat for _, beat in frame] == expected


def test_degraded_when_enabled_carrier_is_missing():
    result = run_steady(64, silence={3: [(0, 10 ** 6)]})
    frames = result.frames()
    assert frames
    for frame in frames:
        assert all(beat.user & 2 for _, beat in frame)
        assert carriers_of(frame, 64) == [0, 1, 2, 4, 5]


def test_not_degraded_when_missing_carrier_is_disabled():
    result = run_steady(64, silence={3: [(0, 10 ** 6)]}, enable=0b110111)
    frames = result.frames()
    assert frames
    for frame in frames:
        assert not any(beat.user & 2 for _, beat in frame)
        assert carriers_of(frame, 64) == [0, 1, 2, 4, 5]


@pytest.mark.parametrize("carriers", [6, 7, 8])
def test_cut_frame_gives_zero_keep_words(carriers):
    frame_length = 64
    skew = [20] * carriers
    skew[2] = 0
    silent_index = 10 * frame_length + 17 + 20
    silent_slot = silent_index - 20
    scenario = Scenario(carriers, frame_length, skew, slots=30 * frame_length,
                        silence={2: [(silent_slot, silent_slot + 300)]})
    result = simulate(scenario)
    assert result.lanes[2].writer.cut_frames[0] == (10, 5)

    frame = next(beats for beats in result.frames() if beats[0][1].user & 1 and (beats[0][1].data & 0xFF) == 10)
    beats = [beat for _, beat in frame]
    assert beats == bonded_beats(10, list(range(carriers)), frame_length, cut_words={2: 5})
    lane_beats = beats[2::carriers]
    assert [beat.keep for beat in lane_beats] == [0xF] * 5 + [0] * 7
    assert all(beat.data == 0 for beat in lane_beats[5:])


@pytest.mark.parametrize("carriers", [6, 7, 8])
def test_dropped_frame_leaves_carrier_out_of_set(carriers):
    frame_length = 64
    skew = [0] + [200] * (carriers - 1)
    scenario = Scenario(carriers, frame_length, skew, slots=90 * frame_length,
                        ready_low=[(3000, 16000)])
    result = simulate(scenario)
    dropped = set(result.lanes[0].writer.dropped_frames)
    written_elsewhere = dropped - set(result.lanes[1].writer.dropped_frames)
    assert written_elsewhere

    released = {frame: (members, degraded) for _, frame, members, degraded in result.releases}
    checked = 0
    for frame in sorted(written_elsewhere):
        members, degraded = released[frame]
        assert 0 not in members
        assert degraded
        beats = next(beats for beats in result.frames()
                     if beats[0][1].user & 1 and (beats[0][1].data & 0xFF) == frame)
        assert [beat for _, beat in beats] == bonded_beats(frame, list(range(1, carriers)), frame_length,
                                                           degraded=True)
        checked += 1
    assert checked == len(written_elsewhere)


# ----------------------------------------------------------------------------
# Expected-beat files
# ----------------------------------------------------------------------------

def test_beat_encoding():
    beat = Beat(0x89ABCDEF, 0x7, 1, 0x3)
    text = encode_beat(beat)
    assert len(text) == 11
    assert int(text, 16) == (0x3 << 37) | (1 << 36) | (0x7 << 32) | 0x89ABCDEF
    assert decode_beat(text) == beat


def test_latency_case_first_beat_within_limit():
    scenario = Scenario.from_json(CASES / "latency.json")
    result = simulate(scenario)
    for frame in range(scenario.first_frame, scenario.first_frame + scenario.frames):
        assert result.latency(frame) <= 36
    assert len(result.expected_beats()) == scenario.frames * scenario.carriers * frame_words(257)
    assert last_keep(257) == 0xF


# ----------------------------------------------------------------------------
# Resynchronization after a long stall
# ----------------------------------------------------------------------------

def long_stall(frame_length=64, carriers=6, stall_frames=180):
    # the stall starts in the drain of a frame at zero skew, as in the bench
    start = 12 * 4 * frame_length + 40
    scenario = Scenario(carriers, frame_length, [0] * carriers, slots=(stall_frames + 50) * frame_length,
                        ready_low=[(start, start + stall_frames * 4 * frame_length)])
    return scenario, simulate(scenario), start + stall_frames * 4 * frame_length


def test_long_stall_resynchronizes():
    frame_length = 64
    scenario, result, stall_end = long_stall(frame_length)
    assert len(result.aligner.resyncs) == 1
    assert all(lane.writer.drops >= 64 for lane in result.lanes)

    later = [frame for frame in result.frames() if frame[0][0] > stall_end]
    assert len(later) >= 30
    for frame in result.frames():
        beats = [beat for _, beat in frame]
        members = carriers_of(frame, frame_length)
        number = beats[0].data & 0xFF
        assert any(beats == bonded_beats(number + 256 * epoch, members, frame_length)
                   for epoch in range(2))


def test_long_stall_stops_the_stream_without_resynchronization(monkeypatch):
    monkeypatch.setattr(fsync_model, "OVERRUN_DROPS", 1 << 30)
    scenario, result, stall_end = long_stall()
    later = [frame for frame in result.frames() if frame[0][0] > stall_end]
    assert len(later) < 5


# ----------------------------------------------------------------------------
# Divided clocks after reset
# ----------------------------------------------------------------------------

def test_divided_edges_after_release():
    assert [div2_edge_from(edge) for edge in (1, 6, 7, 8, 9)] == [6, 6, 8, 8, 10]
    assert [div4_edge_from(edge) for edge in (1, 8, 9, 12, 13)] == [8, 8, 12, 12, 16]


def test_first_beat_follows_latency_budget():
    # 31 or 32 cycles after the last UW symbol, by the clk_div2 phase
    assert {first_beat_edge(edge) - edge for edge in range(40, 48)} == {31, 32}
    assert first_beat_edge(41) - first_beat_edge(40) in (0, 2)


def test_lock_loss_one_frame_time_after_the_last_symbol():
    for edge in range(100, 104):
        loss = lock_loss_edge(edge, 64)
        assert (loss - 8) % 4 == 0
        assert 4 * 65 + 2 <= loss - edge <= 4 * 65 + 5


def test_phase_case_covers_both_divided_clocks():
    case = PhaseCase.from_json(CASES / "divider_phase.json")
    rows = case.expected()
    assert [row[2] for row in rows] == sorted(row[2] for row in rows)
    steady = [row for row in rows if row[0] == STEADY]
    stops = [row for row in rows if row[0] == STOP]
    assert steady and all(row[4] - row[3] in (31, 32) for row in steady)

    # each stop in its own clk_div4 phase
    assert sorted(row[3] % 4 for row in stops) == [0, 1, 2, 3]
    assert sorted(row[4] - row[3] for row in stops) == [4 * 64 + 15 + k for k in range(4)]

    # each stopped carrier is back before the next stop
    frames = [row[2] for row in stops]
    assert all(later - earlier >= 8 for earlier, later in zip(frames, frames[1:]))
