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

def decode(copy_a, copy_b, punct=viterbi.P1_PUNCT, use_b=True, marked_a=False, marked_b=False):
    """Decoded bits of one frame from two stored copies (None reads as erasures).

    A copy whose slot was marked when the decode started reads as erasures too,
    whatever its slot holds.
    """
    if marked_a:
        copy_a = None
    if marked_b:
        copy_b = None
    steps = combine.combine(copy_a, copy_b, punct, use_b)
    return outstream.scramble(viterbi.decode(steps))


def stream_words(bits):
    return outstream.pack(bits)


# FAILED WRITES

class SlotMarks:
    """FAILED_SLOTS: slots marked by a write response that was not OKAY.

    Every response belongs to the slot given out last, because a frame starts
    only after the responses of the frames before it. A decode takes the marks
    as they stand in its first cycle.
    """

    SLOTS = 7

    def __init__(self):
        self.value = 0
        self.current = None

    def frame_start(self, slot):
        """A frame start that found a slot (None for a dropped frame)."""
        if slot is not None:
            self.value &= ~(1 << slot)
            self.current = slot

    def write_response(self, okay):
        if not okay and self.current is not None:
            self.value |= 1 << self.current

    def reset(self):
        self.value = 0
        self.current = None

    def marked(self, slot):
        return slot < self.SLOTS and bool((self.value >> slot) & 1)

    def decode(self, images, slot_a, slot_b, use_b=True, punct=viterbi.P1_PUNCT):
        """Decoded bits of a decode that starts now, from the slot images (slot: bytes)."""
        return decode(images.get(slot_a), images.get(slot_b), punct, use_b,
                      self.marked(slot_a), use_b and self.marked(slot_b))
