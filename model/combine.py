"""Bit-exact model of the read-back order and the combiner."""

STEPS = 146176
WRAP = 64
CODED_BITS = STEPS * 5 // 2
WRAP_BYTES = WRAP * 5 // 2
PUNCT_DEFAULT = 0b011111


def read_order():
    """Byte offsets of a slot in the order the read-back delivers them."""
    tail = list(range(CODED_BITS - WRAP_BYTES, CODED_BITS))
    return tail + list(range(CODED_BITS)) + list(range(WRAP_BYTES))


def segments():
    """(first byte, byte count) of each read-back segment."""
    return [(CODED_BITS - WRAP_BYTES, WRAP_BYTES), (0, CODED_BITS), (0, WRAP_BYTES)]


def soft_value(byte):
    """Low nibble of a stored byte, two's complement, with -8 read as -7."""
    value = byte & 0xF
    if value & 8:
        value -= 16
    return max(value, -7)


def punct_offsets(punct):
    """For each of the six outputs of a step pair, the offset of its sum within the pair's five, or None."""
    offsets = []
    rank = 0
    for k in range(6):
        if (punct >> k) & 1 and rank < 5:
            offsets.append(rank)
            rank += 1
        else:
            offsets.append(None)
    return offsets


def step_order():
    """Trellis step numbers in the order they are sent."""
    return list(range(STEPS - WRAP, STEPS)) + list(range(STEPS)) + list(range(WRAP))


def combine(copy_a, copy_b, punct=PUNCT_DEFAULT, use_b=True):
    """Steps (g0, g1, g2) sent to the decoder, in the contract's tail-biting order.

    copy_a and copy_b are the slot contents in decode order (365,440 bytes);
    None, or use_b false for copy B, reads that copy as erasures.
    """
    if not use_b:
        copy_b = None
    order = read_order()
    sums = []
    for offset in order:
        a = soft_value(copy_a[offset]) if copy_a is not None else 0
        b = soft_value(copy_b[offset]) if copy_b is not None else 0
        sums.append(a + b)
    offsets = punct_offsets(punct)
    steps = []
    for pair in range(len(sums) // 5):
        window = sums[5 * pair:5 * pair + 5]
        for half in range(2):
            step = []
            for output in range(3):
                o = offsets[3 * half + output]
                step.append(window[o] if o is not None else 0)
            steps.append(tuple(step))
    assert len(steps) == STEPS + 2 * WRAP
    return steps


def pack_soft(step):
    """bm_soft as the RTL drives it: {g2, g1, g0}, 5 bits each."""
    g0, g1, g2 = step
    return ((g2 & 0x1F) << 10) | ((g1 & 0x1F) << 5) | (g0 & 0x1F)
