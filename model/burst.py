import math

import numpy as np

SYMBOLS = (-3, -1, 1, 3)
INDEX_STEP = (4, 5)  # phase step per unit of symbol value, in pi/16
SYNC_SYMBOLS = 64
SYNC_SEED = 4096
REFERENCE_AMPLITUDE = 7
WORDS_PER_SET = 128


def round_half_up(values):
    return np.floor(np.asarray(values, dtype=float) + 0.5).astype(np.int64)


def sync_pattern():
    rng = np.random.default_rng(SYNC_SEED)
    return rng.choice(SYMBOLS, SYNC_SYMBOLS)


# CPM PHASE

def phase_track(symbols, index_phase, times):
    symbols = np.asarray(symbols, dtype=np.int64)
    steps = np.array([INDEX_STEP[(k + index_phase) % 2] for k in range(len(symbols))]) * symbols
    boundaries = np.concatenate(([0], np.cumsum(steps)))
    times = np.asarray(times, dtype=float)
    whole = np.floor(times).astype(np.int64)
    if whole.min() < 0 or whole.max() >= len(symbols):
        raise ValueError("time outside the burst")
    return boundaries[whole] + steps[whole] * (times - whole)


# REFERENCE WAVEFORMS

def reference(sync, hypothesis):
    sample_phase = hypothesis & 1
    index_phase = hypothesis >> 1
    times = np.arange(2 * len(sync)) / 2 + sample_phase / 4
    theta = np.pi * phase_track(sync, index_phase, times) / 16
    real = np.clip(round_half_up(REFERENCE_AMPLITUDE * np.cos(theta)), -8, 7)
    imag = np.clip(round_half_up(REFERENCE_AMPLITUDE * np.sin(theta)), -8, 7)
    return real, imag


def reference_words(sync, order=(0, 1, 2, 3)):
    words = []
    for slot in range(4):
        real, imag = reference(sync, order[slot])
        for group in range(32):
            word = 0
            for byte in range(4):
                n = 4 * group + byte
                word |= ((int(real[n]) & 0xF) | ((int(imag[n]) & 0xF) << 4)) << (8 * byte)
            words.append(word)
    return words


# CAPTURES

def capture(length, rng, sync, position=None, hypothesis=0, phase=0.0, offset=0.0,
            amplitude=90.0, sigma=4.0):
    noise = rng.normal(0.0, sigma, (2, length))
    real = noise[0].copy()
    imag = noise[1].copy()
    symbols = np.zeros(0, dtype=np.int64)

    if position is not None:
        sample_phase = hypothesis & 1
        index_phase = hypothesis >> 1
        times = (np.arange(length) - position + sample_phase / 2 - offset) / 2
        count = max(len(sync), int(math.floor(times.max())) + 1)
        payload = rng.choice(SYMBOLS, count - len(sync))
        symbols = np.concatenate((sync, payload))
        inside = times >= 0
        theta = np.pi * phase_track(symbols, index_phase, times[inside]) / 16 + phase
        real[inside] += amplitude * np.cos(theta)
        imag[inside] += amplitude * np.sin(theta)

    real = np.clip(round_half_up(real), -128, 127)
    imag = np.clip(round_half_up(imag), -128, 127)
    return real, imag, symbols


def tdata(real, imag):
    return [((int(q) & 0xFF) << 8) | (int(i) & 0xFF) for i, q in zip(real, imag)]
