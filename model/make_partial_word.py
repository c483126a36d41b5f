#!/usr/bin/env python3
import textwrap
from pathlib import Path

import numpy as np

import bsync_model
import burst
from make_cases import LANES, SIGMA, simple_table, write_lines

SEED = 201
FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases" / "partial_word"

# BURST CAPTURE
BURST_LENGTH = 3000
BURST_POSITION = 180

# SHORT CAPTURES
# Set 1 holds one reference sample, so each short capture is detected at its spike with
# hypothesis 0, and its length fixes the payload.
SPIKE = (100, 0)
QUIET = 2
RANDOM = 60
SHORT = [(261, 126, 2), (205, 60, 7)]       # length, spike position, payload symbols


def one_sample_set():
    return [0x00000001] + [0] * (burst.WORDS_PER_SET - 1)


def short_capture(rng, length, position):
    real = np.concatenate((rng.integers(-QUIET, QUIET + 1, position), [SPIKE[0]],
                           rng.integers(-RANDOM, RANDOM + 1, length - position - 1)))
    imag = np.concatenate((rng.integers(-QUIET, QUIET + 1, position), [SPIKE[1]],
                           rng.integers(-RANDOM, RANDOM + 1, length - position - 1)))
    return real, imag


def main():
    rng = np.random.default_rng(SEED)
    sync = burst.sync_pattern()
    pattern_sets = [burst.reference_words(sync), one_sample_set()]

    # captures and settings
    captures = []
    hypothesis = int(rng.integers(4))
    phase = round(float(rng.uniform(0, 2 * np.pi)), 2)
    offset = round(float(rng.uniform(-0.1, 0.1)), 3)
    amplitude = round(float(rng.uniform(80, 100)), 1)
    real, imag, _ = burst.capture(BURST_LENGTH, rng, sync, BURST_POSITION, hypothesis, phase,
                                  offset, amplitude, SIGMA)
    captures.append((real, imag))
    registers = [bsync_model.Registers(threshold=40, pattern_set=0)]
    for length, position, _ in SHORT:
        captures.append(short_capture(rng, length, position))
        registers.append(bsync_model.Registers(threshold=0, pattern_set=1))

    stream = []
    for real, imag in captures:
        data = burst.tdata(real, imag)
        stream += [(word, n == len(data) - 1) for n, word in enumerate(data)]
    results = bsync_model.run(stream, pattern_sets, registers, LANES)

    # every short capture as planned
    for (length, position, payload), result in zip(SHORT, results[1:]):
        found = result.search
        if not found.detected or found.position != position or found.hypothesis != 0 \
                or len(result.refinement.payload) != payload:
            raise ValueError("short capture of %d samples gives position %d, hypothesis %d, %s"
                             % (length, found.position, found.hypothesis,
                                "%d payload symbols" % len(result.refinement.payload)
                                if found.detected else "no detection"))

    # files
    words = [word for result in results for word in result.words]
    FOLDER.mkdir(parents=True, exist_ok=True)
    write_lines(FOLDER / "samples.hex", ["%X%04X" % (last, data) for data, last in stream])
    for number, words_of_set in enumerate(pattern_sets):
        write_lines(FOLDER / ("pattern%d.hex" % number), ["%08X" % word for word in words_of_set])
    write_lines(FOLDER / "expected.hex",
                ["%X%08X" % (2 * tuser + tlast, data) for tuser, tlast, data in words])
    lengths = [len(real) for real, _ in captures]
    write_lines(FOLDER / "counts.hex",
                ["%08X" % count for count in [len(stream), len(words), len(captures)] + lengths])
    write_lines(FOLDER / "thresholds.hex", ["%02X" % setting.threshold for setting in registers])
    write_lines(FOLDER / "loops.hex", ["%04X" % (setting.ki << 8 | setting.kp) for setting in registers])

    # README
    rows = [["capture", "samples", "set", "T", "detected", "pos", "hyp", "payload", "decision words"]]
    for number, (setting, result) in enumerate(zip(registers, results)):
        found = result.search
        decisions = [data for tuser, tlast, data in result.words if not tuser and not tlast]
        shown = ", ".join("%08x" % data for data in decisions) if len(decisions) <= 2 \
            else "%d words" % len(decisions)
        rows.append([str(number), str(lengths[number]), str(setting.pattern_set), str(setting.threshold),
                     str(int(found.detected)), str(found.position), str(found.hypothesis),
                     str(len(result.refinement.payload)), shown])
    text = [
        "Partial decision words",
        "======================",
        "",
        *textwrap.wrap(
            "Stimulus of the partial decision words that the testbench run core_reset checks after "
            "its own captures, in the file formats of tests/cases. ``python3 "
            "model/make_partial_word.py`` writes this folder with seed %d." % SEED, 92),
        "",
        *textwrap.wrap(
            "Set 0 holds the sync references of tests/cases. Set 1 holds a single reference "
            "sample, I = 1 at sample 0 of hypothesis 0, and every other sample 0. Capture 0 is "
            "a burst at position %d with hypothesis %d, phase %g, offset %+g and amplitude %g. "
            "The short captures hold samples within +-%d up to a spike of (%d, %d) and samples "
            "within +-%d after it, so each is detected at its spike and its length fixes the "
            "payload." % (BURST_POSITION, hypothesis, phase, offset, amplitude, QUIET, SPIKE[0],
                          SPIKE[1], RANDOM), 92),
        "",
    ] + simple_table(rows)
    write_lines(FOLDER / "README.rst", text)
    for row in rows[1:]:
        print("  ".join(row))


if __name__ == "__main__":
    main()
