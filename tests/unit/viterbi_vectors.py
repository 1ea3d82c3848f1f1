"""Writes input steps and expected stream words for the decoder's unit testbench."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import outstream  # noqa: E402
import viterbi  # noqa: E402


def soft_copy(coded, amplitude, sigma, rng):
    """One received copy: 4-bit soft values in -7..+7, positive for coded bit 0."""
    level = amplitude * (1 - 2 * np.array(coded))
    noisy = level + rng.normal(0.0, sigma, len(coded)) if sigma > 0 else level
    return np.clip(np.round(noisy), -7, 7).astype(int)


def frame(bits_count, sigma, rng):
    payload = [int(b) for b in rng.integers(0, 2, bits_count)]
    scrambled = outstream.scramble(payload)
    coded = viterbi.encode(scrambled)
    serial = viterbi.puncture(coded, viterbi.P1_PUNCT)
    combined = soft_copy(serial, 5, sigma, rng) + soft_copy(serial, 5, sigma, rng)
    steps = viterbi.wrap_steps(viterbi.depuncture([int(v) for v in combined], viterbi.P1_PUNCT))
    decoded = viterbi.decode(steps)
    if sigma == 0 and decoded != scrambled:
        raise SystemExit("model failed on a noise-free frame")
    words = outstream.pack(outstream.scramble(decoded))
    errors = sum(int(a != b) for a, b in zip(decoded, scrambled))
    raw = sum(int((v < 0) != c) for v, c in zip(combined, serial))
    return steps, words, errors, raw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bits", type=int, default=146176)
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--sigma", type=float, default=0.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "steps.hex"), "w") as steps_file, \
            open(os.path.join(args.out, "words.hex"), "w") as words_file:
        for number in range(args.frames):
            steps, words, errors, raw = frame(args.bits, args.sigma, rng)
            for j, triple in enumerate(steps):
                value = 0
                for i, soft in enumerate(triple):
                    value |= (soft & 0x1F) << (5 * i)
                value |= int(j == 0) << 15
                value |= int(j == len(steps) - 1) << 16
                steps_file.write("%05x\n" % value)
            for k, word in enumerate(words):
                words_file.write("%x %08x\n" % (int(k == len(words) - 1), word))
            print("frame %d: %d bits, %d steps, %d words, channel errors %d, model bit errors %d"
                  % (number, args.bits, len(steps), len(words), raw, errors))


if __name__ == "__main__":
    main()
