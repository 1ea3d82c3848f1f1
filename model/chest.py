"""Bit-exact model of the channel estimator and soft-bit packer."""

import sys

POINTS = 2048
REFERENCES = 61
PARTITIONS = 20
PARTITION_DATA = 18
DATA_SUBCARRIERS = PARTITIONS * PARTITION_DATA
COLUMNS = 2 * DATA_SUBCARRIERS
WORD_SOFT_BITS = 15
ROW_WORDS = COLUMNS // WORD_SOFT_BITS

ESTIMATE_FRACTION = 4                 # fraction bits of a stored estimate
ESTIMATE_BITS = 20
WEIGHT_BITS = 8
SOFT_SHIFT_BASE = 12
SOFT_LIMIT = 7

TAG_ROW_START = 1 << 60
TAG_FRAME_START = 1 << 61


# SUBCARRIER NUMBERING

def reference_subcarrier(number):
    """OFDM subcarrier of reference subcarrier 0..60."""
    if number <= 14:
        return -546 + 19 * number
    if number == 15:
        return -279
    if number <= 29:
        return -570 + 19 * number
    if number <= 44:
        return 19 * (number - 30)
    if number == 45:
        return 279
    return 280 + 19 * (number - 46)


REFERENCE_SUBCARRIERS = [reference_subcarrier(n) for n in range(REFERENCES)]

# Primary main partitions of MP1 in increasing frequency, each with the
# reference numbers below and above its data subcarriers.
LOWER_FIRST_REFERENCE = 0
UPPER_FIRST_REFERENCE = 50


def partition_references(partition):
    base = LOWER_FIRST_REFERENCE if partition < 10 else UPPER_FIRST_REFERENCE
    below = base + partition % 10
    return below, below + 1


def data_subcarrier(index):
    """OFDM subcarrier of data subcarrier 0..359 (column pair 2n, 2n+1)."""
    partition, offset = divmod(index, PARTITION_DATA)
    below, _ = partition_references(partition)
    return REFERENCE_SUBCARRIERS[below] + 1 + offset


DATA_SUBCARRIERS_LIST = [data_subcarrier(n) for n in range(DATA_SUBCARRIERS)]


def read_order():
    """FFT bins in the order the estimator requests them."""
    return ([s % POINTS for s in REFERENCE_SUBCARRIERS]
            + [s % POINTS for s in DATA_SUBCARRIERS_LIST])


# INTERPOLATION WEIGHTS

def weight(offset):
    """Weight of the upper reference for data offset 1..18, rounded."""
    return (2 * offset * (1 << WEIGHT_BITS) + 19) // 38


WEIGHTS = [weight(m) for m in range(1, PARTITION_DATA + 1)]


# ARITHMETIC

def negate16(value):
    return 32767 if value == -32768 else -value


def quantize(value, soft_shift):
    """Shift, round half up and saturate a weighted value to -7..+7."""
    shift = SOFT_SHIFT_BASE + soft_shift
    coarse = value >> (shift - 1)
    rounded = (coarse + 1) >> 1
    return max(-SOFT_LIMIT, min(SOFT_LIMIT, rounded))


def interpolate(below, above, offset):
    """16-bit estimate at data offset 1..18 between two 20-bit estimates."""
    return ((below << WEIGHT_BITS) + (above - below) * WEIGHTS[offset - 1]) >> (
        WEIGHT_BITS + ESTIMATE_FRACTION)


class ChannelEstimator:
    """Keeps the smoothed reference estimates from symbol to symbol."""

    def __init__(self, soft_shift, smooth):
        self.soft_shift = soft_shift
        self.smooth = smooth
        self.estimates = [(0, 0)] * REFERENCES
        self.primed = False

    def update_references(self, bins):
        for number, subcarrier in enumerate(REFERENCE_SUBCARRIERS):
            received_i, received_q = bins[subcarrier % POINTS]
            estimate_i, estimate_q = self.estimates[number]
            shift = 0
            if self.primed:
                shift = self.smooth
                metric = (received_i * (estimate_i >> ESTIMATE_FRACTION)
                          + received_q * (estimate_q >> ESTIMATE_FRACTION))
                if metric < 0:
                    received_i = negate16(received_i)
                    received_q = negate16(received_q)
            error_i = (received_i << ESTIMATE_FRACTION) - estimate_i
            error_q = (received_q << ESTIMATE_FRACTION) - estimate_q
            self.estimates[number] = (estimate_i + (error_i >> shift),
                                      estimate_q + (error_q >> shift))
        self.primed = True

    def symbol(self, bins):
        """720 soft bits in column order from 2048 bins (i, q)."""
        self.update_references(bins)
        soft = []
        for index, subcarrier in enumerate(DATA_SUBCARRIERS_LIST):
            partition, offset = divmod(index, PARTITION_DATA)
            below, above = partition_references(partition)
            low_i, low_q = self.estimates[below]
            high_i, high_q = self.estimates[above]
            channel_i = interpolate(low_i, high_i, offset + 1)
            channel_q = interpolate(low_q, high_q, offset + 1)
            data_i, data_q = bins[subcarrier % POINTS]
            real = data_i * channel_i + data_q * channel_q
            imag = data_q * channel_i - data_i * channel_q
            soft.append(quantize(real, self.soft_shift))
            soft.append(quantize(imag, self.soft_shift))
        return soft


def fifo_words(soft_bits, row, frame_start):
    """48 FIFO words of one row, soft bit j of a word at bits 4j+3..4j.

    The frame tag follows frame_start alone, as in the RTL, so row is not used.
    """
    del row
    words = []
    for number in range(ROW_WORDS):
        word = 0
        for j in range(WORD_SOFT_BITS):
            word |= (soft_bits[WORD_SOFT_BITS * number + j] & 0xF) << (4 * j)
        if number == 0:
            word |= TAG_ROW_START
            if frame_start:
                word |= TAG_FRAME_START
        words.append(word)
    return words


# WEIGHT TABLE FOR THE RTL

def weight_rom():
    lines = [
        "// Generated by model/chest.py from its WEIGHTS table; do not edit.",
        "module chest_weight_rom (",
        "  input  logic [4:0] offset,           // data subcarrier 0..17 of the partition",
        f"  output logic [{WEIGHT_BITS - 1}:0] weight",
        ");",
        "",
        "  always_comb begin",
        "    case (offset)",
    ]
    for offset, value in enumerate(WEIGHTS):
        lines.append(f"      5'd{offset}: weight = {WEIGHT_BITS}'d{value};")
    lines += [
        f"      default: weight = {WEIGHT_BITS}'d0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: chest.py OUTPUT.sv")
    with open(sys.argv[1], "w", encoding="ascii") as handle:
        handle.write(weight_rom())
