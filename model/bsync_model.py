import math
from dataclasses import dataclass

import numpy as np

LANES = 16
POSITIONS = 512
PATTERN_SAMPLES = 128
CAPTURE_LIMIT = 4096
SYNC_SYMBOLS = 64
SURVIVOR_LENGTH = 32
LOOP_LATENCY = 11
INDEX_STEP = (4, 5)

COS = [int(math.floor(31 * math.cos(math.pi * alpha / 16) + 0.5)) for alpha in range(32)]
SIN = [int(math.floor(31 * math.sin(math.pi * alpha / 16) + 0.5)) for alpha in range(32)]


@dataclass
class Registers:
    threshold: int = 40
    kp: int = 1
    ki: int = 8
    pattern_set: int = 0


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def nibble(value):
    return value - 16 if value & 8 else value


def larger(x, y):
    return wrap(x - y, 16) > 0


# REFERENCE WORDS

def unpack_set(words):
    real = np.zeros((4, PATTERN_SAMPLES), dtype=np.int64)
    imag = np.zeros((4, PATTERN_SAMPLES), dtype=np.int64)
    for w, word in enumerate(words):
        hypothesis = w >> 5
        for byte in range(4):
            n = 4 * (w & 31) + byte
            value = (word >> (8 * byte)) & 0xFF
            real[hypothesis, n] = nibble(value & 0xF)
            imag[hypothesis, n] = nibble(value >> 4)
    return real, imag


# CAPTURE FRAMING

@dataclass
class Capture:
    real: np.ndarray
    imag: np.ndarray
    given: int
    overflow: bool

    @property
    def length(self):
        return len(self.real)


def frame(stream):
    captures = []
    current = []
    for data, last in stream:
        current.append(data)
        if last:
            captures.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a capture")

    framed = []
    for samples in captures:
        kept = np.array(samples[:CAPTURE_LIMIT], dtype=np.int64)
        real = np.where(kept & 0x80, (kept & 0xFF) - 256, kept & 0xFF)
        imag = np.where(kept & 0x8000, ((kept >> 8) & 0xFF) - 256, (kept >> 8) & 0xFF)
        framed.append(Capture(real, imag, len(samples), len(samples) > CAPTURE_LIMIT))
    return framed


# SEARCH

@dataclass
class Search:
    detected: bool
    position: int
    hypothesis: int
    correlation: tuple
    magnitude: int
    total: int
    count: int


def visiting_order(lanes):
    order = []
    for group in range(-(-POSITIONS // lanes)):
        for hypothesis in range(4):
            for lane in range(lanes):
                order.append((group * lanes + lane, hypothesis))
    return order


def correlate(capture, ref_real, ref_imag, positions):
    padded = np.zeros(positions + PATTERN_SAMPLES, dtype=np.int64)
    span = min(capture.length, len(padded))
    x_real = padded.copy()
    x_imag = padded.copy()
    x_real[:span] = capture.real[:span]
    x_imag[:span] = capture.imag[:span]

    windows = np.lib.stride_tricks.sliding_window_view
    w_real = windows(x_real, PATTERN_SAMPLES)[:positions]
    w_imag = windows(x_imag, PATTERN_SAMPLES)[:positions]
    c_real = w_real @ ref_real.T + w_imag @ ref_imag.T
    c_imag = w_imag @ ref_real.T - w_real @ ref_imag.T
    return c_real, c_imag


def search(capture, reference_set, threshold=40, lanes=LANES):
    ref_real, ref_imag = reference_set
    valid = max(0, min(POSITIONS, capture.length - PATTERN_SAMPLES + 1))
    if valid == 0:
        return Search(False, 0, 0, (0, 0), 0, 0, 0)

    c_real, c_imag = correlate(capture, ref_real, ref_imag, valid)
    if max(np.abs(c_real).max(), np.abs(c_imag).max()) >= 1 << 19:
        raise OverflowError("correlation exceeds 20 bits")
    high = np.maximum(np.abs(c_real), np.abs(c_imag))
    low = np.minimum(np.abs(c_real), np.abs(c_imag))
    magnitude = high + (low >> 1)

    best = None
    for position, hypothesis in visiting_order(lanes):
        if position >= valid:
            continue
        if best is None or magnitude[position, hypothesis] > magnitude[best]:
            best = (position, hypothesis)

    total = int(magnitude.sum())
    count = 4 * valid
    m_best = int(magnitude[best])
    detected = 8 * m_best * count > threshold * total
    correlation = (int(c_real[best]), int(c_imag[best]))
    return Search(detected, best[0], best[1], correlation, m_best, total, count)


# REFINEMENT

def interpolate(taps, mu):
    t0, t1, t2, t3 = taps
    w3 = -t0 + 3 * t1 - 3 * t2 + t3
    w2 = 3 * (t0 - 2 * t1 + t2)
    w1 = -2 * t0 - 3 * t1 + 6 * t2 - t3
    w0 = 6 * t1
    v3 = (w3 * mu) >> 8
    v2 = ((v3 + w2) * mu) >> 8
    v1 = ((v2 + w1) * mu) >> 8
    return clamp((v1 + w0) >> 1, -512, 511)


def derotator(correlation):
    c_real, c_imag = correlation
    shift = 0
    while max(abs(c_real >> shift), abs(c_imag >> shift)) >= 64:
        shift += 1
    return c_real >> shift, c_imag >> shift


def step(index, symbol):
    return INDEX_STEP[index] * symbol


def projection(y, alpha):
    return (y[0] * COS[alpha] + y[1] * SIN[alpha]) >> 5


def pick(metrics, first, second):
    return second if larger(metrics[second], metrics[first]) else first


def best_state(metrics):
    pairs = [pick(metrics, 2 * n, 2 * n + 1) for n in range(4)]
    return pick(metrics, pick(metrics, pairs[0], pairs[1]), pick(metrics, pairs[2], pairs[3]))


@dataclass
class Refinement:
    symbols: list
    payload: list
    offset: int
    offsets: list


def refine(capture, search_result, kp=1, ki=8):
    p = search_result.position
    sample_phase = search_result.hypothesis & 1
    index_phase = search_result.hypothesis >> 1
    r_real = capture.real[p:].tolist()
    r_imag = capture.imag[p:].tolist()
    last = len(r_real) - 1
    symbol_count = max(0, (last - 2 + sample_phase) // 2)
    c_real, c_imag = derotator(search_result.correlation)

    def sample(i):
        return (r_real[i], r_imag[i]) if i >= 0 else (0, 0)

    def observation(k, d):
        j = 2 * k - sample_phase
        phi = 128 * sample_phase + d
        if phi >= 0:
            first, mu = j - 1, phi
        else:
            first, mu = j - 2, phi + 256
        taps = [sample(first + n) for n in range(4)]
        z_real = interpolate([t[0] for t in taps], mu)
        z_imag = interpolate([t[1] for t in taps], mu)
        y_real = clamp((z_real * c_real + z_imag * c_imag) >> 6, -512, 511)
        y_imag = clamp((z_imag * c_real - z_real * c_imag) >> 6, -512, 511)
        return y_real, y_imag

    # trellis start
    metrics = [0] + [-4096] * 7
    phases = list(range(8))
    survivors = [[] for _ in range(8)]
    decided = []

    # loop state
    integrator = 0
    accumulator = 0
    d_after = [0]
    observations = []

    for k in range(symbol_count):
        boundary = k + 1
        d = d_after[boundary - LOOP_LATENCY] if boundary > LOOP_LATENCY else 0
        y = observation(boundary, d)
        observations.append(y)
        index = (k + index_phase) % 2

        # add compare select
        new_metrics = [0] * 8
        new_phases = [0] * 8
        new_survivors = [None] * 8
        for v in range(8):
            candidates = []
            for code in range(4):
                a = 2 * code - 3
                u = (v - step(index, a)) % 8
                alpha = (phases[u] + step(index, a)) % 32
                candidates.append((wrap(metrics[u] + projection(y, alpha), 16), u, alpha))
            sums = [candidate[0] for candidate in candidates]
            code = pick(sums, pick(sums, 0, 1), pick(sums, 2, 3))
            new_metrics[v], u, new_phases[v] = candidates[code]
            new_survivors[v] = (survivors[u] + [code])[-SURVIVOR_LENGTH:]
        metrics, phases, survivors = new_metrics, new_phases, new_survivors
        best = best_state(metrics)

        # register exchange output
        if k >= SURVIVOR_LENGTH - 1:
            decided.append(survivors[best][0])

        # timing detector and loop filter
        if k >= 1:
            a = 2 * survivors[best][-1] - 3
            previous = 2 * survivors[best][-2] - 3
            theta = (phases[best] - step(index, a)) % 32
            y_boundary = observations[k - 1]
            error = (a + previous) * ((y_boundary[0] * SIN[theta] - y_boundary[1] * COS[theta]) >> 5)
            integrator = saturate(integrator + error, 16)
            accumulator = saturate(accumulator + (error >> kp) + (integrator >> ki), 12)
            d_after.append(accumulator >> 4)

    # flush
    if symbol_count:
        remaining = survivors[best][1:] if symbol_count >= SURVIVOR_LENGTH else survivors[best]
        decided.extend(remaining)

    final = d_after[symbol_count - LOOP_LATENCY] if symbol_count > LOOP_LATENCY else 0
    symbols = [2 * code - 3 for code in decided]
    return Refinement(symbols, decided[SYNC_SYMBOLS:], final, d_after)


# OUTPUT WORDS

def header_word(detected, overflow, hypothesis, position, sequence):
    return (int(detected) | (int(overflow and not detected) << 1) | (hypothesis << 2)
            | (position << 4) | ((sequence & 0xFF) << 16))


def decision_words(codes):
    words = []
    for start in range(0, len(codes), 16):
        word = 0
        for i, code in enumerate(codes[start:start + 16]):
            word |= code << (2 * i)
        words.append(word)
    return words


def trailer_word(offset, overflow, count):
    return (offset & 0xFF) | (int(overflow) << 8) | (count << 9)


@dataclass
class Result:
    capture: Capture
    search: Search
    refinement: Refinement
    words: list


def run(stream, pattern_sets, registers=None, lanes=LANES):
    references = [unpack_set(words) for words in pattern_sets]
    results = []
    for sequence, capture in enumerate(frame(stream)):
        setting = registers[sequence] if registers else Registers()
        found = search(capture, references[setting.pattern_set], setting.threshold, lanes)
        header = header_word(found.detected, capture.overflow, found.hypothesis, found.position,
                             sequence)
        refinement = None
        if found.detected:
            refinement = refine(capture, found, setting.kp, setting.ki)
            words = [(1, 0, header)]
            words += [(0, 0, word) for word in decision_words(refinement.payload)]
            words.append((0, 1, trailer_word(refinement.offset, capture.overflow,
                                             len(refinement.payload))))
        else:
            words = [(1, 1, header)]
        results.append(Result(capture, found, refinement, words))
    return results
