"""Checks of the decoder and stream models."""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import outstream  # noqa: E402
import viterbi  # noqa: E402


def noisy_steps(bits, sigma, rng):
    serial = viterbi.puncture(viterbi.encode(bits))
    level = 10 * (1 - 2 * np.array(serial))
    soft = np.clip(np.round(level + rng.normal(0.0, sigma, len(serial))), -14, 14).astype(int)
    return viterbi.wrap_steps(viterbi.depuncture([int(v) for v in soft]))


class EncoderTest(unittest.TestCase):

    def test_tail_biting_state_closes(self):
        rng = np.random.default_rng(5)
        bits = [int(b) for b in rng.integers(0, 2, 300)]
        coded = viterbi.encode(bits)
        rotated = viterbi.encode(bits[7:] + bits[:7])
        self.assertEqual(coded[7:] + coded[:7], rotated)

    def test_single_one(self):
        bits = [0] * 20
        bits[10] = 1
        coded = viterbi.encode(bits)
        for k, generator in enumerate(viterbi.GENERATORS):
            response = [coded[10 + d][k] for d in range(7)]
            expected = [(generator >> (6 - d)) & 1 for d in range(7)]
            self.assertEqual(response, expected)

    def test_complementary_labels(self):
        for state in range(viterbi.STATES):
            even = viterbi.label_index(viterbi.branch_label(state, 0))
            odd = viterbi.label_index(viterbi.branch_label(state, 1))
            self.assertEqual(even ^ 7, odd)

    def test_puncture_round_trip(self):
        coded = [(1, 0, 1), (0, 1, 1), (1, 1, 0), (0, 0, 1)]
        serial = viterbi.puncture(coded)
        self.assertEqual(len(serial), 10)
        soft = [1 - 2 * b for b in serial]
        steps = viterbi.depuncture(soft)
        self.assertEqual(steps[1][2], 0)
        self.assertEqual(steps[0], (-1, 1, -1))


class DecoderTest(unittest.TestCase):

    def test_noise_free_frames(self):
        rng = np.random.default_rng(6)
        for count in (64, 97, 1000):
            bits = [int(b) for b in rng.integers(0, 2, count)]
            self.assertEqual(viterbi.decode(noisy_steps(bits, 0.0, rng)), bits)

    def test_corrects_noise(self):
        rng = np.random.default_rng(7)
        bits = [int(b) for b in rng.integers(0, 2, 2000)]
        decoded = viterbi.decode(noisy_steps(bits, 9.0, rng))
        self.assertLess(sum(a != b for a, b in zip(bits, decoded)), 5)

    def test_metric_width(self):
        rng = np.random.default_rng(8)
        bits = [int(b) for b in rng.integers(0, 2, 3000)]
        steps = noisy_steps(bits, 14.0, rng)
        narrow, spread = viterbi.decisions(steps, track_spread=True)
        wide, _ = viterbi.decisions(steps, metric_bits=24)
        self.assertTrue((narrow == wide).all())
        self.assertLess(spread, 1 << (viterbi.METRIC_BITS - 1))

    def test_too_narrow_metrics_differ(self):
        rng = np.random.default_rng(8)
        bits = [int(b) for b in rng.integers(0, 2, 3000)]
        steps = noisy_steps(bits, 14.0, rng)
        narrow, _ = viterbi.decisions(steps, metric_bits=6)
        wide, _ = viterbi.decisions(steps, metric_bits=24)
        self.assertFalse((narrow == wide).all())

    def test_blocks_cover_frame(self):
        for count in (1, 95, 96, 97, 146176):
            blocks = viterbi.traceback_blocks(count + 2 * viterbi.WRAP)
            self.assertEqual(sum(length for _, length, _ in blocks), count)
            self.assertTrue(blocks[-1][2])
            self.assertTrue(all(0 < length <= viterbi.BLOCK for _, length, _ in blocks))

    def test_full_frame_block_count(self):
        blocks = viterbi.traceback_blocks(146176 + 2 * viterbi.WRAP)
        self.assertEqual(len(blocks), 1523)
        self.assertEqual(blocks[-1], (146303, 64, True))


class StreamTest(unittest.TestCase):

    def test_scrambler_sequence(self):
        self.assertEqual(outstream.scramble([0] * 12), [0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 0, 1])

    def test_scrambler_period(self):
        sequence = outstream.scramble([0] * 4200)
        self.assertEqual(sequence[:2047], sequence[2047:4094])

    def test_scramble_inverts(self):
        bits = [1, 0, 1, 1, 0, 0, 1] * 10
        self.assertEqual(outstream.scramble(outstream.scramble(bits)), bits)

    def test_pack_order_and_padding(self):
        bits = [1] + [0] * 31 + [1, 1]
        self.assertEqual(outstream.pack(bits), [0x80000000, 0xC0000000])


if __name__ == "__main__":
    unittest.main()
