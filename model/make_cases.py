#!/usr/bin/env python3
import textwrap
from dataclasses import dataclass, replace
from pathlib import Path
from typing import Optional

import numpy as np

import bsync_model
import burst

LANES = 16
SIGMA = 4.0
EDGE_MARGIN = 0.01
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Plan:
    length: int
    position: Optional[int] = None
    hypothesis: Optional[int] = None
    phase: Optional[float] = None
    offset: Optional[float] = None
    amplitude: Optional[float] = None
    pattern_set: int = 0
    threshold: int = 40
    kp: int = 1
    ki: int = 8
    edge: bool = False           # noise redrawn until it sits just under its own threshold
    other_sign: bool = False     # the next pass opens with the other I sign in the winning lane


@dataclass
class Case:
    name: str
    seed: int
    purpose: str
    plans: list


def full(length, *positions):
    return [Plan(length, position) for position in positions]


CASES = [
    Case("single", 101,
         "One burst in a full capture, with noise before the sync, then a weak burst in a short "
         "capture. The weak burst's correlation peak is small enough that the derotator scale "
         "takes it with a shift of 7. A noise capture too short for any search position follows, "
         "then a burst strong enough to clip the derotated observations at both ends. The last "
         "two bursts are offset by -0.22 sample under LOOP settings that leave the loop nearly "
         "open, so that the integrator saturates at both ends in the first and the phase "
         "accumulator at its lower end in the second.",
         [Plan(4096, 137, hypothesis=1, phase=1.1, offset=0.08, amplitude=90.0),
          Plan(1500, 120, hypothesis=2, phase=1.2, offset=0.03, amplitude=8.0),
          Plan(100),
          Plan(2000, 50, hypothesis=1, phase=0.7, offset=0.0, amplitude=170.0),
          Plan(4096, 40, hypothesis=0, phase=2.0, offset=-0.22, amplitude=150.0, kp=15, ki=15),
          Plan(4096, 40, hypothesis=0, phase=2.0, offset=-0.22, amplitude=150.0, kp=15, ki=11)]),
    Case("sustained", 102,
         "Back-to-back full captures at the peak rate, with every hypothesis and the first "
         "and last search positions. Its activity drives the power analysis.",
         [Plan(4096, 0, hypothesis=0), Plan(4096, 511, hypothesis=1), Plan(4096, 250, hypothesis=2),
          Plan(4096, 37, hypothesis=3), Plan(4096, 400, hypothesis=1)]),
    Case("noburst", 103,
         "A noise-only capture gives a lone header, and the next capture is detected as usual. "
         "A short noise capture follows whose detection statistic lies within 1% under the "
         "threshold that the testbench writes before it, so that any error in a magnitude or "
         "in the noise sum can flip the decision. The testbench rewrites set 1 over the ring "
         "while that capture is searched with set 0.",
         [Plan(4096), Plan(4096, 220), Plan(700, edge=True)]),
    Case("short_stale", 104,
         "A short noise capture lands in half A over the stale sync of capture 0 and must not be "
         "detected. The full capture after it arrives at the peak rate and must wait for a free half.",
         [Plan(4096, 400), Plan(4096, 60), Plan(300), Plan(4096, 200)]),
    Case("overlong", 105,
         "Captures longer than 4096 samples are ended at 4096 and flagged. The flag is in the trailer "
         "of a detected burst and in the lone header otherwise. A short capture follows with a burst "
         "at index 6 of its pass. The pass after the winning one starts with the other sign of I in "
         "that lane, so a sign flag that the running best takes late turns the derotation the wrong "
         "way.",
         [Plan(4500, 100), Plan(5000), Plan(4096, 300),
          Plan(1000, 470, hypothesis=3, phase=0.42, offset=0.02, amplitude=90.0, other_sign=True)]),
    Case("backpressure", 106,
         "Full captures under random m_axis_tready and a long stall of the output.",
         full(4096, 10, 300, 450, 5)),
    Case("slow_input", 107,
         "Refinement that follows a slow input. The testbench sends capture 0 at one sample every "
         "8 cycles and capture 1 at one sample every 5 cycles. It holds sample 1001 of capture 0 "
         "until the write of that sample takes bank 0 in the cycle in which the first refinement "
         "read asks for it, so that read waits a cycle.",
         [Plan(4096, 0), Plan(2000, 20)]),
    Case("ring", 108,
         "Pattern set swap. Set 1 holds the references of set 0 rotated by one hypothesis, so the "
         "reported hypothesis shows the set that was searched.",
         [Plan(4096, 150, pattern_set=0), Plan(4096, 150, pattern_set=1), Plan(4096, 90, pattern_set=1)]),
    Case("core_reset", 109, "Core reset in mid-traffic.", full(4096, 80, 260, 470)),
    Case("ring_reset", 110, "Ring reset in mid-traffic.", full(4096, 80, 260, 470)),
    Case("tap", 111, "TAP reset and TAP access in mid-traffic.", full(4096, 80, 260, 470)),
    Case("mbist", 112, "Memory BIST started in mid-traffic.", full(4096, 80, 260, 470)),
]


# PARAMETERS

def settle(plan, rng):
    # Drawn values are rounded so that the table in the README reproduces the case exactly.
    if plan.position is None:
        return plan
    hypothesis = plan.hypothesis if plan.hypothesis is not None else int(rng.integers(4))
    phase = plan.phase if plan.phase is not None else round(float(rng.uniform(0, 2 * np.pi)), 2)
    offset = plan.offset if plan.offset is not None else round(float(rng.uniform(-0.1, 0.1)), 3)
    amplitude = plan.amplitude if plan.amplitude is not None else round(float(rng.uniform(80, 100)), 1)
    return replace(plan, hypothesis=hypothesis, phase=phase, offset=offset, amplitude=amplitude)


# EDGE OF THE THRESHOLD

def edge_capture(plan, rng, sync, references):
    # The threshold is the smallest that leaves the capture undetected.
    while True:
        real, imag, symbols = burst.capture(plan.length, rng, sync, sigma=SIGMA)
        found = bsync_model.search(bsync_model.Capture(real, imag, plan.length, False), references)
        value = 8 * found.magnitude * found.count
        threshold = -(-value // found.total)
        if threshold * found.total - value < EDGE_MARGIN * threshold * found.total and threshold < 256:
            return real, imag, symbols, threshold


# SIGN OF THE NEXT PASS
# The running best takes the winning lane's I sign three cycles after the pass ends, when the lane
# already holds the first three products of the next pass. A case that needs the two signs to
# differ is checked here, so that a change of seed or stimulus cannot lose the property.

NEXT_PASS_PRODUCTS = 3


def next_pass_sum(capture, references, position, hypothesis):
    ref_real, ref_imag = references
    base = position - position % LANES
    lane = position % LANES
    if hypothesis < 3:
        start, following = base + lane, hypothesis + 1
    else:
        start, following = base + LANES + lane, 0
    if start >= bsync_model.POSITIONS:
        raise ValueError("the winning pass is the last of its search")
    span = slice(start, start + NEXT_PASS_PRODUCTS)
    return int(capture.real[span] @ ref_real[following, :NEXT_PASS_PRODUCTS]
               + capture.imag[span] @ ref_imag[following, :NEXT_PASS_PRODUCTS])


def check_other_sign(case, number, result, references):
    found = result.search
    if not found.detected:
        raise ValueError("%s capture %d: not detected" % (case.name, number))
    partial = next_pass_sum(result.capture, references, found.position, found.hypothesis)
    if (partial < 0) == (found.correlation[0] < 0):
        raise ValueError("%s capture %d: I %d and next pass %d have the same sign"
                         % (case.name, number, found.correlation[0], partial))


# FILES

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def build(case, sync, pattern_sets):
    rng = np.random.default_rng(case.seed)
    plans = [settle(plan, rng) for plan in case.plans]

    references = [bsync_model.unpack_set(words) for words in pattern_sets]
    stream = []
    for number, plan in enumerate(plans):
        if plan.edge:
            real, imag, _, threshold = edge_capture(plan, rng, sync, references[plan.pattern_set])
            plans[number] = plan = replace(plan, threshold=threshold)
        else:
            real, imag, _ = burst.capture(plan.length, rng, sync, plan.position,
                                          plan.hypothesis or 0, plan.phase or 0.0,
                                          plan.offset or 0.0, plan.amplitude or 0.0, SIGMA)
        data = burst.tdata(real, imag)
        stream += [(word, n == len(data) - 1) for n, word in enumerate(data)]

    registers = [bsync_model.Registers(threshold=plan.threshold, kp=plan.kp, ki=plan.ki,
                                       pattern_set=plan.pattern_set)
                 for plan in plans]
    results = bsync_model.run(stream, pattern_sets, registers, LANES)
    words = [word for result in results for word in result.words]
    for number, (plan, result) in enumerate(zip(plans, results)):
        if plan.other_sign:
            check_other_sign(case, number, result, references[plan.pattern_set])

    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "samples.hex", ["%X%04X" % (last, data) for data, last in stream])
    for number, words_of_set in enumerate(pattern_sets):
        write_lines(folder / ("pattern%d.hex" % number), ["%08X" % word for word in words_of_set])
    write_lines(folder / "expected.hex",
                ["%X%08X" % (2 * tuser + tlast, data) for tuser, tlast, data in words])
    counts = [len(stream), len(words), len(plans)] + [plan.length for plan in plans]
    write_lines(folder / "counts.hex", ["%08X" % count for count in counts])
    write_lines(folder / "thresholds.hex", ["%02X" % plan.threshold for plan in plans])
    write_lines(folder / "loops.hex", ["%04X" % (plan.ki << 8 | plan.kp) for plan in plans])
    return plans, results


# README

README_HEAD = """\
Test cases
==========

Each folder holds the stimulus of one testbench run and the reference model's expected
output for it. ``python3 model/make_cases.py`` writes every folder and this file from fixed
seeds, so a rerun gives the same files.

Files
-----

Every file is read with ``$readmemh``, one hex word per line and no comment lines.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - word
   * - ``samples.hex``
     - one per input sample, captures back to back
     - 5 digits, ``{{3'b0, tlast, tdata[15:0]}}`` with ``tdata`` = ``{{Q[7:0], I[7:0]}}``
   * - ``pattern0.hex``, ``pattern1.hex``
     - 128
     - 8 digits, reference word 0 to 127 of set 0 and set 1
   * - ``expected.hex``
     - one per output word
     - 9 digits, ``{{2'b0, tuser, tlast, tdata[31:0]}}``
   * - ``counts.hex``
     - 3 plus one per capture
     - 8 digits: input samples, expected words, captures, then the length of each capture
       as sent, dropped samples included
   * - ``thresholds.hex``
     - one per capture
     - 2 digits, the ``THRESHOLD`` value of the capture's search
   * - ``loops.hex``
     - one per capture
     - 4 digits, the ``LOOP`` value of the capture's search and refinement

Stimulus
--------

- Every burst starts with the same 64-symbol sync pattern (seed {sync_seed}) and carries random
  payload up to the end of its capture. The bursts are quaternary 1REC CPM with h = 4/16, 5/16.
- A burst planted at position p with hypothesis h (sample phase s, index phase q) and timing
  offset tau has the boundary before its symbol k at sample p + 2k - s/2 + tau. Its sync starts
  on index q. A timing loop that has converged therefore ends near d = 256 tau.
- I and Q carry Gaussian noise of sigma {sigma:g} each and are rounded and saturated to 8 bits.
  Samples before the burst are noise only.
- The references are the sync waveform at amplitude {ref_amplitude}, rounded to 4 bits. Set 1 holds
  the references of set 0 rotated by one hypothesis (hypothesis h of set 1 is hypothesis
  (h + 1) mod 4 of set 0) in every case.
- Registers keep their reset values (``THRESHOLD`` 40, ``LOOP`` KP 1 and KI 8), and
  ``LANES`` = {lanes}, except where the tables give another threshold T or loop shifts KP and
  KI. The pattern set of each search is given in the tables.
- An edge capture is noise only, redrawn until its statistic 8 m N / S (best magnitude m, N
  candidates, magnitude sum S) lies less than {edge_percent:g}% under the smallest threshold T that
  leaves it undetected.
- The testbench writes ``THRESHOLD`` and ``LOOP`` before each capture whose T, KP or KI differs
  from the reset value, while the block is idle.

Expected output
---------------

The expected words assume a run without a reset or an MBIST, with sequence numbers from 0 at
the first capture of the case. A core reset or an MBIST restarts the sequence at 0, so the
testbench renumbers or skips the packets around one. The tables give the model's result for
each capture (pos and hyp as reported, payload symbols and the final timing offset d from the
trailer). Phases are in radians and offsets in samples.

Cases
-----
"""


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def case_entry(case, plans, results):
    rows = [["capture", "samples", "planted at", "planted hyp", "phase", "offset", "amplitude",
             "set", "T", "KP", "KI", "detected", "pos", "hyp", "payload", "d"]]
    for number, (plan, result) in enumerate(zip(plans, results)):
        found = result.search
        planted = ["-"] * 5
        if plan.position is not None:
            planted = [str(plan.position), str(plan.hypothesis), "%g" % plan.phase,
                       "%+g" % plan.offset, "%g" % plan.amplitude]
        outcome = [str(int(found.detected)), str(found.position), str(found.hypothesis), "-", "-"]
        if found.detected:
            outcome[3:] = [str(len(result.refinement.payload)), str(result.refinement.offset)]
        rows.append([str(number), str(plan.length)] + planted
                    + [str(plan.pattern_set), str(plan.threshold), str(plan.kp), str(plan.ki)]
                    + outcome)

    heading = [case.name, "~" * len(case.name), ""]
    text = textwrap.wrap("%s Generated by model/make_cases.py with seed %d." % (case.purpose, case.seed), 92)
    return heading + text + [""] + simple_table(rows) + [""]


def main():
    sync = burst.sync_pattern()
    set0 = burst.reference_words(sync)
    set1 = burst.reference_words(sync, order=(1, 2, 3, 0))

    readme = README_HEAD.format(sync_seed=burst.SYNC_SEED, sigma=SIGMA,
                                ref_amplitude=burst.REFERENCE_AMPLITUDE, lanes=LANES,
                                edge_percent=100 * EDGE_MARGIN).splitlines()
    for case in CASES:
        plans, results = build(case, sync, [set0, set1])
        readme += [""] + case_entry(case, plans, results)[:-1]
        summary = " ".join("%s%d/%d" % ("D" if r.search.detected else "-", r.search.position,
                                          r.search.hypothesis) for r in results)
        print("%-13s %s" % (case.name, summary))
    write_lines(CASES_DIR / "README.rst", readme)


if __name__ == "__main__":
    main()
