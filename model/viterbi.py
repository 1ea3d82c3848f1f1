"""Tail-biting K = 7 rate 1/3 code: encoder, puncturing and the decoder as the RTL computes it."""

import numpy as np

# CODE
CONSTRAINT = 7
STATES = 64
GENERATORS = (0o133, 0o171, 0o165)      # g0, g1, g2
P1_PUNCT = 0b011111                     # keeps 5 of every 6 coded bits (rate 2/5)

# DECODER
WRAP = 64                               # steps sent again on each side of the frame
DEPTH = 64                              # traceback convergence depth, equal to WRAP
BLOCK = 96                              # bits decoded by one traceback
METRIC_BITS = 9
SOFT_LIMIT = 14


def _parity(value):
    return bin(value).count("1") & 1


def branch_label(state, previous_bit):
    """Coded bits (g0, g1, g2) of the branch into `state` from the predecessor ending in previous_bit."""
    register = (state << 1) | previous_bit
    return tuple(_parity(register & g) for g in GENERATORS)


def label_index(label):
    return label[0] | (label[1] << 1) | (label[2] << 2)


def encode(bits):
    """Tail-biting encoder. Returns one (g0, g1, g2) tuple per input bit."""
    count = len(bits)
    register = 0
    for k in range(CONSTRAINT - 1):
        register = (register >> 1) | (bits[count - CONSTRAINT + 1 + k] << 6)
    coded = []
    for bit in bits:
        register = (register >> 1) | (bit << 6)
        coded.append(tuple(_parity(register & g) for g in GENERATORS))
    return coded


def puncture(coded, punct=P1_PUNCT):
    """Serial coded bits kept by the 6-bit pattern.

    Bit 3 * (t mod 2) + i of punct keeps output g_i of step t. Kept bits leave in
    step order and, within a step, in the order g0, g1, g2.
    """
    serial = []
    for step, triple in enumerate(coded):
        for i in range(3):
            if (punct >> (3 * (step % 2) + i)) & 1:
                serial.append(triple[i])
    return serial


def depuncture(soft, punct=P1_PUNCT):
    """Inverse of puncture for soft values: punctured positions become 0."""
    steps = []
    position = 0
    step = 0
    while position < len(soft):
        triple = []
        for i in range(3):
            if (punct >> (3 * (step % 2) + i)) & 1:
                triple.append(soft[position])
                position += 1
            else:
                triple.append(0)
        steps.append(tuple(triple))
        step += 1
    return steps


def wrap_steps(steps):
    """Decoder input order of a tail-biting frame: N-WRAP..N-1, 0..N-1, 0..WRAP-1."""
    return list(steps[-WRAP:]) + list(steps) + list(steps[:WRAP])


def branch_metrics(triple):
    """Eight branch metrics of one step, indexed by g0 + 2 g1 + 4 g2.

    A metric is the sum of |soft| over the coded bits where the label disagrees
    with the sign of the soft value (positive means coded bit 0).
    """
    metrics = []
    for index in range(8):
        total = 0
        for i in range(3):
            value = triple[i]
            label = (index >> i) & 1
            hard = 1 if value < 0 else 0
            if label != hard:
                total += abs(value)
        metrics.append(total)
    return metrics


def _tables():
    previous_even = np.array([(s & 31) << 1 for s in range(STATES)])
    label_even = np.array([label_index(branch_label(s, 0)) for s in range(STATES)])
    label_odd = np.array([label_index(branch_label(s, 1)) for s in range(STATES)])
    return previous_even, label_even, label_odd


def branch_metric_table(steps):
    """Branch metrics of every step, an array (steps, 8)."""
    soft = np.array(steps, dtype=np.int64).reshape(-1, 3)
    hard = (soft < 0).astype(np.int64)
    magnitude = np.abs(soft)
    table = np.zeros((len(soft), 8), dtype=np.int64)
    for index in range(8):
        for i in range(3):
            label = (index >> i) & 1
            table[:, index] += np.where(hard[:, i] != label, magnitude[:, i], 0)
    return table


def decisions(steps, metric_bits=METRIC_BITS, track_spread=False):
    """Decision words of every step sent, as the add-compare-select array stores them.

    Path metrics wrap modulo 2**metric_bits and start at zero. The odd predecessor
    wins only if its candidate is strictly smaller, compared as a signed modulo difference.
    Returns an array (steps, 64) of 0/1 and, if asked, the largest spread of the
    metrics computed without wrapping.
    """
    modulo = 1 << metric_bits
    half = modulo >> 1
    previous_even, label_even, label_odd = _tables()
    table = branch_metric_table(steps)
    metrics = np.zeros(STATES, dtype=np.int64)
    exact = np.zeros(STATES, dtype=np.int64)
    words = np.zeros((len(table), STATES), dtype=np.uint8)
    spread = 0
    for j in range(len(table)):
        branch = table[j]
        even = metrics[previous_even] + branch[label_even]
        odd = metrics[previous_even + 1] + branch[label_odd]
        choose_odd = ((odd - even) & (modulo - 1)) >= half
        metrics = np.where(choose_odd, odd, even) & (modulo - 1)
        words[j] = choose_odd
        if track_spread:
            exact_even = exact[previous_even] + branch[label_even]
            exact_odd = exact[previous_even + 1] + branch[label_odd]
            exact = np.where(choose_odd, exact_odd, exact_even)
            spread = max(spread, int(exact.max() - exact.min()))
    return words, spread


def traceback_blocks(sent):
    """(start, length, final) of each traceback over `sent` steps, in the order run."""
    last = sent - 1
    base = WRAP
    blocks = []
    while True:
        if last >= base + DEPTH + BLOCK - 1:
            start = base + DEPTH + BLOCK - 1
            length = BLOCK
            final = last == start
        else:
            start = last
            length = last - DEPTH + 1 - base
            final = True
        blocks.append((start, length, final))
        base += length
        if final:
            return blocks


def traceback(words, start, length):
    """Bits of steps start-DEPTH-length+1 .. start-DEPTH, in step order, from state 0."""
    state = 0
    reversed_bits = []
    for count in range(DEPTH + length):
        j = start - count
        if count >= DEPTH:
            reversed_bits.append(state >> 5)
        decision = int(words[j][state])
        state = ((state & 31) << 1) | decision
    return reversed_bits[::-1]


def decode(steps, metric_bits=METRIC_BITS):
    """Decoded bits 0..N-1 of the steps sent in the order of wrap_steps."""
    for triple in steps:
        for value in triple:
            if not -SOFT_LIMIT <= value <= SOFT_LIMIT:
                raise ValueError("soft value out of range: %d" % value)
    words, _ = decisions(steps, metric_bits)
    bits = []
    for start, length, _ in traceback_blocks(len(steps)):
        bits.extend(traceback(words, start, length))
    return bits
