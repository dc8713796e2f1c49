#!/usr/bin/env python3
"""Generator of the cssrx test cases in tests/cases."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import air
import cssrx_model as model

ROOT = Path(__file__).resolve().parent.parent
CASE_FOLDER = ROOT / "tests" / "cases"
CASE_NAMES = ("frame_rng", "frame_data", "late_offset", "rate_switch", "ping_switch")

CTRL = 0x004
FREQ_STEP = 0x00C
ACQ_ROUNDS = 0x010
ACQ_THRESHOLD = 0x014
FRAME_CFG = 0x018
REF_TABLE = 0x1000

SFD_PATTERN = 0xE4
PAYLOAD_WORDS = 4
SFD_WAIT = 32
FRAME_CFG_VALUE = SFD_WAIT << 16 | PAYLOAD_WORDS << 8 | SFD_PATTERN
CARRIER_OFFSET = 49e3
THRESHOLD = (0x000C0000, 0x00060000)
TAIL_SAMPLES = 64
SWITCH_SYMBOL = 5
SWITCH_DOWN = 378
SWITCH_UP = 380
# A drop at a position of 2 modulo 4 leaves the symbol an odd number of samples. At 370 it
# falls among the last chirp samples of slot 3, so the next symbol's first sample, which
# capture writes behind the symbol at index 377, enters the slot 3 sums around the peak.
PING_SWITCH_DOWN = 370
MODE_SETTLE_SAMPLES = 512

# Switchover case: frames received one after another, with a core reset between two frames
SWITCHOVER_NAME = "switchover"
SWITCHOVER_SEED = 21
SWITCHOVER_SEGMENTS = 8
SWITCHOVER_CHANGES = 200
SWITCHOVER_WORDS = 32
SWITCHOVER_FIRST_SYMBOL = 3
DATA_STRETCH = (1200, 2600)
RANGING_STRETCH = (300, 1400)
FIRST_RANGING_STRETCH = (1600, 2000)

# Configuration write cases: two frames in one stream, with FRAME_CFG written while the
# receiver aligns to the first and while it acquires the second
WRITE_NAMES = ("config_write_rng", "config_write_data")
WRITE_SEEDS = (31, 32)
WRITE_FIRST_CFG = 0x000A01E4
# (RX_STATE at the pause, frame whose acquisition the pause falls in, FRAME_CFG written)
WRITE_PLAN = ((3, 0, 0x000403E4), (1, 1, 0x0002021B))
STATE_ACQUIRE = 1
STATE_ALIGN = 3
WRITE_FIRST_SFD = 6
# The second acquisition starts two symbols after the first frame's last one, which costs the
# second frame the first symbol of its preamble
WRITE_SECOND_EXTRA = 1

# Acquisition write cases: one frame, with FRAME_CFG written once while the receiver acquires it.
# The value is the second one of the plan above, whose SFD_WAIT ends a frame before its SFD.
ACQUIRE_NAMES = ("config_acquire_rng", "config_acquire_data")
ACQUIRE_SEEDS = (41, 42)
ACQUIRE_CFG = WRITE_PLAN[1][2]
ACQUIRE_SFD = 3

# Directed cases, each in a folder of its own with its own README
DIRECTED_NAMES = ("tight_order", "payload_fill", "payload_last")
TIGHT_SWITCH_SYMBOL = 5
TIGHT_SWITCH_DOWN = 2
FILL_WORDS = 60
FILL_FRAMES = 5
FILL_LAST_WORDS = 24
FILL_GAP_SYMBOLS = 2
DATA_OVERLAP = 39
# An acquisition that starts in the gap fails and costs five symbols of the next preamble
FILL_PREAMBLE_EXTRA = 6

# Payload last case: a filler of frames back to back, then single frames, each segment received
# from a clean start. The plan's steps say what the testbench does before each segment.
LAST_FILLER_FRAMES = 4
LAST_SEGMENTS = (("filler", 60), ("A", 20), ("B", 4), ("C", 1), ("D", 4), ("E", 4), ("G", 4))
EVENT_NONE = 0
EVENT_MODE = 1
EVENT_ADC = 2
EVENT_CORE = 3
EVENT_FABRIC = 4
EVENT_DRAIN = 5
NO_SEGMENT = 0xFF
# (event, words taken, segment)
LAST_PLAN = ((EVENT_NONE, 0, "filler"), (EVENT_NONE, 0, "A"), (EVENT_NONE, 0, "B"),
             (EVENT_NONE, 1, "C"), (EVENT_NONE, 2, "D"), (EVENT_MODE, 3, "E"), (EVENT_ADC, 3, "G"),
             (EVENT_CORE, 0, None), (EVENT_FABRIC, 0, "C"), (EVENT_DRAIN, 0, None))


@dataclass
class Case:
    name: str
    purpose: str
    config: model.Config
    frame: air.Frame
    channel: air.Channel
    initial_rate: int = 0
    switches: list = field(default_factory=list)
    samples: list = None
    outcome: model.Outcome = None


def make_config(mode, num_lanes):
    return model.Config(freq_step=air.frequency_step(CARRIER_OFFSET), acq_rounds=1,
                        acq_threshold=THRESHOLD[mode], frame_cfg=FRAME_CFG_VALUE,
                        num_lanes=num_lanes)


def preamble_length(mode, config):
    windows = -(-model.SLOT_LENGTH[mode] // config.num_hyp)
    return windows * config.rounds + 5


def make_frame(rng, mode, config, seed, gains=None):
    payload = [int(value) for value in rng.integers(0, 256, 4 * PAYLOAD_WORDS)]
    frame = air.Frame(preamble=preamble_length(mode, config), sfd=SFD_PATTERN,
                      payload=payload, seed=seed)
    if gains is not None:
        frame.gains = gains
    return frame


def simulate(case):
    ref_re, ref_im = air.reference_table()
    length = air.frame_length(case.frame, case.channel) + 3 * air.SYMBOL_SAMPLES
    samples, _ = air.receive(case.frame, case.channel, length, case.switches, case.initial_rate)
    first = model.run(samples, ref_re, ref_im, case.config)
    if len(first.frames_done) != 1:
        raise model.ModelError(f"{case.name}: expected one complete frame, got {len(first.frames_done)}")

    # cut the stream shortly after the last payload symbol has been handed over
    case.samples = samples[:first.frames_done[0] + TAIL_SAMPLES]
    case.outcome = model.run(case.samples, ref_re, ref_im, case.config)
    if case.outcome.records != first.records or case.outcome.payload != first.payload:
        raise model.ModelError(f"{case.name}: cutting the stream changed the frame")
    if case.outcome.late_requests or case.outcome.carried_starts:
        raise model.ModelError(f"{case.name}: symbol timing depends on an unspecified detail")
    return case


def build(name, num_lanes=40):
    if name == "frame_rng":
        rng = np.random.default_rng(11)
        config = make_config(model.RANGING, num_lanes)
        case = Case(name, "Ranging frame at a random delay. It is also the workload run, from "
                    "which the testbench reads SLOT_CYCLES.", config,
                    make_frame(rng, model.RANGING, config, 11),
                    air.Channel(delay=float(rng.uniform(0, 384)), seed=11))
        return simulate(case)

    if name == "frame_data":
        rng = np.random.default_rng(12)
        config = make_config(model.DATA, num_lanes)
        case = Case(name, "The same kind of frame in data mode, every sample at 32 MHz.", config,
                    make_frame(rng, model.DATA, config, 12),
                    air.Channel(delay=float(rng.uniform(0, 384)), seed=12), initial_rate=1)
        return simulate(case)

    if name == "late_offset":
        rng = np.random.default_rng(13)
        config = make_config(model.RANGING, num_lanes)
        gains = (800.0, 800.0, 800.0, 1130.0)
        case = Case(name, "Ranging frame whose symbol starts 40 to 88 samples into the capture "
                    "frame, with slot 3 sent 3 dB stronger. The peak is then reference 3 at an "
                    "offset of 320 to 383, which the overlap samples must cover.", config,
                    make_frame(rng, model.RANGING, config, 13, gains),
                    air.Channel(delay=float(rng.uniform(40, 88)), seed=13))
        return simulate(case)

    if name == "rate_switch":
        rng = np.random.default_rng(14)
        config = make_config(model.RANGING, num_lanes)
        case = Case(name, "Ranging frame whose sample rate drops to 32 MHz late in a payload "
                    "symbol and returns to 64 MHz late in the symbol four later, with the same "
                    "air signal throughout.", config,
                    make_frame(rng, model.RANGING, config, 14),
                    air.Channel(delay=float(rng.uniform(0, 384)), seed=14))
        plain = simulate(case)
        searches = plain.outcome.searches

        # switch where only guard samples of the symbol move, so the frame still decodes
        sfd = next(d for d in plain.outcome.tracked if d["sfd"])
        start = next(d["start"] for d in plain.outcome.tracked
                     if d["number"] == sfd["number"] + SWITCH_SYMBOL)
        case.switches = [(start + SWITCH_DOWN, 1),
                         (start + 4 * model.SYMBOL_POSITIONS + SWITCH_UP, 0)]
        simulate(case)
        if case.outcome.searches != searches:
            raise model.ModelError("rate_switch: the rate plan changed acquisition")
        return case

    if name == "ping_switch":
        rng = np.random.default_rng(15)
        config = make_config(model.RANGING, num_lanes)
        case = Case(name, "Ranging frame whose rate drops inside the last chirp of a payload symbol "
                    "that capture writes into the ping buffer, which leaves that symbol an odd "
                    "number of samples, and returns four symbols later.", config,
                    make_frame(rng, model.RANGING, config, 15),
                    air.Channel(delay=float(rng.uniform(0, 384)), seed=15))
        plain = simulate(case)
        searches = plain.outcome.searches

        # capture fills ping with the symbols of even index
        sfd = next(d for d in plain.outcome.tracked if d["sfd"])
        start = next(d["start"] for d in plain.outcome.tracked
                     if d["number"] >= sfd["number"] + SWITCH_SYMBOL - 1 and d["index"] % 2 == 0)
        case.switches = [(start + PING_SWITCH_DOWN, 1),
                         (start + 4 * model.SYMBOL_POSITIONS + SWITCH_UP, 0)]
        simulate(case)
        if case.outcome.searches != searches:
            raise model.ModelError("ping_switch: the rate plan changed acquisition")
        return case

    raise ValueError(f"unknown case {name}")


# Switchover case

@dataclass
class Switchover:
    segments: list
    config: model.Config


def switchover_segment(number, initial_rate, changes, num_lanes):
    rng = np.random.default_rng([SWITCHOVER_SEED, number])
    frame_cfg = SFD_WAIT << 16 | SWITCHOVER_WORDS << 8 | SFD_PATTERN
    config = model.Config(freq_step=air.frequency_step(CARRIER_OFFSET), acq_rounds=1,
                          acq_threshold=THRESHOLD[model.DATA], frame_cfg=frame_cfg,
                          num_lanes=num_lanes)
    payload = [int(value) for value in rng.integers(0, 256, 4 * SWITCHOVER_WORDS)]
    seed = SWITCHOVER_SEED * 100 + number
    frame = air.Frame(preamble=preamble_length(initial_rate, config), sfd=SFD_PATTERN,
                      payload=payload, seed=seed)
    case = Case(f"{SWITCHOVER_NAME} segment {number}", "", config, frame,
                air.Channel(delay=float(rng.uniform(0, 384)), seed=seed), initial_rate=initial_rate)
    plain = simulate(case)
    searches = plain.outcome.searches

    # Changes on even positions of the symbol grid of the plain run, from the third payload
    # symbol on, so acquisition and the SFD see no change
    starts = {detail["number"]: detail["start"] for detail in plain.outcome.tracked}
    sfd = next(detail["number"] for detail in plain.outcome.tracked if detail["sfd"])
    position = starts[sfd + SWITCHOVER_FIRST_SYMBOL] + 2 * int(rng.integers(0, 192))
    # A frame that starts in data mode has written only the first 231 samples of each buffer,
    # so its first ranging stretch lasts until both buffers have held a whole ranging symbol.
    # A shorter ranging symbol later reads the rest of its buffer from that.
    rate = initial_rate
    for _ in range(changes):
        rate ^= 1
        case.switches.append((position, rate))
        low, high = DATA_STRETCH if rate else RANGING_STRETCH
        if not rate and case.switches[0][1] == rate:
            low, high = FIRST_RANGING_STRETCH
        position += 2 * int(rng.integers(low // 2, high // 2 + 1))
    if case.switches[-1][0] > starts[max(starts)] - model.SYMBOL_POSITIONS:
        raise model.ModelError(f"{case.name}: {changes} changes do not fit in the payload")

    simulate(case)
    if case.outcome.searches != searches:
        raise model.ModelError(f"{case.name}: the changes reached acquisition")
    return case


def build_switchover(num_lanes=40):
    # One change goes with each core reset between two segments. The others are shared out
    # evenly, so that every segment but the last ends in the mode that it started in.
    inside = SWITCHOVER_CHANGES - (SWITCHOVER_SEGMENTS - 1)
    share = inside // SWITCHOVER_SEGMENTS & ~1
    segments = []
    rate = model.RANGING
    for number in range(SWITCHOVER_SEGMENTS):
        last = number == SWITCHOVER_SEGMENTS - 1
        changes = inside - share * (SWITCHOVER_SEGMENTS - 1) if last else share
        segment = switchover_segment(number, rate, changes, num_lanes)
        segments.append(segment)
        rate = (rate ^ changes ^ 1) & 1
    return Switchover(segments, segments[0].config)


def render_switchover(switchover):
    segments = switchover.segments
    samples = [rate << 24 | model.sample_word(i, q)
               for segment in segments for rate, i, q in segment.samples]
    records = [word for segment in segments for record in segment.outcome.records
               for word in record]
    payload = [word for segment in segments for word, _, _ in segment.outcome.payload]
    counts = [len(samples), len(records) // 4, len(payload), switchover.config.payload_words,
              len(segments), switchover.config.num_lanes]
    table = []
    status = []
    rows = []
    for number, segment in enumerate(segments):
        outcome = segment.outcome
        table += [len(segment.samples), len(outcome.records), len(outcome.payload),
                  segment.initial_rate, len(segment.switches)]
        status += outcome.status
        rows.append(f"   * - {number}\n"
                    f"     - {'data' if segment.initial_rate else 'ranging'}\n"
                    f"     - {len(segment.samples)}\n"
                    f"     - {len(segment.switches)}\n"
                    f"     - {len(outcome.records)}\n"
                    f"     - {len(outcome.payload)}")
    readme = SWITCHOVER_README.format(segments=len(segments), words=switchover.config.payload_words,
                                      changes=SWITCHOVER_CHANGES, data=DATA_STRETCH,
                                      ranging=RANGING_STRETCH, first=FIRST_RANGING_STRETCH,
                                      rows="\n".join(rows))
    return {
        "setup.hex": hex_lines(setup_writes(segments[0]), 12),
        "samples.hex": hex_lines(samples, 7),
        "counts.hex": hex_lines(counts, 8),
        "segments.hex": hex_lines(table, 8),
        "records.hex": hex_lines(records, 8),
        "payload.hex": hex_lines(payload, 8),
        "status.hex": hex_lines(status, 8),
        "README.rst": readme,
    }


SWITCHOVER_README = """\
Switchover case
===============

The switchover test sends {segments} frames one after another, each with
{words} payload words. Between two frames the testbench stops the stream, reads
the records and the capture count, changes the mode and pulses ``rst_core_n``,
so every frame is received from reset and the expected results of each frame
come from its own run of the model. In the payload of each frame the sample
rate changes back and forth on even positions of the symbol grid. A stretch at
32 MHz lasts {data[0]} to {data[1]} positions of 1/64 MHz and one at 64 MHz
{ranging[0]} to {ranging[1]} positions, except the first one of a frame that
starts in data mode, which lasts {first[0]} to {first[1]} positions so that both
buffers hold a whole ranging symbol. With the change at each core reset there
are {changes} mode changes in all. The folder is generated by
``python3 model/gen_cases.py --switchover``.

.. list-table::
   :header-rows: 1

   * - frame
     - first mode
     - samples
     - changes
     - records
     - words
{rows}

The files are those of the other cases, concatenated over the frames, with
two more. ``segments.hex`` holds five values per frame: samples, records,
payload words, the rate of its first sample and the number of rate changes
in it. ``status.hex`` holds the six status values of each frame. ``counts.hex``
ends with the number of frames and the number of lanes that the model assumed.
"""


# Configuration write cases

@dataclass
class WriteCase:
    name: str
    purpose: str
    mode: int
    config: model.Config
    # (sample, RX_STATE, register, value)
    writes: list
    # (payload words, samples taken when the frame is done)
    frames: list
    samples: list
    outcome: model.Outcome


def symbol_handover(outcome, index):
    return next(trace["handover"] for trace in outcome.symbols if trace["index"] == index)


def session_layout(outcome):
    # SFD symbol and payload words of each tracking session
    sessions = []
    for detail in outcome.tracked:
        if detail["number"] == 0:
            sessions.append([None, 0])
        if detail["sfd"]:
            sessions[-1][0] = detail["number"]
        if detail["payload"]:
            sessions[-1][1] += 1
    return [(sfd, payload // 4) for sfd, payload in sessions]


def build_write_case(name, num_lanes=40):
    mode = model.DATA if name.endswith("_data") else model.RANGING
    seed = WRITE_SEEDS[WRITE_NAMES.index(name)]
    rng = np.random.default_rng(seed)
    config = model.Config(freq_step=air.frequency_step(CARRIER_OFFSET), acq_rounds=1,
                          acq_threshold=THRESHOLD[mode], frame_cfg=WRITE_FIRST_CFG,
                          num_lanes=num_lanes)
    second = model.Config(frame_cfg=WRITE_PLAN[0][2])
    # The preamble of the other cases puts the SFD at tracked symbol 3
    preamble = preamble_length(mode, config)
    frames = [air.Frame(preamble=preamble + WRITE_FIRST_SFD - 3, sfd=SFD_PATTERN, seed=seed,
                        payload=[int(value) for value in rng.integers(0, 256, 4 * config.payload_words)]),
              air.Frame(preamble=preamble + WRITE_SECOND_EXTRA, sfd=SFD_PATTERN, seed=seed + 1,
                        payload=[int(value) for value in rng.integers(0, 256, 4 * second.payload_words)])]
    samples = []
    for number, frame in enumerate(frames):
        channel = air.Channel(delay=float(rng.uniform(0, 384)), seed=seed + number)
        tail = 3 * air.SYMBOL_SAMPLES if number == len(frames) - 1 else 0
        part, _ = air.receive(frame, channel, air.frame_length(frame, channel) + tail, initial_rate=mode)
        samples += part

    # Pauses from a run without writes, which acquires both frames alike
    ref_re, ref_im = air.reference_table()
    plain = model.run(samples, ref_re, ref_im, config)
    if len(plain.symbols) > 256:
        raise model.ModelError(f"{name}: symbol indices wrap")
    detected = [search for search in plain.searches if search["detected"]]
    length = model.SYMBOL_LENGTH[mode]
    windows = -(-model.SLOT_LENGTH[mode] // config.num_hyp) * config.rounds
    writes = []
    for state, frame, value in WRITE_PLAN:
        last = symbol_handover(plain, detected[frame]["index"])
        if state == STATE_ALIGN:
            sample = last + length // 3
        else:
            sample = symbol_handover(plain, detected[frame]["index"] - windows + 1) + 3 * length // 2
            if sample >= last:
                raise model.ModelError(f"{name}: the pause in acquisition comes after its last symbol")
        writes.append((sample, state, FRAME_CFG, value))

    model_writes = [(sample, "frame_cfg", value) for sample, _, _, value in writes]
    whole = model.run(samples, ref_re, ref_im, config, model_writes)
    if len(whole.frames_done) < len(frames):
        raise model.ModelError(f"{name}: {len(whole.frames_done)} frames done")
    samples = samples[:whole.frames_done[len(frames) - 1] + TAIL_SAMPLES]
    outcome = model.run(samples, ref_re, ref_im, config, model_writes)
    if (outcome.records != whole.records[:len(outcome.records)]
            or outcome.searches != plain.searches[:len(frames)]):
        raise model.ModelError(f"{name}: cutting the stream or the writes changed the frames")

    # Each frame keeps the FRAME_CFG of its acquisition, and the value written while the second
    # frame is acquired would end it early
    layout = session_layout(outcome)
    expected = [(WRITE_FIRST_SFD, config.payload_words), (layout[1][0], second.payload_words)]
    written = model.Config(frame_cfg=WRITE_PLAN[1][2])
    if layout != expected or not written.sfd_wait < layout[1][0] <= second.sfd_wait:
        raise model.ModelError(f"{name}: sessions {layout}, expected {expected}")
    for sample, _, _, _ in writes:
        if any(sample - 2 * length < done <= sample for done in outcome.frames_done):
            raise model.ModelError(f"{name}: a frame ends just before the pause at sample {sample}")

    purpose = (f"Two {'data' if mode else 'ranging'}-mode frames, with FRAME_CFG written while the "
               "receiver aligns to the first and while it acquires the second.")
    return WriteCase(name, purpose, mode, config, writes,
                     [(layout[n][1], outcome.frames_done[n]) for n in range(len(frames))],
                     samples, outcome)


def build_acquire_case(name, num_lanes=40):
    mode = model.DATA if name.endswith("_data") else model.RANGING
    seed = ACQUIRE_SEEDS[ACQUIRE_NAMES.index(name)]
    rng = np.random.default_rng(seed)
    config = model.Config(freq_step=air.frequency_step(CARRIER_OFFSET), acq_rounds=1,
                          acq_threshold=THRESHOLD[mode], frame_cfg=WRITE_FIRST_CFG,
                          num_lanes=num_lanes)
    frame = air.Frame(preamble=preamble_length(mode, config), sfd=SFD_PATTERN, seed=seed,
                      payload=[int(value) for value in rng.integers(0, 256, 4 * config.payload_words)])
    channel = air.Channel(delay=float(rng.uniform(0, 384)), seed=seed)
    samples, _ = air.receive(frame, channel, air.frame_length(frame, channel) + 3 * air.SYMBOL_SAMPLES,
                             initial_rate=mode)

    # Pause in the first acquisition, which must be the one that detects the frame
    ref_re, ref_im = air.reference_table()
    plain = model.run(samples, ref_re, ref_im, config)
    search = plain.searches[0]
    if not search["detected"]:
        raise model.ModelError(f"{name}: the first acquisition misses the frame")
    windows = -(-model.SLOT_LENGTH[mode] // config.num_hyp) * config.rounds
    length = model.SYMBOL_LENGTH[mode]
    sample = symbol_handover(plain, search["index"] - windows + 1) + 3 * length // 2
    if sample >= symbol_handover(plain, search["index"]):
        raise model.ModelError(f"{name}: the pause in acquisition comes after its last symbol")
    writes = [(sample, STATE_ACQUIRE, FRAME_CFG, ACQUIRE_CFG)]

    model_writes = [(sample, "frame_cfg", ACQUIRE_CFG)]
    whole = model.run(samples, ref_re, ref_im, config, model_writes)
    if len(whole.frames_done) != 1:
        raise model.ModelError(f"{name}: {len(whole.frames_done)} frames done")
    samples = samples[:whole.frames_done[0] + TAIL_SAMPLES]
    outcome = model.run(samples, ref_re, ref_im, config, model_writes)
    if (outcome.records != plain.records[:len(outcome.records)]
            or outcome.payload != plain.payload[:len(outcome.payload)]
            or outcome.searches != plain.searches[:1]):
        raise model.ModelError(f"{name}: cutting the stream or the write changed the frame")

    # The frame keeps the setup's FRAME_CFG, and the value written would end it before its SFD
    layout = session_layout(outcome)
    written = model.Config(frame_cfg=ACQUIRE_CFG)
    if layout != [(ACQUIRE_SFD, config.payload_words)] or not written.sfd_wait < ACQUIRE_SFD:
        raise model.ModelError(f"{name}: sessions {layout}")

    purpose = (f"One {'data' if mode else 'ranging'}-mode frame of one payload word, with FRAME_CFG "
               "written once while the receiver acquires it.")
    return WriteCase(name, purpose, mode, config, writes, [(layout[0][1], outcome.frames_done[0])],
                     samples, outcome)


def build_write_cases():
    return ([build_write_case(name) for name in WRITE_NAMES]
            + [build_acquire_case(name) for name in ACQUIRE_NAMES])


def render_write_case(case):
    files = render(case)
    counts = [len(case.samples), len(case.outcome.records), len(case.outcome.payload),
              case.config.payload_words, len(case.writes), len(case.frames)]
    files["counts.hex"] = hex_lines(counts, 8)
    files["writes.hex"] = hex_lines([value for write in case.writes for value in write], 8)
    files["frames.hex"] = hex_lines([value for frame in case.frames for value in frame], 8)
    return {f"{case.name}/{name}": text for name, text in files.items()}


# Directed cases

def build_tight_order(num_lanes=40):
    # The rate drops at position 2 of a payload symbol, so that symbol starts at 64 MHz and is
    # a ranging symbol with 191 of its samples and all 79 overlap samples at 32 MHz. The frame
    # ends in data mode.
    rng = np.random.default_rng(16)
    config = make_config(model.RANGING, num_lanes)
    case = Case("tight_order", "", config, make_frame(rng, model.RANGING, config, 16),
                air.Channel(delay=float(rng.uniform(0, 384)), seed=16))
    plain = simulate(case)
    searches = plain.outcome.searches
    sfd = next(d for d in plain.outcome.tracked if d["sfd"])
    start = next(d["start"] for d in plain.outcome.tracked
                 if d["number"] == sfd["number"] + TIGHT_SWITCH_SYMBOL)
    case.switches = [(start + TIGHT_SWITCH_DOWN, 1)]
    simulate(case)
    if case.outcome.searches != searches:
        raise model.ModelError("tight_order: the rate plan changed acquisition")
    last = [d for d in case.outcome.tracked if d["mode"] == model.RANGING][-1]
    if not last["switched"] or last["start"] != start:
        raise model.ModelError("tight_order: the switched symbol is not the last ranging symbol")
    return case


def build_payload_fill(num_lanes=40):
    # Data-mode frames back to back, the last one cut after a few words, which is enough to
    # fill the 256-word payload buffer and go past it. Tracking of a frame stays within 256
    # symbols, because the model ignores the two symbols whose index modulo 256 follows the
    # last acquisition symbol again.
    rng = np.random.default_rng(18)
    frame_cfg = SFD_WAIT << 16 | FILL_WORDS << 8 | SFD_PATTERN
    config = model.Config(freq_step=air.frequency_step(CARRIER_OFFSET), acq_rounds=1,
                          acq_threshold=THRESHOLD[model.DATA], frame_cfg=frame_cfg,
                          num_lanes=num_lanes)
    ref_re, ref_im = air.reference_table()
    samples = []
    for number in range(FILL_FRAMES):
        payload = [int(value) for value in rng.integers(0, 256, 4 * FILL_WORDS)]
        frame = air.Frame(preamble=preamble_length(model.DATA, config) + FILL_PREAMBLE_EXTRA,
                          sfd=SFD_PATTERN, payload=payload, seed=170 + number)
        channel = air.Channel(delay=2 * float(rng.uniform(0, 192)), seed=170 + number)
        positions = air.frame_length(frame, channel) + FILL_GAP_SYMBOLS * air.SYMBOL_SAMPLES
        part, _ = air.receive(frame, channel, positions, initial_rate=1)
        if number < FILL_FRAMES - 1:
            samples += part
        else:
            # cut the last frame once its last word kept has been handed over with its overlap
            symbols = frame.preamble + 1 + 4 * FILL_LAST_WORDS
            end = (int(np.ceil(channel.delay)) + symbols * air.SYMBOL_SAMPLES) // 2
            samples += part[:end + DATA_OVERLAP + TAIL_SAMPLES]

    case = Case("payload_fill", "", config, None, None, initial_rate=1)
    case.samples = samples
    case.outcome = model.run(samples, ref_re, ref_im, config)
    outcome = case.outcome
    words = (FILL_FRAMES - 1) * FILL_WORDS + FILL_LAST_WORDS
    if len(outcome.frames_done) != FILL_FRAMES - 1 or len(outcome.payload) != words:
        raise model.ModelError(f"payload_fill: {len(outcome.frames_done)} frames and "
                               f"{len(outcome.payload)} words")
    return case


def last_segment(number, name, words, config, rng):
    frame_cfg = SFD_WAIT << 16 | words << 8 | SFD_PATTERN
    config = model.Config(freq_step=config.freq_step, acq_rounds=config.acq_rounds,
                          acq_threshold=config.acq_threshold, frame_cfg=frame_cfg,
                          num_lanes=config.num_lanes)
    ref_re, ref_im = air.reference_table()
    frames = LAST_FILLER_FRAMES if name == "filler" else 1
    extra = FILL_PREAMBLE_EXTRA if frames > 1 else 0
    samples = []
    for index in range(frames):
        seed = 190 + 10 * number + index
        payload = [int(value) for value in rng.integers(0, 256, 4 * words)]
        frame = air.Frame(preamble=preamble_length(model.DATA, config) + extra, sfd=SFD_PATTERN,
                          payload=payload, seed=seed)
        channel = air.Channel(delay=2 * float(rng.uniform(0, 192)), seed=seed)
        gap = FILL_GAP_SYMBOLS * air.SYMBOL_SAMPLES if index < frames - 1 else 3 * air.SYMBOL_SAMPLES
        part, _ = air.receive(frame, channel, air.frame_length(frame, channel) + gap, initial_rate=1)
        samples += part

    # cut the segment shortly after its last payload symbol has been handed over
    whole = model.run(samples, ref_re, ref_im, config)
    if len(whole.frames_done) != frames:
        raise model.ModelError(f"payload_last {name}: {len(whole.frames_done)} of {frames} frames")
    case = Case(f"payload_last {name}", "", config, None, None, initial_rate=1)
    case.samples = samples[:whole.frames_done[-1] + TAIL_SAMPLES]
    case.outcome = model.run(case.samples, ref_re, ref_im, config)
    if case.outcome.payload != whole.payload or len(case.outcome.payload) != frames * words:
        raise model.ModelError(f"payload_last {name}: cutting the stream changed the frames")
    return case


@dataclass
class PayloadLast:
    name: str
    config: model.Config
    segments: dict
    steps: list
    stream: list
    samples: list = None


def build_payload_last(num_lanes=40):
    # The segments are received one by one, RX_EN cleared between two, and the payload buffer
    # follows the plan: what the testbench takes before each segment decides which words are kept.
    rng = np.random.default_rng(19)
    base = make_config(model.DATA, num_lanes)
    segments = {name: last_segment(number, name, words, base, rng)
                for number, (name, words) in enumerate(LAST_SEGMENTS)}
    buffer = model.PayloadBuffer()
    steps = []
    for event, taken, name in LAST_PLAN:
        buffer.flush()
        if event == EVENT_ADC:
            buffer.flush()
        elif event == EVENT_CORE:
            buffer.take()
            buffer.core_reset()
        elif event == EVENT_FABRIC:
            buffer.fabric_reset()
        elif event == EVENT_DRAIN:
            buffer.take()
        buffer.take(taken)
        if name is not None:
            for word, last, cut in segments[name].outcome.payload:
                if cut:
                    buffer.flush()
                else:
                    buffer.write(word, last)
        number = NO_SEGMENT if name is None else [segment for segment, _ in LAST_SEGMENTS].index(name)
        steps.append((event, taken, number, buffer.drops, len(buffer.taken)))
    if buffer.words or buffer.closing:
        raise model.ModelError("payload_last: the plan leaves words in the buffer")
    case = PayloadLast("payload_last", segments["filler"].config, segments, steps, buffer.taken)
    case.samples = [sample for name, _ in LAST_SEGMENTS for sample in segments[name].samples]
    return case


def render_payload_last(case):
    segments = [case.segments[name] for name, _ in LAST_SEGMENTS]
    first = setup_writes(segments[0])
    samples = [rate << 24 | model.sample_word(i, q) for rate, i, q in case.samples]
    records = [word for segment in segments for record in segment.outcome.records for word in record]
    payload = [word for segment in segments for word, _, _ in segment.outcome.payload]
    table = []
    start = 0
    for segment in segments:
        table += [start, len(segment.samples), segment.config.frame_cfg, len(segment.outcome.payload)]
        start += len(segment.samples)
    plan = [value for step in case.steps for value in step]
    stream = [int(cut) << 33 | int(last) << 32 | word for word, last, cut in case.stream]
    counts = [len(samples), len(records) // 4, len(payload), segments[0].config.payload_words,
              len(segments), len(case.steps), len(stream)]
    rows = []
    for (name, words), segment in zip(LAST_SEGMENTS, segments):
        frames = len(segment.outcome.payload) // words
        rows.append(f"   * - {name}\n"
                    f"     - {frames} x {words}\n"
                    f"     - {len(segment.samples)}")
    steps = []
    names = [name for name, _ in LAST_SEGMENTS]
    for event, taken, number, drops, delivered in case.steps:
        steps.append(f"   * - {LAST_EVENTS[event]}\n"
                     f"     - {taken}\n"
                     f"     - {names[number] if number != NO_SEGMENT else ''}\n"
                     f"     - {drops}\n"
                     f"     - {delivered}")
    readme = DIRECTED_README["payload_last"].format(segments="\n".join(rows), steps="\n".join(steps),
                                                    words=len(stream))
    files = {
        "setup.hex": hex_lines(first, 12),
        "samples.hex": hex_lines(samples, 7),
        "counts.hex": hex_lines(counts, 8),
        "records.hex": hex_lines(records, 8),
        "payload.hex": hex_lines(payload, 8),
        "status.hex": hex_lines(segments[-1].outcome.status, 8),
        "segments.hex": hex_lines(table, 8),
        "plan.hex": hex_lines(plan, 8),
        "stream.hex": hex_lines(stream, 9),
        "README.rst": readme,
    }
    return {f"{case.name}/{name}": text for name, text in files.items()}


LAST_EVENTS = {EVENT_NONE: "", EVENT_MODE: "mode_data", EVENT_ADC: "rst_adc_n",
               EVENT_CORE: "drain, rst_core_n", EVENT_FABRIC: "hresetn", EVENT_DRAIN: "drain"}


DIRECTED_README = {
    "tight_order": """\
Tight rate order case
=====================

A ranging frame like ``frame_rng`` whose sample rate drops to 32 MHz at
position {down} of payload symbol {symbol} after the SFD and stays there to the
end of the frame. That symbol starts with two ranging samples, so it is the
last ranging symbol; the rest of its samples and its 79 overlap samples come
at 32 MHz, which hands it to the bank as late as any ranging symbol can be.
It has {records} records and {words} payload words in {samples} samples.
The folder is generated by ``python3 model/gen_cases.py --directed``.

The files are those of the other cases (see ``../README.rst``).
""",
    "payload_fill": """\
Payload fill case
=================

The case sends {frames} data-mode frames back to back with PAYLOAD_WORDS
{words_per_frame}, the last one cut after {second} of its words, {words} words in
all, in {samples} samples. That is more than the 256-word payload buffer holds,
so a testbench that holds ``pay_ready`` low sees the buffer fill and words
dropped. Every sample has the data rate. The frames are short enough that
tracking of one never covers 256 symbol indices. They have different delays
and carrier phases, a gap of {gap} symbols of noise between them and preambles
{extra} symbols longer than the other cases, because the acquisition that
starts in the gap fails. The folder is generated by
``python3 model/gen_cases.py --directed``.

The files are those of the other cases (see ``../README.rst``). ``payload.hex``
lists every word that the receiver produces, whether the buffer keeps it or not.
""",
    "payload_last": """\
Payload last case
=================

Data-mode segments for the frames whose last word meets a full payload buffer.
Each segment is received from a clean start, with RX_EN cleared before it and
its own PAYLOAD_WORDS, and every sample has the data rate. The filler sends its
frames back to back as ``payload_fill`` does, and the other segments hold one
frame each. The folder is generated by ``python3 model/gen_cases.py
--directed``, which also computes the stream that the plan below leaves.

.. list-table::
   :header-rows: 1

   * - segment
     - frames x words
     - samples
{segments}

The testbench holds ``pay_ready`` low and works through the plan one step at a
time: it clears RX_EN, applies the step's event, writes FRAME_CFG of the
segment, takes the given number of words from the stream, sets RX_EN and sends
the segment. Events: ``mode_data`` goes to the data-mode clock and back,
``rst_adc_n`` is pulsed, "drain, rst_core_n" stops clk_core, takes every
buffered word and pulses ``rst_core_n`` with the core still believing the buffer
full, which leaves the stream's own closing word on offer, ``hresetn`` is pulsed
and the registers are written again, and "drain" takes every buffered word. PAY_DROPS and the words taken so far are those after
the step.

.. list-table::
   :header-rows: 1

   * - event
     - taken
     - segment
     - PAY_DROPS
     - words out
{steps}

``segments.hex`` holds four values for each segment: its first sample, its
number of samples, FRAME_CFG and the words it produces. ``plan.hex`` holds the
five values of each step as in the table, with segment 255 for none.
``stream.hex`` lists the {words} words that the stream delivers in order, with
the cut flag in bit 33 and ``pay_last`` in bit 32. ``counts.hex`` holds the
numbers of samples, records, produced words, PAYLOAD_WORDS of the filler,
segments, steps and stream words, and ``status.hex`` the status of the last
segment.
""",
}


def build_directed(name, num_lanes=40):
    if name == "tight_order":
        return build_tight_order(num_lanes)
    if name == "payload_fill":
        return build_payload_fill(num_lanes)
    if name == "payload_last":
        return build_payload_last(num_lanes)
    raise ValueError(f"unknown directed case {name}")


def render_directed(case):
    if case.name == "payload_last":
        return render_payload_last(case)
    files = render(case)
    files["README.rst"] = DIRECTED_README[case.name].format(
        down=TIGHT_SWITCH_DOWN, symbol=TIGHT_SWITCH_SYMBOL, records=len(case.outcome.records),
        words=len(case.outcome.payload), samples=len(case.samples), words_per_frame=FILL_WORDS,
        second=FILL_LAST_WORDS, frames=FILL_FRAMES, gap=FILL_GAP_SYMBOLS, extra=FILL_PREAMBLE_EXTRA)
    return {f"{case.name}/{name}": text for name, text in files.items()}


# File rendering

def hex_lines(values, digits):
    return "".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values)


def setup_writes(case):
    ref_re, ref_im = air.reference_table()
    writes = []
    for tap in range(model.REFERENCE_TAPS):
        for ref in range(4):
            word = (int(ref_re[ref, tap]) & 0x3F) | (int(ref_im[ref, tap]) & 0x3F) << 6
            writes.append((REF_TABLE + 4 * (4 * tap + ref), word))
    config = case.config
    writes.append((FREQ_STEP, config.freq_step))
    writes.append((ACQ_ROUNDS, config.acq_rounds))
    writes.append((ACQ_THRESHOLD, config.acq_threshold))
    writes.append((FRAME_CFG, config.frame_cfg))
    writes.append((CTRL, 1))
    return [address << 32 | data for address, data in writes]


def render(case):
    outcome = case.outcome
    samples = [rate << 24 | model.sample_word(i, q) for rate, i, q in case.samples]
    records = [word for record in outcome.records for word in record]
    payload = [word for word, _, _ in outcome.payload]
    counts = [len(case.samples), len(outcome.records), len(payload), case.config.payload_words]
    return {
        "setup.hex": hex_lines(setup_writes(case), 12),
        "samples.hex": hex_lines(samples, 7),
        "counts.hex": hex_lines(counts, 8),
        "records.hex": hex_lines(records, 8),
        "payload.hex": hex_lines(payload, 8),
        "status.hex": hex_lines(outcome.status, 8),
    }


README = """\
Test cases
==========

Each folder here holds one receiver test case: the register writes that set
up ``cssrx``, the front-end samples, and the records, payload words and status
registers that the reference model expects. The folders are generated by
``model/gen_cases.py`` from the transmitter and channel in ``model/air.py``
and the receiver model in ``model/cssrx_model.py``, with fixed seeds. Do not
edit them by hand. To regenerate them after a change of the model, run::

    python3 model/gen_cases.py

and check the model with ``python3 -m pytest model/`` (or
``python3 model/test_model.py`` where pytest is missing), which also fails
when these folders differ from what the generator writes.

Cases
-----

Every case up to ``ping_switch`` sends one frame: a preamble of identical
symbols, the start-of-frame symbol (SFD_PATTERN 0xE4) and {payload_words}
payload words. The configuration write cases are described below. Every
case runs with ACQ_ROUNDS 1, a carrier offset of 49 kHz with the matching
FREQ_STEP, and a little noise. The stream ends {tail} samples after the last
payload symbol has been captured with its overlap.

.. list-table::
   :header-rows: 1
   :widths: 14 52 10 8 8 8

   * - case
     - purpose
     - samples
     - records
     - words
     - peak
{rows}

The peak column gives ACQ_PEAK as reference and offset.

The expected results depend only on the order of the samples and their rate
bits, not on when they arrive, so the testbench may pause the stream
(``adc_valid`` low), for example while it waits for STATUS.CORE_RATE. The
first sample must follow the CTRL write by at least 16 hclk cycles so that
RX_EN has reached the core.

Rate switch
-----------

In ``rate_switch`` the rate drops to 32 MHz at sample {drop} (counting from 0,
the first sample with the rate bit set) and returns to 64 MHz at sample {back}. The two symbols
in which the rate changes carry the switched flag in their records. Both
changes fall on an even position of the symbol, so the 32 MHz samples stay on
the symbol grid, and late in the symbol, so that only guard samples move and
the frame still decodes.

The testbench follows the order that the interface specification gives.
``mode_data`` rises {settle} samples (16 us) after the drop, once the ranging
symbol in flight has been processed at 130 MHz; it would need 9.8 us of the
65 MHz clock, longer than a 6 us data symbol. ``mode_data`` falls at least
1 us before sample {back}, and clk_adc speeds up there once
``STATUS.CORE_RATE`` reads 0.

``ping_switch`` follows the same plan, but the rate drops at position 370 of a
payload symbol in the ping buffer, among the last chirp samples of slot 3. That
symbol then has an odd number of samples, and the first sample of the next
symbol, which is also written behind it at index 377, enters its slot 3 sums.

Configuration writes
--------------------

``config_write_rng`` and ``config_write_data`` each send two frames one after
the other, in ranging and in data mode, and FRAME_CFG is written twice while
they stream. The setup gives FRAME_CFG 0x{first:08X}, under which the first
frame, whose SFD is tracked symbol {sfd}, carries one payload word. The
testbench stops the stream after the number of samples that ``writes.hex``
gives, polls STATUS until RX_STATE shows the state given there, writes
FRAME_CFG and resumes the stream no sooner than 16 ``hclk`` cycles later, once
the write has reached the core.

.. list-table::
   :header-rows: 1

   * - case
     - samples before the pause
     - RX_STATE
     - FRAME_CFG written
{pauses}

In the two-frame cases the first write comes after the search that detected
the first frame, and the second during the acquisition that detects the
second frame. Each frame is tracked with the FRAME_CFG that was in force when
its acquisition began, so the first frame ends after one word and the second,
under the first value written, after {second_words} words. The second value
would end the second frame before its SFD, and takes effect only at the next
acquisition. The first frame sets IRQ_STATUS.FRAME_DONE before the second
pause, and the second frame before the stream ends.

``config_acquire_rng`` and ``config_acquire_data`` send a single frame under
the same setup, so it carries one payload word and its SFD is tracked symbol
{acquire_sfd}. FRAME_CFG is written once, 0x{acquire:08X}, while RX_STATE reads 1
in the first acquisition, the one that detects the frame. The frame must still
end after one word with ``pay_last`` and set FRAME_DONE before the stream ends.
Each field of the value written would change the frame on its own. SFD_WAIT
{acquire_wait} ends tracking before the SFD, SFD_PATTERN 0x{acquire_pattern:02X} does not match
the SFD, and PAYLOAD_WORDS {acquire_words} waits for a second word. These cases have no
write in state 3, so a receiver that takes FRAME_CFG when tracking begins
fails them on the write in state 1 alone. The testbench's ``config_write`` run
streams them after the two-frame cases, and ``+write_cases=config_acquire``
streams them alone.

File format
-----------

Every file holds one hexadecimal value per line and is read with
``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - file
     - content
   * - ``setup.hex``
     - AHB writes to perform in order before the first sample, 12 digits
       each: address in bits 47:32, data in bits 31:0. The 320 REF_TABLE
       writes (word 4 tap + ref at 0x1000 + 4 (4 tap + ref)) come first, then
       FREQ_STEP, ACQ_ROUNDS, ACQ_THRESHOLD, FRAME_CFG, and last CTRL with
       RX_EN set.
   * - ``samples.hex``
     - one sample per line, 7 digits: bit 24 is the rate (1 for a 32 MHz
       sample), bits 23:12 Q and bits 11:0 I, two's complement. Samples are
       offered back to back, at 64 MHz while the rate bit is 0 and at 32 MHz
       while it is 1. A change of the rate bit is where clk_adc changes, and
       ``mode_data`` follows as described above.
   * - ``counts.hex``
     - number of samples, expected records, expected payload words, and
       PAYLOAD_WORDS per frame. The configuration write cases give the
       PAYLOAD_WORDS of the setup and go on with the number of writes and the
       number of frames.
   * - ``records.hex``
     - the expected records in order, four words each.
   * - ``payload.hex``
     - the expected payload words in order. ``pay_last`` is set on every
       PAYLOAD_WORDS-th word of a frame.
   * - ``status.hex``
     - CAP_COUNT, CAP_CRC, ACQ_PEAK, ACQ_PEAK_VALUE, SLOT_CYCLES and
       RX_FAILS after the last sample has been processed.
   * - ``writes.hex``
     - configuration write cases only, four lines for each write: the number
       of samples sent before the pause, the RX_STATE that STATUS shows in the
       pause, the register offset and the value written.
   * - ``frames.hex``
     - configuration write cases only, two lines for each frame: its number of
       payload words, the last of which carries ``pay_last``, and the number of
       samples sent when its last symbol has been captured with its overlap.

Only symbols whose samples and overlap were delivered in full produce a
record, so the testbench must wait at least four symbol periods after the
last sample before it reads records and status.

Hand-off read-back
------------------

``handoff_missing_port.sdc`` is written by hand, not by the generator. It
constrains a port that ``cssrx`` does not have. ``make handoff-fails`` reads it
after the ranging constraints and passes only if the netlist read-back fails on
it with the timer's "not found" warning.

Power report
------------

``power_bad_row`` and ``power_no_energy`` are written by hand, not by the
generator. Each holds the first files of a sign-off power run that ``make
power-report`` reads, with one fault. In ``power_bad_row`` line 4 of
``power/instances.tsv`` has a dash for its switching power, and
``power_no_energy`` has no ``workload_energy_nj`` figure in ``report.json``.
``make power-report-fails`` passes only if the report stops on each with an
error that names the line or the figure.

Floorplan cases
---------------

``floorplan_good.def`` holds the outline, rows, regions, SRAMs and pins of the
flow's floorplan, without cells or nets, and ``tests/run_floorplan_check.sh``
expects the floorplan check to pass on it. It is written by ``make
floorplan-cases`` (``tests/make_floorplan_cases.py good``) from
``2_floorplan.def`` and must be regenerated whenever the floorplan changes.
The failing case is not kept here: the same script writes it into
``build/floorplan_cases/`` by turning ``sb_ping_even`` to R90, and the check
must fail on it and name that macro.

Mutants
-------

``mutants/`` holds patches of the frozen RTL, each reproducing one mutant of
the sign-off mutation run, for ``make mutant-equivalence``. The first line of a
patch says which mutant it reproduces, and the ``Unit:`` line names the module
that is proved, its clocks, its resets and the inputs held low.
``irq_enable_read.patch`` is not a mutant of that run. It inverts one bit of a
register read-back and must be found not equivalent, which shows that the
check can fail.

``91.sby`` and ``91_finisher.sv`` prove mutant 91 with SymbiYosys, for ``make
mutant-proofs`` (``tests/mutant_proofs.mk``). The job compares the patched
``symbol_stage`` with the unmutated one by k-induction, taking as given that
``session_end`` never meets a busy slot finisher, a finisher load or a
completing slot, which the testbench asserts in every run. Its task ``proof``
must pass, ``free`` (the same job without that assumption) must find a
difference and ``reach`` must reach a session end. The symbol stage is read
with its clock gates. ``91_gate_cell.sv`` models the kit's latch gate, and the
job turns every gated register into one with the gate's latch as its enable.
"""


def render_readme(cases, write_cases):
    rows = []
    for case in cases + write_cases:
        peak = case.outcome.status[2]
        rows.append(f"   * - ``{case.name}``\n"
                    f"     - {case.purpose}\n"
                    f"     - {len(case.samples)}\n"
                    f"     - {len(case.outcome.records)}\n"
                    f"     - {len(case.outcome.payload)}\n"
                    f"     - {(peak >> 16) & 3}, {peak & 0x1FF}")
    switch = next(case for case in cases if case.name == "rate_switch")
    rates = [rate for rate, _, _ in switch.samples]
    drop = rates.index(1)
    back = rates.index(0, drop)
    pauses = [f"   * - ``{case.name}``\n"
              f"     - {sample}\n"
              f"     - {state}\n"
              f"     - 0x{value:08X}"
              for case in write_cases for sample, state, _, value in case.writes]
    second = model.Config(frame_cfg=WRITE_PLAN[0][2])
    acquire = model.Config(frame_cfg=ACQUIRE_CFG)
    return README.format(payload_words=PAYLOAD_WORDS, tail=TAIL_SAMPLES, rows="\n".join(rows),
                         drop=drop, back=back, settle=MODE_SETTLE_SAMPLES, first=WRITE_FIRST_CFG,
                         sfd=WRITE_FIRST_SFD, pauses="\n".join(pauses),
                         second_words=second.payload_words, acquire_sfd=ACQUIRE_SFD,
                         acquire=ACQUIRE_CFG, acquire_wait=acquire.sfd_wait,
                         acquire_pattern=acquire.sfd_pattern, acquire_words=acquire.payload_words)


def render_all(cases, write_cases):
    files = {}
    for case in cases:
        for name, text in render(case).items():
            files[f"{case.name}/{name}"] = text
    for case in write_cases:
        files.update(render_write_case(case))
    files["README.rst"] = render_readme(cases, write_cases)
    return files


def stale_files(files, folder):
    stale = []
    for name, text in files.items():
        path = folder / name
        if not path.exists() or path.read_text() != text:
            stale.append(name)
    return stale


# Figures for the designers

def figures(case):
    outcome = case.outcome
    lines = [f"{case.name}: {len(case.samples)} samples, "
             f"{sum(2 if rate else 1 for rate, _, _ in case.samples)} positions, "
             f"{len(outcome.records)} records, {len(outcome.payload)} payload words"]
    for search in outcome.searches:
        lines.append(f"  search after symbol {search['index']}: reference {search['reference']} "
                     f"offset {search['offset']} value {search['value']} "
                     f"T {search.get('start')} D {search.get('skip')} "
                     f"skip after {search.get('skip_after')}")
    lines.append(f"  channel delay {case.channel.delay:.3f} positions")
    largest = max(symbol["largest_result"] for symbol in outcome.symbols)
    lines.append(f"  largest result component {largest} of {model.RESULT_LIMIT - 1}")
    peaks = [slot["magnitude"] for detail in outcome.tracked for slot in detail["slots"]]
    zs = [abs(v) for detail in outcome.tracked for slot in detail["slots"] for v in slot["z"]]
    lines.append(f"  tracked peak magnitudes {min(peaks)} to {max(peaks)}, |z| up to {max(zs)}")
    arrivals = [detail["arrival"] for detail in outcome.tracked]
    offsets = [detail["offset"] for detail in outcome.tracked]
    lines.append(f"  arrival {min(arrivals)} to {max(arrivals)}, offset {min(offsets)} to {max(offsets)}")
    lines.append("  status " + " ".join(f"{value:08x}" for value in outcome.status))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the cssrx test cases.")
    parser.add_argument("--out", type=Path, default=CASE_FOLDER, help="case folder")
    parser.add_argument("--check", action="store_true", help="compare with the folder, write nothing")
    parser.add_argument("--figures", action="store_true", help="print acquisition and range figures")
    parser.add_argument("--switchover", action="store_true", help="the switchover case alone")
    parser.add_argument("--directed", action="store_true", help="the directed cases alone")
    args = parser.parse_args()

    if args.directed:
        files = {}
        for name in DIRECTED_NAMES:
            files.update(render_directed(build_directed(name)))
        if args.check:
            stale = stale_files(files, args.out)
            for name in stale:
                print(f"stale: {name}")
            return 1 if stale else 0
        for name, text in files.items():
            path = args.out / name
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        print(f"wrote {len(DIRECTED_NAMES)} directed cases to {args.out}")
        return 0

    if args.switchover:
        files = {f"{SWITCHOVER_NAME}/{name}": text
                 for name, text in render_switchover(build_switchover()).items()}
        if args.check:
            stale = stale_files(files, args.out)
            for name in stale:
                print(f"stale: {name}")
            return 1 if stale else 0
        for name, text in files.items():
            path = args.out / name
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        print(f"wrote the {SWITCHOVER_NAME} case to {args.out}")
        return 0

    cases = [build(name) for name in CASE_NAMES]
    write_cases = build_write_cases()
    files = render_all(cases, write_cases)
    if args.figures:
        for case in cases:
            print(figures(case))
    if args.check:
        stale = stale_files(files, args.out)
        for name in stale:
            print(f"stale: {name}")
        return 1 if stale else 0

    for name, text in files.items():
        path = args.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"wrote {len(cases) + len(write_cases)} cases to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
