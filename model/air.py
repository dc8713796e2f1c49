"""Transmitter and channel that produce the front-end samples of a test case."""

from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 64e6
CHIRP_SAMPLES = 80
SLOT_SAMPLES = 96
SYMBOL_SAMPLES = 384
SWEEP = 12e6
BAND_CENTRE = (-7e6, -7e6, 7e6, 7e6)
CHIRP_DIRECTION = (1, -1, 1, -1)
REFERENCE_AMPLITUDE = 31
QUARTER_TURNS = {0: 0, 1: 1, 3: 2, 2: 3}


def chirp(reference, t):
    seconds = np.asarray(t, float) / SAMPLE_RATE
    duration = CHIRP_SAMPLES / SAMPLE_RATE
    slope = CHIRP_DIRECTION[reference] * SWEEP / duration
    start = BAND_CENTRE[reference] - CHIRP_DIRECTION[reference] * SWEEP / 2
    return np.exp(2j * np.pi * (start * seconds + slope * seconds ** 2 / 2))


def reference_table():
    taps = np.arange(CHIRP_SAMPLES)
    ref_re = np.zeros((4, CHIRP_SAMPLES), np.int64)
    ref_im = np.zeros((4, CHIRP_SAMPLES), np.int64)
    for r in range(4):
        wave = REFERENCE_AMPLITUDE * chirp(r, taps)
        ref_re[r] = np.clip(np.rint(wave.real), -32, 31)
        ref_im[r] = np.clip(np.rint(wave.imag), -32, 31)
    return ref_re, ref_im


def frequency_step(offset_hz):
    return int(round(offset_hz / SAMPLE_RATE * (1 << 24))) & 0xFFFFFF


@dataclass
class Frame:
    preamble: int
    sfd: int
    payload: list
    gains: tuple = (800.0, 800.0, 800.0, 800.0)
    seed: int = 0

    def symbol_bytes(self):
        return [0] * self.preamble + [self.sfd] + list(self.payload)

    def slot_phases(self):
        rng = np.random.default_rng([self.seed, 1])
        start = rng.uniform(0, 2 * np.pi, 4)
        turns = np.zeros(4)
        phases = []
        for value in self.symbol_bytes():
            for r in range(4):
                turns[r] += QUARTER_TURNS[(value >> (2 * r)) & 3]
            phases.append(start + turns * np.pi / 2)
        return np.array(phases)


@dataclass
class Channel:
    delay: float
    carrier_offset: float = 49e3
    noise: float = 16.0
    seed: int = 0

    def carrier_phase(self):
        return np.random.default_rng([self.seed, 2]).uniform(0, 2 * np.pi)


def air_signal(frame, channel, positions):
    phases = frame.slot_phases()
    gains = np.asarray(frame.gains, float)
    elapsed = np.asarray(positions, float) - channel.delay
    symbol = np.floor(elapsed / SYMBOL_SAMPLES).astype(np.int64)
    within = elapsed - symbol * SYMBOL_SAMPLES
    slot = np.minimum(np.floor(within / SLOT_SAMPLES).astype(np.int64), 3)
    t = within - slot * SLOT_SAMPLES
    active = (symbol >= 0) & (symbol < len(phases)) & (t < CHIRP_SAMPLES)
    signal = np.zeros(len(elapsed), complex)
    for r in range(4):
        pick = active & (slot == r)
        if not pick.any():
            continue
        phase = phases[symbol[pick], r]
        signal[pick] = gains[r] * np.exp(1j * phase) * chirp(r, t[pick])
    return signal


def schedule(length, switches, initial_rate):
    positions = []
    rates = []
    pending = sorted(switches)
    rate = initial_rate
    position = 0
    while position < length:
        while pending and position >= pending[0][0]:
            rate = pending.pop(0)[1]
        positions.append(position)
        rates.append(rate)
        position += 2 if rate else 1
    return np.array(positions, np.int64), np.array(rates, np.int64)


def receive(frame, channel, length, switches=(), initial_rate=0):
    positions, rates = schedule(length, switches, initial_rate)

    # noise is drawn per 64 MHz position so that every rate plan sees the same air
    rng = np.random.default_rng([channel.seed, 3])
    noise = rng.normal(0, channel.noise, (length, 2))
    carrier = np.exp(1j * (2 * np.pi * channel.carrier_offset * positions / SAMPLE_RATE
                           + channel.carrier_phase()))
    signal = air_signal(frame, channel, positions) * carrier
    signal += noise[positions, 0] + 1j * noise[positions, 1]

    # 12-bit converter
    i = np.clip(np.rint(signal.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.rint(signal.imag), -2048, 2047).astype(np.int64)
    return [(int(r), int(a), int(b)) for r, a, b in zip(rates, i, q)], positions


def frame_length(frame, channel):
    return int(np.ceil(channel.delay)) + SYMBOL_SAMPLES * len(frame.symbol_bytes())
