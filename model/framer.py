"""Bit-exact model of the symbol framer: NCO derotation and prefix removal."""

import math

SYMBOL_SAMPLES = 2160
PREFIX_SAMPLES = 112
POINTS = 2048
ROWS = 512

PHASE_BITS = 32
TABLE_BITS = 10                       # phase index into one turn
QUARTER = 1 << (TABLE_BITS - 2)
SCALE = (1 << 15) - 1

# Quarter-wave sine table, entries 0..256 inclusive
SINE_TABLE = [round(SCALE * math.sin(2.0 * math.pi * k / (1 << TABLE_BITS)))
              for k in range(QUARTER + 1)]


def saturate16(value):
    return max(-32768, min(32767, value))


def sine(index):
    index &= (1 << TABLE_BITS) - 1
    quadrant = index >> (TABLE_BITS - 2)
    offset = index & (QUARTER - 1)
    if quadrant & 1:
        magnitude = SINE_TABLE[QUARTER - offset]
    else:
        magnitude = SINE_TABLE[offset]
    return -magnitude if quadrant & 2 else magnitude


def cosine(index):
    return sine(index + QUARTER)


def phase_index(phase):
    """Round the 32-bit phase to the table's 10 bits."""
    shift = PHASE_BITS - TABLE_BITS
    return ((phase + (1 << (shift - 1))) >> shift) & ((1 << TABLE_BITS) - 1)


def derotate(i, q, phase):
    """Multiply (i + jq) by exp(-j * 2 * pi * phase / 2**32)."""
    index = phase_index(phase)
    s = sine(index)
    c = cosine(index)
    out_i = saturate16((i * c + q * s + (1 << 14)) >> 15)
    out_q = saturate16((q * c - i * s + (1 << 14)) >> 15)
    return out_i, out_q


def framer(samples, nco_freq, sym_offset):
    """Derotated symbols without their prefix.

    nco_freq is one 32-bit word, or a list with the word of each symbol
    (the last one repeats). Samples before the first symbol use the first
    word. Only complete symbols are returned.
    """
    if isinstance(nco_freq, int):
        words = [nco_freq]
    else:
        words = list(nco_freq)
    mask = (1 << PHASE_BITS) - 1
    phase = 0
    step = words[0] & mask
    symbols = []
    current = []
    for k, (i, q) in enumerate(samples):
        relative = k - sym_offset
        position = relative % SYMBOL_SAMPLES if relative >= 0 else -1
        if position == 0:
            number = relative // SYMBOL_SAMPLES
            step = words[min(number, len(words) - 1)] & mask
            current = []
        point = derotate(i, q, phase)
        if position >= PREFIX_SAMPLES:
            current.append(point)
        if position == SYMBOL_SAMPLES - 1:
            symbols.append(current)
        phase = (phase + step) & mask
    return symbols


def rows(count, first_row=0):
    """Row number of each symbol, counting from first_row and wrapping."""
    return [(first_row + n) % ROWS for n in range(count)]
