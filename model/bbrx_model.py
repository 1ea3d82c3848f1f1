"""Whole-chain reference of bbrx: samples to DRAM bytes, and stored copies to decoded words."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import chest      # noqa: E402
import combine    # noqa: E402
import deint      # noqa: E402
import fft        # noqa: E402
import framer     # noqa: E402
import outstream  # noqa: E402
import viterbi    # noqa: E402


# FRONT END TO DRAM

def receive(samples, nco_words, sym_offset, first_row, soft_shift, smooth, estimator=None):
    """(row, soft bits) of every complete symbol in the samples.

    nco_words is one word or the word of each symbol. estimator carries the
    smoothed references over from an earlier call, as the hardware does when no
    reset lies between.
    """
    estimator = estimator or chest.ChannelEstimator(soft_shift, smooth)
    symbols = framer.framer(samples, nco_words, sym_offset)
    rows = framer.rows(len(symbols), first_row)
    return [(row, estimator.symbol(fft.fft(points))) for row, points in zip(rows, symbols)]


def fifo_stream(received):
    """64-bit FIFO words of the received rows, with their tags."""
    words = []
    for row, soft in received:
        words.extend(chest.fifo_words(soft, row, row == 0))
    return words


def dram_writes(received, slot_base):
    """{byte address: byte} that the deinterleaver writes for the received rows."""
    writes = {}
    for row, soft in received:
        for col, value in enumerate(soft):
            index = deint.coded_index(row, col)
            if index is not None:
                writes[(slot_base + index) & 0xFFFFFFFF] = deint.soft_byte(value)
    return writes


# DRAM TO DECODED STREAM

def decode(copy_a, copy_b, punct=viterbi.P1_PUNCT, use_b=True):
    """Decoded bits of one frame from two stored copies (None reads as erasures)."""
    steps = combine.combine(copy_a, copy_b, punct, use_b)
    return outstream.scramble(viterbi.decode(steps))


def stream_words(bits):
    return outstream.pack(bits)
