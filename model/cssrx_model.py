"""Bit-accurate reference model of the cssrx receiver, symbol by symbol."""

import math
from dataclasses import dataclass, field, replace

import numpy as np

RANGING = 0
DATA = 1

SYMBOL_POSITIONS = 384
POSITION_STEP = (1, 2)
SLOT_LENGTH = (96, 48)
SYMBOL_LENGTH = (384, 192)
TAP_COUNT = (80, 40)
TAP_STRIDE = (1, 2)
OVERLAP = (79, 39)
REFERENCE_TAPS = 80
BUFFER_SAMPLES = 1024
ACCUMULATOR_WORDS = 512

ROLE_IGNORE = 0
ROLE_WRITE = 1
ROLE_ADD = 2
ROLE_TRACK = 3
TAG_LAST = 4

CRC_POLYNOMIAL = 0xEDB88320
MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF
RESULT_LIMIT = 1 << 25


class ModelError(Exception):
    pass


@dataclass
class Config:
    freq_step: int = 0
    acq_rounds: int = 4
    acq_threshold: int = 0x00100000
    frame_cfg: int = 0x002004E4
    num_lanes: int = 32

    @property
    def sfd_pattern(self):
        return self.frame_cfg & 0xFF

    @property
    def payload_words(self):
        return ((self.frame_cfg >> 8) & 0xFF) or 1

    @property
    def sfd_wait(self):
        return (self.frame_cfg >> 16) & 0xFF

    @property
    def rounds(self):
        return (self.acq_rounds & 0xF) or 1

    @property
    def num_hyp(self):
        return self.num_lanes // 2


# Configuration fields that software may write while receiving
WRITABLE = {"freq_step": MASK24, "acq_rounds": 0xF, "acq_threshold": MASK32, "frame_cfg": MASK24}


# Sine and cosine tables

def quarter_wave():
    table = []
    for j in range(257):
        exact = 2047 * math.sin(2 * math.pi * j / 1024)
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            raise ModelError(f"quarter wave entry {j} is a rounding tie")
        table.append(math.floor(exact + 0.5))
    return table


def sine_table():
    quarter = quarter_wave()
    table = []
    for i in range(1024):
        if i <= 256:
            table.append(quarter[i])
        elif i <= 512:
            table.append(quarter[512 - i])
        elif i <= 768:
            table.append(-quarter[i - 512])
        else:
            table.append(-quarter[1024 - i])
    return table


SINE = sine_table()
COSINE = [SINE[(i + 256) % 1024] for i in range(1024)]


# Arithmetic helpers

def sat12(value):
    return max(-2048, min(2047, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def magnitude(re, im):
    a = abs(int(re))
    b = abs(int(im))
    return max(a, b) + (min(a, b) >> 1)


def crc_sample(crc, sample):
    for bit in range(24):
        if (crc ^ (sample >> bit)) & 1:
            crc = (crc >> 1) ^ CRC_POLYNOMIAL
        else:
            crc >>= 1
    return crc


def sample_word(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def dibit(z, previous):
    real = z[0] * previous[0] + z[1] * previous[1]
    imag = z[1] * previous[0] - z[0] * previous[1]
    if abs(real) >= abs(imag):
        return 0 if real >= 0 else 3
    return 1 if imag >= 0 else 2


# Derotator

class Derotator:
    def __init__(self, freq_step):
        self.step = freq_step & MASK24
        self.phase = 0

    def rotate(self, xi, xq, rate):
        index = self.phase >> 14
        c = COSINE[index]
        s = SINE[index]
        yi = sat12((xi * c + xq * s + 1024) >> 11)
        yq = sat12((xq * c - xi * s + 1024) >> 11)
        self.phase = (self.phase + (2 * self.step if rate else self.step)) & MASK24
        return yi, yq


# Capture

@dataclass
class Symbol:
    index: int
    mode: int
    start: int
    buffer: int
    aligned: bool
    switched: bool = False
    count: int = 0
    carry: int = 0
    handover: int = 0
    sample_i: np.ndarray = None
    sample_q: np.ndarray = None
    written: np.ndarray = None


class Capture:
    def __init__(self):
        self.sample_i = np.zeros((2, BUFFER_SAMPLES), np.int64)
        self.sample_q = np.zeros((2, BUFFER_SAMPLES), np.int64)
        self.written = np.zeros((2, BUFFER_SAMPLES), bool)
        self.position = 0
        self.boundary = SYMBOL_POSITIONS
        self.region_start = 0
        self.skipping = False
        self.aligned_next = False
        self.buffer = 0
        self.next_index = 0
        self.current = None
        self.previous = None
        self.overlap_done = 0
        self.skip_after = None
        self.skip_length = 0
        self.taken = 0
        self.late_requests = 0
        self.carried_starts = 0

    def in_progress_index(self):
        if self.current is not None:
            return self.current.index
        return self.next_index

    def request_skip(self, after, length):
        # A request for a symbol that has already ended applies to the one in progress.
        if 0 < (self.in_progress_index() - after) % 256 < 128:
            after = self.in_progress_index()
            self.late_requests += 1
        self.skip_after = after % 256
        self.skip_length = length

    def _write(self, buffer, index, yi, yq):
        self.sample_i[buffer, index] = yi
        self.sample_q[buffer, index] = yq
        self.written[buffer, index] = True

    def _advance(self):
        if self.skipping:
            self.skipping = False
            self.aligned_next = True
            self.region_start = self.boundary
            self.boundary += SYMBOL_POSITIONS
            return
        ended = self.current
        if ended is None:
            raise ModelError("symbol region passed without a sample")
        self.previous = ended
        self.overlap_done = 0
        self.current = None
        self.buffer ^= 1
        self.region_start = self.boundary
        if self.skip_after is not None and ended.index == self.skip_after:
            self.skip_after = None
            if self.skip_length > 0:
                self.skipping = True
                self.boundary += self.skip_length
                return
            self.aligned_next = True
        self.boundary += SYMBOL_POSITIONS

    def _snapshot(self, symbol):
        symbol.sample_i = self.sample_i[symbol.buffer].copy()
        symbol.sample_q = self.sample_q[symbol.buffer].copy()
        symbol.written = self.written[symbol.buffer].copy()
        symbol.handover = self.taken
        return symbol

    def take(self, rate, yi, yq):
        start = self.position
        while start >= self.boundary:
            self._advance()
        self.position = start + POSITION_STEP[rate]
        self.taken += 1
        if self.skipping:
            return None

        # symbol sample
        if self.current is None:
            self.current = Symbol(index=self.next_index, mode=rate, start=start & MASK32,
                                  buffer=self.buffer, aligned=self.aligned_next,
                                  carry=start - self.region_start)
            if self.current.carry:
                self.carried_starts += 1
            self.aligned_next = False
            self.next_index = (self.next_index + 1) % 256
        elif rate != self.current.mode:
            self.current.switched = True
        self._write(self.buffer, self.current.count, yi, yq)
        self.current.count += 1

        # overlap of the previous symbol
        if self.previous is None:
            return None
        self._write(self.previous.buffer, self.previous.count + self.overlap_done, yi, yq)
        self.overlap_done += 1
        if self.overlap_done < OVERLAP[self.previous.mode]:
            return None
        handed = self._snapshot(self.previous)
        self.previous = None
        return handed


# Matched-filter bank

@dataclass
class Results:
    re: np.ndarray
    im: np.ndarray
    known: np.ndarray


def correlate(symbol, window, ref_re, ref_im, num_hyp):
    mode = symbol.mode
    slot = SLOT_LENGTH[mode]
    taps = TAP_COUNT[mode]
    stride = TAP_STRIDE[mode]
    cr = ref_re[:, 0:taps * stride:stride]
    ci = ref_im[:, 0:taps * stride:stride]
    offsets = np.arange(num_hyp)[:, None] + np.arange(taps)[None, :]
    re = np.zeros((4, 4, num_hyp), np.int64)
    im = np.zeros((4, 4, num_hyp), np.int64)
    known = np.zeros((4, num_hyp), bool)
    for s in range(4):
        index = s * slot + window + offsets
        xi = symbol.sample_i[index]
        xq = symbol.sample_q[index]
        known[s] = symbol.written[index].all(axis=1)
        for r in range(4):
            re[r, s] = (xi * cr[r] + xq * ci[r]).sum(axis=1)
            im[r, s] = (xq * cr[r] - xi * ci[r]).sum(axis=1)
    if np.abs(re).max() >= RESULT_LIMIT or np.abs(im).max() >= RESULT_LIMIT:
        raise ModelError(f"symbol {symbol.index}: a result exceeds 26 bits")
    return Results(re, im, known)


# Acquisition

class Acquisition:
    def __init__(self, config):
        self.config = config
        self.taken = replace(config)
        self.num_hyp = config.num_hyp
        self.first = 0
        self.mode = None
        self.tracking = False
        self.last = None
        self.skipped = 0
        self.accumulator = [[None] * ACCUMULATOR_WORDS for _ in range(4)]
        self.peak = 0
        self.peak_value = 0
        self.fails = 0
        self.searches = []

    # ACQ_ROUNDS, ACQ_THRESHOLD and FRAME_CFG are taken from the live configuration as each
    # acquisition starts, and the frame it detects is tracked with them.
    def begin(self, index, mode):
        self.first = index
        self.mode = mode
        self.taken = replace(self.config)

    @property
    def rounds(self):
        return self.taken.rounds

    @property
    def threshold(self):
        return self.taken.acq_threshold & MASK32

    def windows(self, mode):
        return -(-SLOT_LENGTH[mode] // self.num_hyp)

    def start(self, index, mode):
        if self.tracking:
            # Only the two symbols right after the search are ignored, not their
            # namesakes 256 symbols later.
            if self.skipped < 2 and 0 < (index - self.last) % 256 <= 2:
                self.skipped += 1
                return 0, ROLE_IGNORE
            return 0, ROLE_TRACK
        j = (index - self.first) % 256
        if j == 0:
            self.begin(index, mode)
        elif self.mode is None:
            return 0, ROLE_IGNORE
        elif j < self.rounds * self.windows(self.mode) and mode != self.mode:
            self.begin(index, mode)
            j = 0
        count = self.windows(self.mode)
        if j >= self.rounds * count:
            return 0, ROLE_IGNORE
        window = (j % count) * self.num_hyp
        tag = ROLE_WRITE if j < count else ROLE_ADD
        if j == self.rounds * count - 1:
            tag |= TAG_LAST
        return window, tag

    def accumulate(self, symbol, window, tag, results):
        slot = SLOT_LENGTH[symbol.mode]
        for s in range(4):
            for h in range(self.num_hyp):
                if window + h >= slot:
                    continue
                if not results.known[s, h]:
                    raise ModelError(f"symbol {symbol.index}: acquisition reads unwritten samples")
                word = s * slot + window + h
                for r in range(4):
                    value = magnitude(results.re[r, s, h], results.im[r, s, h])
                    if tag & 3 == ROLE_ADD:
                        value = min(self.accumulator[r][word] + value, MASK32)
                    self.accumulator[r][word] = value

    def search(self, index):
        mode = self.mode
        slot = SLOT_LENGTH[mode]
        length = SYMBOL_LENGTH[mode]
        best = -1
        best_word = 0
        best_ref = 0
        for word in range(length):
            for r in range(4):
                value = self.accumulator[r][word]
                if value is None:
                    raise ModelError(f"search reads accumulator {r} word {word} unwritten")
                if value > best:
                    best = value
                    best_word = word
                    best_ref = r
        outcome = {"index": index, "mode": mode, "value": best, "offset": best_word,
                   "reference": best_ref, "detected": best >= self.threshold}
        self.searches.append(outcome)
        if not outcome["detected"]:
            self.fails = (self.fails + 1) & MASK16
            self.first = (index + 2) % 256
            self.mode = None
            return None
        start = (best_word - best_ref * slot) % length
        guard = self.num_hyp // 2
        skip = ((start - guard) % length) * POSITION_STEP[mode]
        outcome["start"] = start
        outcome["skip"] = skip
        outcome["skip_after"] = (index + 2) % 256
        self.peak = (best_word & 0x1FF) | (best_ref << 16) | (1 << 31)
        self.peak_value = best
        self.tracking = True
        self.last = index
        self.skipped = 0
        return outcome

    def track_done(self, index):
        self.tracking = False
        self.first = (index + 2) % 256
        self.mode = None


# Tracking

class Tracking:
    def __init__(self, config):
        self.num_hyp = config.num_hyp
        self.settings = config
        self.active = False
        self.fails = 0

    def arm(self, settings):
        self.settings = settings

    def _slot(self, results, s):
        if not results.known[s].all():
            raise ModelError("tracking reads unwritten samples")
        re = results.re[s, s]
        im = results.im[s, s]
        mags = [magnitude(re[h], im[h]) for h in range(self.num_hyp)]
        peak = mags.index(max(mags))
        centre = min(max(peak, 1), self.num_hyp - 2)
        a = mags[centre - 1]
        b = mags[centre]
        c = mags[centre + 1]
        den = 2 * (2 * b - a - c)
        num = c - a
        frac = 0
        if den > 0:
            frac = min(64, abs(num) * 128 // den)
            if num < 0:
                frac = -frac
        time = centre * 128 + frac
        z = (int(re[peak]) >> 10, int(im[peak]) >> 10)
        return {"peak": peak, "time": time, "z": z, "magnitude": mags[peak], "magnitudes": mags}

    def take(self, symbol, results):
        if not self.active:
            if not symbol.aligned:
                return None
            self.active = True
            self.number = 0
            self.previous = None
            self.found = False
            self.bytes = []
            self.pattern = self.settings.sfd_pattern
            self.payload_bytes = 4 * self.settings.payload_words
            self.wait = self.settings.sfd_wait

        slots = [self._slot(results, s) for s in range(4)]
        times = [slot["time"] for slot in slots]
        arrival = to_signed(sum(times) >> 2, 16)
        offset = to_signed((times[0] + times[2]) - (times[1] + times[3]), 16)
        value = 0
        if self.previous is not None:
            for s in range(4):
                value |= dibit(slots[s]["z"], self.previous[s]) << (2 * s)

        # frame progress
        reference = self.number == 0
        is_sfd = False
        is_payload = False
        word = None
        end = None
        if reference:
            if self.wait == 0:
                end = "timeout"
        elif not self.found:
            if value == self.pattern:
                self.found = True
                is_sfd = True
            elif self.number >= self.wait:
                end = "timeout"
        else:
            is_payload = True
            self.bytes.append(value)
            if len(self.bytes) % 4 == 0:
                packed = self.bytes[-4:]
                word = packed[0] | packed[1] << 8 | packed[2] << 16 | packed[3] << 24
            if len(self.bytes) == self.payload_bytes:
                end = "frame"

        magnitude_sum = sum(slot["magnitude"] for slot in slots)
        record = (
            (self.number & MASK16) | symbol.mode << 16 | int(symbol.switched) << 17
            | int(is_sfd) << 18 | int(is_payload) << 19 | int(reference) << 20 | value << 24,
            symbol.start & MASK32,
            (arrival & MASK16) | (offset & MASK16) << 16,
            magnitude_sum & 0x7FFFFFF,
        )
        detail = {"index": symbol.index, "number": self.number, "byte": value, "slots": slots,
                  "arrival": arrival, "offset": offset, "start": symbol.start, "mode": symbol.mode,
                  "switched": symbol.switched, "sfd": is_sfd, "payload": is_payload}

        self.previous = [slot["z"] for slot in slots]
        self.number += 1
        if end == "timeout":
            self.fails = (self.fails + 1) & MASK16
        if end is not None:
            self.active = False
        last = word is not None and end == "frame"
        return {"record": record, "word": word, "last": last, "end": end, "detail": detail}

    def cut(self):
        # A flush ends the frame. Once a payload word is out, the core writes a closing word of
        # zero with the last and cut flags, so that the stream still ends the frame.
        closing = None
        if self.active and len(self.bytes) >= 4:
            closing = (0, True, True)
        self.active = False
        return closing


# Receiver

@dataclass
class Outcome:
    records: list = field(default_factory=list)
    # (word, last, cut) in stream order
    payload: list = field(default_factory=list)
    status: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    tracked: list = field(default_factory=list)
    searches: list = field(default_factory=list)
    frames_done: list = field(default_factory=list)
    sample_count: int = 0
    late_requests: int = 0
    carried_starts: int = 0


class Receiver:
    def __init__(self, ref_re, ref_im, config):
        self.ref_re = np.asarray(ref_re, np.int64)
        self.ref_im = np.asarray(ref_im, np.int64)
        if self.ref_re.shape != (4, REFERENCE_TAPS) or self.ref_im.shape != (4, REFERENCE_TAPS):
            raise ModelError("reference table must be 4 x 80")
        if min(self.ref_re.min(), self.ref_im.min()) < -32 or max(self.ref_re.max(), self.ref_im.max()) > 31:
            raise ModelError("reference taps must be 6-bit signed")
        self.config = replace(config)
        self.derotator = Derotator(config.freq_step)
        self.capture = Capture()
        self.acquisition = Acquisition(self.config)
        self.tracking = Tracking(self.config)
        self.count = 0
        self.crc = MASK32
        self.slot_cycles = 0
        self.stopped = False
        self.outcome = Outcome()

    # A write between two samples: FREQ_STEP steps the phase from the next sample on, the
    # other fields wait for the next acquisition.
    def write(self, name, value):
        if name not in WRITABLE:
            raise ModelError(f"{name} is not a configuration field")
        value &= WRITABLE[name]
        setattr(self.config, name, value)
        if name == "freq_step":
            self.derotator.step = value

    def take(self, rate, xi, xq):
        if self.stopped:
            raise ModelError("the model does not follow the receiver after a flush")
        self.count = (self.count + 1) & MASK32
        self.crc = crc_sample(self.crc, sample_word(xi, xq))
        yi, yq = self.derotator.rotate(xi, xq, rate)
        symbol = self.capture.take(rate, yi, yq)
        if symbol is not None:
            self.process(symbol)

    def process(self, symbol):
        window, tag = self.acquisition.start(symbol.index, symbol.mode)
        results = correlate(symbol, window, self.ref_re, self.ref_im, self.config.num_hyp)
        self.slot_cycles = max(self.slot_cycles, 2 * TAP_COUNT[symbol.mode])
        trace = {"index": symbol.index, "mode": symbol.mode, "switched": symbol.switched,
                 "aligned": symbol.aligned, "start": symbol.start, "count": symbol.count,
                 "handover": symbol.handover, "window": window, "tag": tag,
                 "largest_result": int(max(np.abs(results.re).max(), np.abs(results.im).max()))}
        self.outcome.symbols.append(trace)

        role = tag & 3
        if role in (ROLE_WRITE, ROLE_ADD):
            self.acquisition.accumulate(symbol, window, tag, results)
            if tag & TAG_LAST:
                found = self.acquisition.search(symbol.index)
                if found is not None:
                    self.capture.request_skip(found["skip_after"], found["skip"])
                    self.tracking.arm(self.acquisition.taken)
        elif role == ROLE_TRACK:
            step = self.tracking.take(symbol, results)
            if step is None:
                return
            self.outcome.records.append(step["record"])
            self.outcome.tracked.append(step["detail"])
            if step["word"] is not None:
                self.outcome.payload.append((step["word"], step["last"], False))
            if step["end"] == "frame":
                self.outcome.frames_done.append(symbol.handover)
            if step["end"] is not None:
                self.acquisition.track_done(symbol.index)

    # Payload side of a flush (RX_EN cleared, or rst_adc_n alone) after the samples taken.
    # Capture and acquisition restart in a way that the model does not follow, so no sample
    # may come after it. Resets that empty the payload buffer act by timing and are left to
    # the testbench.
    def flush(self):
        closing = self.tracking.cut()
        if closing is not None:
            self.outcome.payload.append(closing)
        self.stopped = True

    def status(self):
        fails = (self.tracking.fails & MASK16) << 16 | (self.acquisition.fails & MASK16)
        return [self.count, self.crc, self.acquisition.peak, self.acquisition.peak_value,
                self.slot_cycles, fails]

    def finish(self):
        outcome = self.outcome
        outcome.status = self.status()
        outcome.searches = list(self.acquisition.searches)
        outcome.sample_count = self.count
        outcome.late_requests = self.capture.late_requests
        outcome.carried_starts = self.capture.carried_starts
        return outcome


# Payload buffer and stream

PAYLOAD_BUFFER_WORDS = 256


class PayloadBuffer:
    """The 256-word payload buffer between the core and the stream, with the closing word.

    Words come in the order that the receiver produces them and leave as the testbench takes
    them, so the outcome depends on when the testbench's pay_ready lets words go. The caller
    interleaves write, take and the resets in that order. A word taken is (word, last, cut)."""

    def __init__(self):
        self.words = []
        self.taken = []
        self.drops = 0
        self.closing = False
        self.frame_written = False
        self.open = False

    @property
    def full(self):
        return len(self.words) >= PAYLOAD_BUFFER_WORDS

    def _close(self):
        if self.closing and not self.full:
            self.words.append((0, True, True))
            self.closing = False

    def write(self, word, last):
        # A word that meets a full buffer or a waiting closing word is dropped and counted. A frame
        # whose last word is dropped after some of its words were kept gets a closing word.
        if self.full or self.closing:
            self.drops = (self.drops + 1) & MASK16
            if last and self.frame_written:
                self.closing = True
        else:
            self.words.append((word, last, False))
            self.frame_written = True
        if last:
            self.frame_written = False
        self._close()

    def flush(self):
        # A frame ended early after some of its words were kept
        if self.frame_written:
            self.closing = True
        self.frame_written = False
        self._close()

    def take(self, count=None):
        count = len(self.words) if count is None else count
        if count > len(self.words):
            raise ModelError(f"{count} words taken, {len(self.words)} buffered")
        for _ in range(count):
            word = self.words.pop(0)
            self.taken.append(word)
            self.open = not word[1]
            self._close()

    def core_reset(self):
        # The word on offer stays and closes its frame; with nothing on offer an open frame gets
        # a closing word of zero. PAY_DROPS clears with the core.
        if self.words:
            word, last, cut = self.words[0]
            self.words = [(word, True, cut or not last)]
        elif self.open:
            self.words = [(0, True, True)]
        self.closing = False
        self.frame_written = False
        self.drops = 0

    def fabric_reset(self):
        # The stream withdraws its word and the receiver's own reset ends an open frame. PAY_DROPS is
        # the core's count and stays. The model leaves out the discard of a frame whose payload is
        # in progress at the clear.
        self.words = []
        self.open = False
        self.closing = False
        self.frame_written = False


def run(samples, ref_re, ref_im, config, writes=()):
    """Writes are (sample, field, value), each applied before that sample is taken."""
    pending = sorted(writes, key=lambda write: write[0])
    if pending and not (0 <= pending[0][0] and pending[-1][0] <= len(samples)):
        raise ModelError("a write lies outside the samples")
    receiver = Receiver(ref_re, ref_im, config)
    for k, (rate, xi, xq) in enumerate(samples):
        while pending and pending[0][0] == k:
            receiver.write(*pending.pop(0)[1:])
        receiver.take(rate, xi, xq)
    for _, name, value in pending:
        receiver.write(name, value)
    return receiver.finish()
