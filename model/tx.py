"""Transmitter side of the P1 logical channel in service mode MP1, for test cases."""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import chest      # noqa: E402
import deint      # noqa: E402
import framer     # noqa: E402
import outstream  # noqa: E402
import viterbi    # noqa: E402

FRAME_BITS = 146176
CODED_BITS = deint.CODED_BITS
ROWS = deint.ROWS
COLUMNS = deint.COLUMNS
POINTS = framer.POINTS
PREFIX = framer.PREFIX_SAMPLES
SYMBOL_SAMPLES = framer.SYMBOL_SAMPLES

# Primary main references of MP1, lower and upper sidebands
MAIN_REFERENCES = list(range(0, 11)) + list(range(50, 61))


# CHANNEL CODING

def transfer_frame(rng):
    return [int(bit) for bit in rng.integers(0, 2, FRAME_BITS)]


def coded_bits(bits, punct=viterbi.P1_PUNCT):
    """Scrambled, tail-biting encoded and punctured bits of one transfer frame."""
    return viterbi.puncture(viterbi.encode(outstream.scramble(bits)), punct)


def interleave(coded, rng):
    """The 512 x 720 frame matrix; positions outside P1 carry random bits."""
    matrix = rng.integers(0, 2, (ROWS, COLUMNS)).astype(np.uint8)
    for i, bit in enumerate(coded):
        row, col = deint.interleave(i)
        matrix[row, col] = bit
    return matrix


def soft_copy(coded, rng, amplitude=4.0, sigma=2.0, erased=()):
    """Received soft values (-7..+7) of the coded bits, positive for bit 0."""
    signs = 1.0 - 2.0 * np.asarray(coded, dtype=np.float64)
    noisy = amplitude * signs + rng.normal(0.0, sigma, len(coded))
    soft = np.clip(np.rint(noisy), -7, 7).astype(int)
    for first, count in erased:
        soft[first:first + count] = 0
    return [int(value) for value in soft]


def slot_image(soft):
    """Decode-order bytes of one frame copy as the deinterleaver stores them."""
    return bytes(deint.soft_byte(value) for value in soft)


# SUBCARRIER MAPPING AND OFDM

def control_signs(rng, symbols, first_positive=True):
    """BPSK signs of the main references for each symbol."""
    signs = rng.choice((-1, 1), (symbols, len(MAIN_REFERENCES)))
    if first_positive and symbols:
        signs[0, :] = 1
    return signs


def spectrum(row_bits, signs, amplitude):
    """Frequency-domain symbol: QPSK on the data subcarriers, BPSK references."""
    bins = np.zeros(POINTS, dtype=np.complex128)
    for index, subcarrier in enumerate(chest.DATA_SUBCARRIERS_LIST):
        real = 1.0 - 2.0 * row_bits[2 * index]
        imag = 1.0 - 2.0 * row_bits[2 * index + 1]
        bins[subcarrier % POINTS] = amplitude * complex(real, imag)
    for sign, number in zip(signs, MAIN_REFERENCES):
        bins[chest.REFERENCE_SUBCARRIERS[number] % POINTS] = amplitude * sign
    return bins


def ofdm_symbol(bins):
    """2,160 complex samples, prefix first. The receiver's FFT scales by 1/2048."""
    body = np.fft.ifft(bins) * POINTS
    return np.concatenate((body[-PREFIX:], body))


def quantize(samples, rng=None, sigma=0.0):
    """16-bit (i, q) pairs, with optional white noise, saturated."""
    if sigma and rng is not None:
        samples = samples + rng.normal(0.0, sigma, len(samples)) + 1j * rng.normal(0.0, sigma, len(samples))
    i = np.clip(np.rint(samples.real), -32768, 32767).astype(int)
    q = np.clip(np.rint(samples.imag), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def rotate(samples, words, sym_offset):
    """Apply the carrier offset that an NCO with these words per symbol removes.

    The phase advances exactly as the framer's does, so the derotation cancels it
    to within the sine table's resolution.
    """
    mask = (1 << framer.PHASE_BITS) - 1
    phase = 0
    step = words[0] & mask
    out = np.empty(len(samples), dtype=np.complex128)
    for k in range(len(samples)):
        relative = k - sym_offset
        if relative >= 0 and relative % SYMBOL_SAMPLES == 0:
            step = words[min(relative // SYMBOL_SAMPLES, len(words) - 1)] & mask
        out[k] = samples[k] * np.exp(2j * np.pi * phase / (1 << framer.PHASE_BITS))
        phase = (phase + step) & mask
    return out


def sample_stream(matrix, rows, rng, amplitude=300.0, sym_offset=0, words=(0,), sigma=0.0, lead=None):
    """Samples of the symbols carrying the given matrix rows, starting at stream sample 0.

    sym_offset samples come before the first symbol (the end of a previous symbol).
    """
    signs = control_signs(rng, len(rows))
    pieces = []
    for number, row in enumerate(rows):
        pieces.append(ofdm_symbol(spectrum(matrix[row], signs[number], amplitude)))
    body = np.concatenate(pieces) if pieces else np.zeros(0, dtype=np.complex128)
    if lead is None:
        lead = body[len(body) - sym_offset:] if sym_offset else body[:0]
    stream = np.concatenate((lead[:sym_offset], body))
    stream = rotate(stream, list(words), sym_offset)
    return quantize(stream, rng, sigma)
