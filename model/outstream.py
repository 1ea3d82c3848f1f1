"""Descrambler and 32-bit packing of the decoded stream."""

SCRAMBLER_SEED = 0x3FF                  # register bits 9..0 set, bit 10 clear
WORD_BITS = 32


def scramble(bits):
    """Add the x^11 + x^9 + 1 sequence to bits; the same call descrambles.

    The 11-bit register restarts from the seed for every frame. Each bit is XORed
    with register[9] ^ register[0], which then enters at bit 10 as the register
    shifts toward bit 0.
    """
    register = SCRAMBLER_SEED
    out = []
    for bit in bits:
        feedback = ((register >> 9) ^ register) & 1
        register = (register >> 1) | (feedback << 10)
        out.append(bit ^ feedback)
    return out


def pack(bits):
    """32-bit words, first bit in bit 31; a short last word is padded with zeros."""
    words = []
    for first in range(0, len(bits), WORD_BITS):
        chunk = list(bits[first:first + WORD_BITS])
        chunk += [0] * (WORD_BITS - len(chunk))
        word = 0
        for bit in chunk:
            word = (word << 1) | bit
        words.append(word)
    return words
