"""Self-checks of the cssrx reference model and of the generated cases."""

import functools
import math
import sys
import traceback
import zlib

import numpy as np

import air
import cssrx_model as model
import gen_cases

# Worst per-symbol arrival error seen over random phases is 0.44 positions in
# ranging and 0.26 in data mode, from the max + min/2 magnitude. A capture or
# skip off by one sample lands a full position away.
ARRIVAL_TOLERANCE = (0.75, 1.0)


@functools.lru_cache(maxsize=None)
def case(name, num_lanes=40):
    return gen_cases.build(name, num_lanes)


@functools.lru_cache(maxsize=None)
def write_case(name):
    return gen_cases.build_write_case(name)


@functools.lru_cache(maxsize=None)
def acquire_case(name):
    return gen_cases.build_acquire_case(name)


def circular_distance(a, b, period):
    d = (a - b) % period
    return min(d, period - d)


def unpack(words):
    return [(word >> (8 * k)) & 0xFF for word in words for k in range(4)]


# Arithmetic

def test_quarter_wave():
    quarter = model.quarter_wave()
    assert len(quarter) == 257
    assert quarter[0] == 0 and quarter[256] == 2047
    assert all(b >= a for a, b in zip(quarter, quarter[1:]))
    for i in range(1024):
        assert model.SINE[i] == -model.SINE[(i + 512) % 1024]
        assert model.COSINE[i] == model.SINE[(i + 256) % 1024]


def test_derotator_sign_and_scale():
    rng = np.random.default_rng(3)
    for _ in range(200):
        step = int(rng.integers(0, 1 << 24))
        steps = int(rng.integers(0, 50))
        rate = int(rng.integers(0, 2))
        derotator = model.Derotator(step)
        for _ in range(steps):
            derotator.rotate(0, 0, rate)
        angle = 2 * math.pi * (derotator.phase >> 14) / 1024
        xi, xq = (int(v) for v in rng.integers(-1400, 1400, 2))
        yi, yq = derotator.rotate(xi, xq, rate)
        expected = complex(xi, xq) * complex(math.cos(angle), -math.sin(angle))
        assert abs(yi - expected.real) <= 2 and abs(yq - expected.imag) <= 2


def test_derotator_rate_doubles_step():
    ranging = model.Derotator(12845)
    data = model.Derotator(12845)
    for _ in range(10):
        ranging.rotate(0, 0, 0)
        ranging.rotate(0, 0, 0)
        data.rotate(0, 0, 1)
    assert ranging.phase == data.phase


def test_crc_known_vector():
    # Without the final inversion the check value 0xCBF43926 of "123456789" is inverted.
    message = b"123456789"
    crc = model.MASK32
    for k in range(0, 9, 3):
        crc = model.crc_sample(crc, int.from_bytes(message[k:k + 3], "little"))
    assert crc == 0xCBF43926 ^ model.MASK32 == 0x340BC6D9


def test_crc_matches_zlib():
    for name in gen_cases.CASE_NAMES:
        samples = case(name).samples
        data = b"".join(model.sample_word(i, q).to_bytes(3, "little") for _, i, q in samples)
        status = case(name).outcome.status
        assert status[0] == len(samples)
        assert status[1] == zlib.crc32(data) ^ model.MASK32


def test_magnitude():
    assert model.magnitude(-100, 40) == 120
    assert model.magnitude(3, -7) == 8
    assert model.magnitude(0, 0) == 0


def test_dibit_map():
    reference = (1000, 0)
    assert model.dibit((1000, 0), reference) == 0
    assert model.dibit((0, 1000), reference) == 1
    assert model.dibit((-1000, 0), reference) == 3
    assert model.dibit((0, -1000), reference) == 2


# Capture

def test_capture_skip_overlap_and_start():
    capture = model.Capture()
    handed = []
    for n in range(968):
        if n == 400:
            capture.request_skip(1, 100)
        symbol = capture.take(0, n % 2048, 0)
        if symbol is not None:
            handed.append(symbol)
    assert [s.index for s in handed] == [0, 1]
    first, second = handed
    assert first.start == 0 and first.count == 384 and not first.aligned
    assert second.start == 384 and second.count == 384
    assert list(first.sample_i[384:463]) == list(range(384, 463))
    assert list(second.sample_i[384:463]) == [(868 + k) % 2048 for k in range(79)]
    assert capture.current.index == 2 and capture.current.start == 868 and capture.current.aligned


def test_capture_rate_change_marks_symbol():
    capture = model.Capture()
    handed = []
    position = 0
    while position < 3 * 384 + 100:
        rate = 1 if 300 <= position < 900 else 0
        symbol = capture.take(rate, 0, 0)
        if symbol is not None:
            handed.append(symbol)
        position += 2 if rate else 1
    assert [s.switched for s in handed] == [True, False, True]
    assert [s.mode for s in handed] == [0, 1, 1]
    assert [s.count for s in handed] == [342, 192, 318]
    assert [s.start for s in handed] == [0, 384, 768]
    assert capture.carried_starts == 0


def test_correlation_against_direct_sum():
    ref_re, ref_im = air.reference_table()
    rng = np.random.default_rng(7)
    symbol = model.Symbol(index=0, mode=0, start=0, buffer=0, aligned=False, count=384)
    symbol.sample_i = rng.integers(-2048, 2048, model.BUFFER_SAMPLES)
    symbol.sample_q = rng.integers(-2048, 2048, model.BUFFER_SAMPLES)
    symbol.written = np.ones(model.BUFFER_SAMPLES, bool)
    for mode in (model.RANGING, model.DATA):
        symbol.mode = mode
        results = model.correlate(symbol, 16, ref_re, ref_im, 16)
        slot = model.SLOT_LENGTH[mode]
        stride = model.TAP_STRIDE[mode]
        for r, s, h in ((0, 0, 0), (1, 2, 5), (3, 3, 15), (2, 1, 9)):
            re = im = 0
            for k in range(model.TAP_COUNT[mode]):
                xi = int(symbol.sample_i[s * slot + 16 + h + k])
                xq = int(symbol.sample_q[s * slot + 16 + h + k])
                cr = int(ref_re[r, k * stride])
                ci = int(ref_im[r, k * stride])
                re += xi * cr + xq * ci
                im += xq * cr - xi * ci
            assert (results.re[r, s, h], results.im[r, s, h]) == (re, im)


# Cases

def test_payload_decoded():
    for name in gen_cases.CASE_NAMES:
        outcome = case(name).outcome
        words = [word for word, _, _ in outcome.payload]
        assert unpack(words) == case(name).frame.payload, name
        assert [last for _, last, _ in outcome.payload] == [False, False, False, True], name
        assert not any(cut for _, _, cut in outcome.payload), name


def flushed_after(name, stop):
    # Run a case until stop(outcome) holds, then flush
    item = case(name)
    ref_re, ref_im = air.reference_table()
    receiver = model.Receiver(ref_re, ref_im, item.config)
    for rate, xi, xq in item.samples:
        if stop(receiver.outcome):
            break
        receiver.take(rate, xi, xq)
    receiver.flush()
    return item, receiver


def test_flush_closes_frame():
    item, receiver = flushed_after("frame_rng", lambda outcome: len(outcome.payload) == 2)
    words = [word for word, _, _ in item.outcome.payload]
    assert receiver.outcome.payload == [(words[0], False, False), (words[1], False, False), (0, True, True)]
    try:
        receiver.take(0, 0, 0)
    except model.ModelError:
        pass
    else:
        raise AssertionError("the model took a sample after a flush")


def test_flush_without_payload_word():
    _, receiver = flushed_after("frame_rng", lambda outcome: len(outcome.records) == 3)
    assert receiver.outcome.payload == []
    item, receiver = flushed_after("frame_data", lambda outcome: False)
    assert receiver.outcome.payload == item.outcome.payload


# Payload buffer

def filled_buffer(count=model.PAYLOAD_BUFFER_WORDS):
    buffer = model.PayloadBuffer()
    for n in range(count):
        buffer.write(0x100 + n, n % 4 == 3)
    return buffer


def test_buffer_closes_frame_whose_last_word_is_dropped():
    buffer = filled_buffer(254)
    frame = [0xA0, 0xA1, 0xA2, 0xA3]
    for n, word in enumerate(frame):
        buffer.write(word, n == 3)
    assert buffer.drops == 2 and buffer.closing and buffer.full
    buffer.take(1)
    assert not buffer.closing and buffer.words[-1] == (0, True, True)
    buffer.take()
    assert buffer.taken[-3:] == [(0xA0, False, False), (0xA1, False, False), (0, True, True)]
    assert [cut for _, _, cut in buffer.taken].count(True) == 1


def test_buffer_frame_without_kept_word_leaves_nothing():
    buffer = filled_buffer()
    buffer.write(0xC0, True)
    for n in range(4):
        buffer.write(0xB0 + n, n == 3)
    assert buffer.drops == 5 and not buffer.closing
    buffer.take()
    assert buffer.taken == filled_buffer().words


def test_buffer_word_after_waiting_closing_is_dropped():
    buffer = filled_buffer(255)
    buffer.write(0xA0, False)
    buffer.write(0xA1, True)
    buffer.write(0xB0, False)
    buffer.write(0xB1, True)
    assert buffer.drops == 3 and buffer.closing
    buffer.flush()
    buffer.take(3)
    buffer.write(0xD0, False)
    buffer.write(0xD1, True)
    buffer.take()
    assert buffer.taken[-4:] == [(0xA0, False, False), (0, True, True), (0xD0, False, False),
                                 (0xD1, True, False)]


def test_buffer_resets_discard_closing():
    for reset in ("core_reset", "fabric_reset"):
        buffer = filled_buffer(255)
        buffer.write(0xA0, False)
        buffer.write(0xA1, True)
        getattr(buffer, reset)()
        assert not buffer.closing
        buffer.take()
        buffer.write(0xC0, True)
        buffer.take()
        assert buffer.taken[-1] == (0xC0, True, False)
        assert not any(word == (0, True, True) for word in buffer.taken[:-1]), reset
        assert buffer.drops == (0 if reset == "core_reset" else 1)


def test_buffer_core_reset_closes_open_frame():
    buffer = filled_buffer(2)
    buffer.write(0x102, False)
    buffer.take(2)
    buffer.core_reset()
    assert buffer.words == [(0x102, True, True)]
    buffer.take()
    buffer.write(0x200, False)
    buffer.take()
    buffer.core_reset()
    assert buffer.words == [(0, True, True)]


def segment_word(item, name, index):
    return item.segments[name].outcome.payload[index][0]


def test_payload_last_plan():
    item = gen_cases.build_directed("payload_last")
    closing = [k for k, (word, last, cut) in enumerate(item.stream) if cut]
    assert all(item.stream[k] == (0, True, True) for k in closing)
    # every closing word is followed by a frame's first word or ends the stream
    produced = {word: (name, n) for name, segment in item.segments.items()
                for n, (word, _, _) in enumerate(segment.outcome.payload)}
    words = dict(gen_cases.LAST_SEGMENTS)
    for k in closing[:-1]:
        name, n = produced[item.stream[k + 1][0]]
        assert n % words[name] == 0, (k, name, n)
    assert len(closing) == 3
    frames = [produced[word][0] for word, _, cut in item.stream if not cut]
    assert "B" not in frames and frames.count("C") == 1
    assert item.stream[-2][0] == segment_word(item, "G", 1) and item.stream[-1] == (segment_word(item, "C", 0), True, False)
    events = [step[0] for step in item.steps]
    assert events.count(gen_cases.EVENT_CORE) == 1 and events.count(gen_cases.EVENT_FABRIC) == 1


def test_timing_matches_delay():
    for name in gen_cases.CASE_NAMES:
        item = case(name)
        search = item.outcome.searches[0]
        mode = search["mode"]
        step = model.POSITION_STEP[mode]
        length = model.SYMBOL_LENGTH[mode]
        assert circular_distance(search["start"], item.channel.delay / step, length) <= 1, name
        guard = item.config.num_hyp // 2 * step
        for detail in item.outcome.tracked:
            units = model.POSITION_STEP[detail["mode"]]
            assert abs(detail["arrival"] * units / 128 - guard) <= 1, (name, detail["number"])
            arrival = detail["start"] + detail["arrival"] * units / 128
            error = circular_distance(arrival, item.channel.delay, model.SYMBOL_POSITIONS)
            assert error <= ARRIVAL_TOLERANCE[detail["mode"]], (name, detail["number"], error)


def test_frame_records():
    for name in gen_cases.CASE_NAMES:
        outcome = case(name).outcome
        flags = [(word0 >> 18) & 7 for word0, _, _, _ in outcome.records]
        numbers = [word0 & 0xFFFF for word0, _, _, _ in outcome.records]
        assert numbers == list(range(len(numbers))), name
        assert flags[0] == 4 and flags.count(1) == 1 and flags.count(2) == 16, name
        assert flags[-16:] == [2] * 16, name
        assert outcome.status[5] == 0, name


def test_slot_cycles():
    expected = {"frame_rng": 160, "frame_data": 80, "late_offset": 160, "rate_switch": 160}
    for name, cycles in expected.items():
        assert case(name).outcome.status[4] == cycles, name


def test_late_offset_peak():
    outcome = case("late_offset").outcome
    peak = outcome.status[2]
    assert peak >> 31 == 1
    assert (peak >> 16) & 3 == 3
    assert 320 <= peak & 0x1FF <= 383
    assert 32 <= outcome.searches[0]["start"] <= 95


def test_rate_switch_flags():
    outcome = case("rate_switch").outcome
    modes = [(word0 >> 16) & 3 for word0, _, _, _ in outcome.records]
    switched = [k for k, m in enumerate(modes) if m & 2]
    assert len(switched) == 2 and switched[1] == switched[0] + 4
    assert [m & 1 for m in modes[switched[0]:switched[1] + 2]] == [0, 1, 1, 1, 1, 0]
    assert sum(m & 1 for m in modes) == 4


def test_nothing_saturates():
    for name in gen_cases.CASE_NAMES:
        outcome = case(name).outcome
        assert max(s["largest_result"] for s in outcome.symbols) < model.RESULT_LIMIT // 4
        assert outcome.status[3] < model.MASK32 // 256
        for detail in outcome.tracked:
            for slot in detail["slots"]:
                assert all(abs(v) < 1 << 15 for v in slot["z"])


def test_other_lane_counts():
    for lanes in (16, 24, 32):
        item = case("frame_rng", lanes)
        words = [word for word, _, _ in item.outcome.payload]
        assert unpack(words) == item.frame.payload, lanes


# Configuration writes while receiving

def pause_points(item):
    # During the acquisition that detects the frame, and a third of a symbol after its search
    search = next(search for search in item.outcome.searches if search["detected"])
    windows = -(-model.SLOT_LENGTH[search["mode"]] // item.config.num_hyp) * item.config.rounds
    first = gen_cases.symbol_handover(item.outcome, search["index"] - windows + 1)
    last = gen_cases.symbol_handover(item.outcome, search["index"])
    return first + model.SYMBOL_LENGTH[search["mode"]], last + model.SYMBOL_LENGTH[search["mode"]] // 3


def rerun(item, writes):
    ref_re, ref_im = air.reference_table()
    return model.run(item.samples, ref_re, ref_im, item.config, writes)


def test_frame_cfg_write_waits_for_next_acquisition():
    # SFD_WAIT 1 would end the frame before its SFD at tracked symbol 3
    item = case("frame_rng")
    short_wait = (item.config.frame_cfg & 0xFFFF) | 1 << 16
    for sample in pause_points(item):
        outcome = rerun(item, [(sample, "frame_cfg", short_wait)])
        assert outcome.records == item.outcome.records, sample
        assert outcome.payload == item.outcome.payload, sample
    outcome = rerun(item, [(0, "frame_cfg", short_wait)])
    flags = [(word0 >> 18) & 7 for word0, _, _, _ in outcome.records]
    assert outcome.payload == [] and flags[:3] == [4, 0, 4] and set(flags) == {0, 4}
    assert outcome.status[5] == flags.count(4) << 16


def test_acquisition_write_waits_for_next_acquisition():
    item = case("frame_data")
    during, _ = pause_points(item)
    writes = [(during, "acq_threshold", model.MASK32), (during, "acq_rounds", 3)]
    outcome = rerun(item, writes)
    assert outcome.searches == item.outcome.searches
    assert outcome.records == item.outcome.records
    outcome = rerun(item, [(0, "acq_threshold", model.MASK32)])
    assert outcome.records == [] and not any(search["detected"] for search in outcome.searches)


def test_freq_step_write_from_next_sample():
    ref_re, ref_im = air.reference_table()
    receiver = model.Receiver(ref_re, ref_im, model.Config(freq_step=100))
    for _ in range(5):
        receiver.take(0, 0, 0)
    receiver.write("freq_step", 1000)
    assert receiver.derotator.phase == 500
    for _ in range(3):
        receiver.take(1, 0, 0)
    assert receiver.derotator.phase == 500 + 3 * 2000
    assert receiver.acquisition.config.freq_step == 1000


def test_write_leaves_caller_config():
    item = case("frame_rng")
    frame_cfg = item.config.frame_cfg
    rerun(item, [(0, "frame_cfg", 0x00010101)])
    assert item.config.frame_cfg == frame_cfg
    try:
        rerun(item, [(len(item.samples) + 1, "frame_cfg", 0)])
    except model.ModelError:
        pass
    else:
        raise AssertionError("a write after the last sample was taken")


def test_write_cases():
    for name in gen_cases.WRITE_NAMES:
        item = write_case(name)
        outcome = item.outcome
        layout = gen_cases.session_layout(outcome)
        assert layout == [(gen_cases.WRITE_FIRST_SFD, 1), (3, 3)], name
        assert [count for count, _ in item.frames] == [1, 3], name
        assert [last for _, last, _ in outcome.payload] == [True, False, False, True], name
        assert len(outcome.frames_done) == 2 and outcome.status[5] == 0, name
        assert [state for _, state, _, _ in item.writes] == [gen_cases.STATE_ALIGN, gen_cases.STATE_ACQUIRE]
        assert item.frames[0][1] < item.writes[1][0] < item.frames[1][1], name

        # Each write, had it come before the acquisition that it falls in, would change that frame
        for n, start in enumerate((0, item.frames[0][1])):
            writes = [(start if k == n else sample, "frame_cfg", value)
                      for k, (sample, _, _, value) in enumerate(item.writes)]
            early = rerun(item, writes)
            assert gen_cases.session_layout(early)[n] != layout[n], (name, n)


def test_acquire_cases():
    for name in gen_cases.ACQUIRE_NAMES:
        item = acquire_case(name)
        outcome = item.outcome
        assert gen_cases.session_layout(outcome) == [(gen_cases.ACQUIRE_SFD, 1)], name
        assert [last for _, last, _ in outcome.payload] == [True], name
        assert len(outcome.frames_done) == 1 and outcome.status[5] == 0, name
        assert [state for _, state, _, _ in item.writes] == [gen_cases.STATE_ACQUIRE], name

        # The write falls between the start of the detecting acquisition and its search
        search = outcome.searches[0]
        windows = -(-model.SLOT_LENGTH[item.mode] // item.config.num_hyp) * item.config.rounds
        sample = item.writes[0][0]
        assert search["detected"] and search["index"] == windows - 1, name
        assert gen_cases.symbol_handover(outcome, 0) < sample < gen_cases.symbol_handover(outcome, search["index"])

        # Without the write the frame is the same
        plain = rerun(item, [])
        assert plain.records == outcome.records and plain.payload == outcome.payload, name

        # Each field of the value written, in force from the first sample, changes the frame
        for mask in (0xFF, 0xFF00, 0xFF0000):
            value = item.config.frame_cfg & ~mask | gen_cases.ACQUIRE_CFG & mask
            early = rerun(item, [(0, "frame_cfg", value)])
            assert (early.records, early.payload) != (outcome.records, outcome.payload), (name, hex(mask))


def test_case_files_up_to_date():
    cases = [case(name) for name in gen_cases.CASE_NAMES]
    write_cases = ([write_case(name) for name in gen_cases.WRITE_NAMES]
                   + [acquire_case(name) for name in gen_cases.ACQUIRE_NAMES])
    files = gen_cases.render_all(cases, write_cases)
    assert gen_cases.stale_files(files, gen_cases.CASE_FOLDER) == []


def test_directed_case_files_up_to_date():
    files = {}
    for name in gen_cases.DIRECTED_NAMES:
        files.update(gen_cases.render_directed(gen_cases.build_directed(name)))
    assert gen_cases.stale_files(files, gen_cases.CASE_FOLDER) == []


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
