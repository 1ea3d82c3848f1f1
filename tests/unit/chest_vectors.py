"""Writes bins, a symbol plan and expected FIFO words for the chest unit testbench."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import chest  # noqa: E402

MAX_SYMBOLS = 16


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def channel_response(rng):
    """A two-path channel that changes a little from symbol to symbol."""
    gain = rng.uniform(0.6, 1.4)
    phase = rng.uniform(-math.pi, math.pi)
    delay = rng.uniform(0.0, 0.02)
    echo = rng.uniform(0.0, 0.5)
    echo_delay = rng.uniform(0.02, 0.06)

    def response(subcarrier, symbol):
        drift = 0.05 * symbol
        return gain * (cmath.exp(1j * (phase + drift - delay * subcarrier))
                       + echo * cmath.exp(-1j * echo_delay * subcarrier))
    return response


def make_symbol(rng, response, symbol, amplitude, noise, reference_signs, extreme):
    bins = [(clip16(rng.gauss(0, noise)), clip16(rng.gauss(0, noise)))
            for _ in range(chest.POINTS)]
    for number, subcarrier in enumerate(chest.REFERENCE_SUBCARRIERS):
        if symbol > 0 and rng.random() < 0.25:
            reference_signs[number] = -reference_signs[number]
        value = reference_signs[number] * amplitude * response(subcarrier, symbol)
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        bins[subcarrier % chest.POINTS] = (clip16(value.real), clip16(value.imag))
    for subcarrier in chest.DATA_SUBCARRIERS_LIST:
        point = complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2)
        value = point * amplitude * response(subcarrier, symbol)
        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        bins[subcarrier % chest.POINTS] = (clip16(value.real), clip16(value.imag))
    if extreme:
        # Full-scale corners of the arithmetic, including -32768 on a reference.
        for subcarrier in chest.REFERENCE_SUBCARRIERS[::7]:
            bins[subcarrier % chest.POINTS] = (-32768, rng.choice((-32768, 32767)))
        for subcarrier in chest.DATA_SUBCARRIERS_LIST[::11]:
            bins[subcarrier % chest.POINTS] = (rng.choice((-32768, 32767)), -32768)
    return bins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.symbols > MAX_SYMBOLS:
        sys.exit(f"at most {MAX_SYMBOLS} symbols")

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    response = channel_response(rng)
    reference_signs = [1] * chest.REFERENCES
    estimator = None
    plan = []
    bin_lines = []
    word_lines = []
    abort_symbol = args.symbols // 2
    row = rng.randrange(512)

    for symbol in range(args.symbols):
        soft_shift = rng.randrange(16) if symbol % 3 == 2 else rng.choice((3, 4, 5, 6))
        smooth = rng.randrange(4)
        amplitude = rng.choice((300.0, 900.0, 3000.0, 12000.0))
        noise = amplitude * rng.choice((0.02, 0.1, 0.3))
        extreme = symbol % 4 == 3
        bins = make_symbol(rng, response, symbol, amplitude, noise, reference_signs, extreme)
        row = (row + 1) % 512
        frame_start = row == 0 or symbol == 1
        if frame_start:
            row = 0
        abort = 0
        if symbol == abort_symbol:
            abort = rng.randrange(20, 900)
        gap = rng.randrange(1, 40)

        if estimator is None:
            estimator = chest.ChannelEstimator(soft_shift, smooth)
        estimator.soft_shift = soft_shift
        estimator.smooth = smooth
        if abort:
            # A reset in mid-symbol leaves the estimates unprimed.
            estimator = None
        else:
            soft = estimator.symbol(bins)
            word_lines += [f"{w:016x}" for w in chest.fifo_words(soft, row, frame_start)]

        plan.append(soft_shift | (smooth << 4) | (int(frame_start) << 8)
                    | (row << 16) | (abort << 32) | (gap << 48))
        bin_lines += [f"{(q & 0xFFFF) << 16 | (i & 0xFFFF):08x}" for i, q in bins]

    with open(os.path.join(args.out, "chest_plan.hex"), "w", encoding="ascii") as handle:
        handle.write(f"{args.symbols:016x}\n")
        handle.writelines(f"{entry:016x}\n" for entry in plan)
    with open(os.path.join(args.out, "chest_bins.hex"), "w", encoding="ascii") as handle:
        handle.writelines(line + "\n" for line in bin_lines)
    with open(os.path.join(args.out, "chest_words.hex"), "w", encoding="ascii") as handle:
        handle.writelines(line + "\n" for line in word_lines)


if __name__ == "__main__":
    main()
