import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bsync_model
import burst

SYNC = burst.sync_pattern()
REFERENCES = bsync_model.unpack_set(burst.reference_words(SYNC))


def planted(length, seed, **burst_options):
    rng = np.random.default_rng(seed)
    real, imag, symbols = burst.capture(length, rng, SYNC, **burst_options)
    capture = bsync_model.Capture(real, imag, length, False)
    return capture, symbols


def payload_errors(capture, symbols, found):
    refinement = bsync_model.refine(capture, found)
    decided = np.array(refinement.symbols[bsync_model.SYNC_SYMBOLS:])
    sent = symbols[bsync_model.SYNC_SYMBOLS:bsync_model.SYNC_SYMBOLS + len(decided)]
    return int(np.sum(decided != sent)), len(decided), refinement


def symbol_error_rate(sigma, captures=8, seed=500):
    errors = 0
    total = 0
    for n in range(captures):
        capture, symbols = planted(4096, seed + n, position=100 + 37 * n, hypothesis=n % 4,
                                   phase=0.8 * n, offset=0.02 * (n % 5) - 0.04, amplitude=90.0,
                                   sigma=sigma)
        found = bsync_model.search(capture, REFERENCES)
        if not found.detected:
            continue
        wrong, count, _ = payload_errors(capture, symbols, found)
        errors += wrong
        total += count
    return errors, total


class Search(unittest.TestCase):

    def test_planted_burst_found(self):
        for position in (0, 137, 511):
            for hypothesis in range(4):
                for offset in (-0.1, 0.1):
                    capture, _ = planted(4096, position + 7 * hypothesis, position=position,
                                         hypothesis=hypothesis, phase=1.1, offset=offset)
                    found = bsync_model.search(capture, REFERENCES)
                    self.assertTrue(found.detected)
                    self.assertEqual((found.position, found.hypothesis), (position, hypothesis))

    def test_noise_not_detected(self):
        for seed, length in enumerate([4096] * 12 + [300, 130, 127]):
            capture, _ = planted(length, 900 + seed)
            self.assertFalse(bsync_model.search(capture, REFERENCES).detected)

    def test_short_capture_reports_zero(self):
        capture, _ = planted(100, 3, position=0, hypothesis=3)
        found = bsync_model.search(capture, REFERENCES)
        self.assertEqual((found.detected, found.position, found.hypothesis, found.count),
                         (False, 0, 0, 0))

    def test_visiting_order(self):
        order = bsync_model.visiting_order(16)
        self.assertEqual(order[:2], [(0, 0), (1, 0)])
        self.assertEqual(order[16], (0, 1))
        self.assertEqual(order[64], (16, 0))
        self.assertEqual(len(bsync_model.visiting_order(20)), 26 * 4 * 20)

    def test_tie_goes_to_first_visited(self):
        capture = bsync_model.Capture(np.zeros(4096, dtype=np.int64), np.zeros(4096, dtype=np.int64),
                                      4096, False)
        found = bsync_model.search(capture, REFERENCES, lanes=20)
        self.assertEqual((found.position, found.hypothesis, found.detected), (0, 0, False))


class Refinement(unittest.TestCase):

    def test_interpolator(self):
        self.assertEqual(bsync_model.interpolate([5, 10, 20, 40], 0), 30)
        self.assertEqual(bsync_model.interpolate([0, 10, 20, 30], 128), 45)

    def test_payload_at_high_snr(self):
        errors, total = symbol_error_rate(4.0)
        self.assertGreater(total, 10000)
        self.assertEqual(errors, 0)

    def test_timing_loop_converges(self):
        for hypothesis in range(4):
            for offset in (-0.1, 0.1):
                capture, _ = planted(4096, 40 + hypothesis, position=60, hypothesis=hypothesis,
                                     phase=2.0, offset=offset)
                found = bsync_model.search(capture, REFERENCES)
                refinement = bsync_model.refine(capture, found)
                settled = np.mean(refinement.offsets[-1000:])
                self.assertLess(abs(settled - 256 * offset), 8)


class Framing(unittest.TestCase):

    def packets(self, lengths, position=50):
        stream = []
        for length in lengths:
            capture, _ = planted(length, length, position=position, hypothesis=0)
            data = burst.tdata(capture.real, capture.imag)
            stream += [(word, n == length - 1) for n, word in enumerate(data)]
        sets = [burst.reference_words(SYNC)] * 2
        return bsync_model.run(stream, sets)

    def test_overflow(self):
        results = self.packets([4096, 4097, 300])
        self.assertEqual([r.capture.overflow for r in results], [False, True, False])
        self.assertEqual([r.capture.length for r in results], [4096, 4096, 300])
        trailer = results[1].words[-1]
        self.assertEqual((trailer[1], (trailer[2] >> 8) & 1), (1, 1))

    def test_packet_words(self):
        result = self.packets([1000])[0]
        header = result.words[0]
        self.assertEqual(header[:2], (1, 0))
        self.assertEqual(header[2] & 1, 1)
        self.assertEqual((header[2] >> 4) & 0x1FF, 50)
        count = len(result.refinement.payload)
        self.assertEqual(count, (1000 - 1 - 50 - 2) // 2 - 64)
        self.assertEqual(len(result.words), 2 + -(-count // 16))
        self.assertEqual((result.words[-1][2] >> 9) & 0x7FF, count)


def report():
    print("sigma  Es/N0 (dB)  payload symbols  errors  SER")
    for sigma in (4.0, 8.0, 16.0, 24.0, 32.0):
        errors, total = symbol_error_rate(sigma)
        es_n0 = 10 * np.log10(90.0 ** 2 / (2 * sigma ** 2))
        print("%5g  %10.1f  %15d  %6d  %.2e" % (sigma, es_n0, total, errors, errors / max(total, 1)))


if __name__ == "__main__":
    if sys.argv[1:] == ["report"]:
        report()
    else:
        unittest.main()
