"""Bit-exact model of the 2,048-point radix-2 FFT with its twiddle table."""

import math

POINTS = 2048
STAGES = 11
SCALE = (1 << 15) - 1

# Twiddle table for angles 0..pi/4 of a 2,048 circle, entries 0..256 inclusive
TWIDDLE_TABLE = [(round(SCALE * math.cos(2.0 * math.pi * k / POINTS)),
                  round(SCALE * math.sin(2.0 * math.pi * k / POINTS)))
                 for k in range(POINTS // 8 + 1)]


def saturate16(value):
    return max(-32768, min(32767, value))


def twiddle(index):
    """(c, s) with W = c - js = exp(-j * 2 * pi * index / 2048), index 0..1023."""
    offset = index & 511
    if offset <= 256:
        c, s = TWIDDLE_TABLE[offset]
    else:
        s, c = TWIDDLE_TABLE[512 - offset]
    if index & 512:
        c, s = -s, c
    return c, s


def butterfly(top, bottom, index):
    """One scaled DIF butterfly: ((a + b) / 2, (a - b) * W / 2)."""
    sum_i = top[0] + bottom[0]
    sum_q = top[1] + bottom[1]
    diff_i = top[0] - bottom[0]
    diff_q = top[1] - bottom[1]
    c, s = twiddle(index)
    out_top = ((sum_i + 1) >> 1, (sum_q + 1) >> 1)
    out_i = saturate16((diff_i * c + diff_q * s + (1 << 15)) >> 16)
    out_q = saturate16((diff_q * c - diff_i * s + (1 << 15)) >> 16)
    return out_top, (out_i, out_q)


def bit_reverse(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def transform_in_place(points):
    """Stages 0..10 in place; the result is in bit-reversed order."""
    data = [tuple(p) for p in points]
    for stage in range(STAGES):
        span = 1 << (STAGES - 1 - stage)
        for n in range(POINTS):
            if n & span:
                continue
            index = (n << stage) & 1023
            data[n], data[n + span] = butterfly(data[n], data[n + span], index)
    return data


def fft(points):
    """2,048 bins (i, q); bin k is subcarrier k mod 2048, scaled by 1/2048."""
    data = transform_in_place(points)
    return [data[bit_reverse(k)] for k in range(POINTS)]


# Placement of point n in one buffer: bank, address and half of a 64-bit word
def location(n):
    word = n & 1023
    bank = bin(word).count("1") & 1
    return bank, word & 511, n >> 10
