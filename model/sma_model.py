"""Vicuna-SMA reference model."""

import math
import sys
from fractions import Fraction

BINS = 96
BANDS = 12
BINS_PER_BAND = 8
FIRST_BIN_MAX = 160
RECORD_WORDS = 91
HEADER_SYNC = 0xA55A
HANN_WINDOW = 0
FLAT_WINDOW = 1
FLAT_COEFFICIENT = 32768
LARGE_BIT = 18
LARGE_LOW = -16384
LARGE_HIGH = 16383

# ID register of each release
IDS = {"1.0": 0x56534D01, "1.1": 0x56534D02, "1.2": 0x56534D02, "1.3": 0x56534D02, "1.4": 0x56534D03}

# Accumulator words of a bin: (kind, first component, second component)
WORDS = [
    ("cross", 0, 1), ("cross", 0, 2), ("cross", 0, 3),
    ("cross", 1, 2), ("cross", 1, 3), ("cross", 2, 3),
    ("auto", 0, 1), ("auto", 2, 3),
    ("cross", 0, 4), ("cross", 1, 4), ("cross", 2, 4), ("cross", 3, 4),
    ("auto", 4, None),
]
PASS1_WORDS = 8
PASS2_WORDS = 5


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev8(n):
    return int(f"{n:08b}"[::-1], 2)


# Tables

def hann_table():
    return [min(65535, math.floor(32768 * (1 - math.cos(2 * math.pi * n / 256)) + 0.5))
            for n in range(256)]


def twiddle_table():
    table = []
    for t in range(128):
        real = min(32767, math.floor(32768 * math.cos(2 * math.pi * t / 256) + 0.5))
        imag = max(-32768, math.floor(-32768 * math.sin(2 * math.pi * t / 256) + 0.5))
        table.append((real, imag))
    return table


HANN = hann_table()
FLAT = [FLAT_COEFFICIENT] * 256
TWIDDLE = twiddle_table()


def window_table(window):
    return FLAT if window == FLAT_WINDOW else HANN


# Capture and transform

def split_word(word):
    return [signed(word >> (16 * k), 16) for k in range(5)]


def windowed_sample(sample, coefficient):
    return (sample * coefficient + (1 << 15)) >> 16


def capture(words, window=HANN_WINDOW):
    """Windowed samples of one snapshot, per component, at bit-reversed addresses."""
    coefficients = window_table(window)
    memories = [[(0, 0)] * 256 for _ in range(5)]
    for n, word in enumerate(words):
        samples = split_word(word)
        for k in range(5):
            windowed = windowed_sample(samples[k], coefficients[n])
            memories[k][bitrev8(n)] = (windowed, 0)
    return memories


def butterfly(a, b, w):
    ar, ai = a
    br, bi = b
    wr, wi = w
    tr = br * wr - bi * wi
    ti = br * wi + bi * wr
    top = (sat((ar * 32768 + tr + 32768) >> 16, 16), sat((ai * 32768 + ti + 32768) >> 16, 16))
    bottom = (sat((ar * 32768 - tr + 32768) >> 16, 16), sat((ai * 32768 - ti + 32768) >> 16, 16))
    return top, bottom


def transform(memory):
    data = list(memory)
    for stage in range(8):
        half = 1 << stage
        for group in range(0, 256, 2 * half):
            for j in range(half):
                top = group + j
                bottom = top + half
                twiddle = TWIDDLE[j << (7 - stage)]
                data[top], data[bottom] = butterfly(data[top], data[bottom], twiddle)
    return data


def spectra(words, window=HANN_WINDOW):
    return [transform(memory) for memory in capture(words, window)]


# Products and accumulation

def round28(value):
    return (value + 16) >> 5


def word_products(bin_values, word):
    kind, i, j = WORDS[word]
    ri, mi = bin_values[i]
    if kind == "cross":
        rj, mj = bin_values[j]
        return round28(ri * rj + mi * mj), round28(mi * rj - ri * mj)
    high = round28(ri * ri + mi * mi)
    if j is None:
        return high, 0
    rj, mj = bin_values[j]
    return high, round28(rj * rj + mj * mj)


def accumulate(accumulators, transformed, first_bin, first_snapshot):
    """Add one snapshot's products to accumulators[bin][word] = (high, low)."""
    for q in range(BINS):
        bin_values = [transformed[k][first_bin + q] for k in range(5)]
        for word in range(len(WORDS)):
            high, low = word_products(bin_values, word)
            if first_snapshot:
                accumulators[q][word] = (high, low)
            else:
                old_high, old_low = accumulators[q][word]
                accumulators[q][word] = (sat(old_high + high, 32), sat(old_low + low, 32))
    return accumulators


def memory_location(q, word):
    """Accumulator memory and address of a bin's word."""
    if word < PASS1_WORDS:
        index = PASS1_WORDS * q + word
        return index % 3, index // 3
    index = PASS2_WORDS * q + word - PASS1_WORDS
    return index % 3, 256 + index // 3


def svd_location(band, k):
    index = 5 * band + k
    return index % 3, 416 + index // 3


# Band average and binary16

def binary16(value):
    """Round an exact rational to binary16, nearest even, subnormals kept."""
    if value == 0:
        return 0
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(Fraction(value))
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -14)
    quantum = Fraction(2) ** (exponent - 10)
    scaled = magnitude / quantum
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer % 2 == 1):
        integer += 1
    if integer == 2048:
        integer = 1024
        exponent += 1
    if integer < 1024:
        assert exponent == -14
        return sign | integer
    biased = exponent + 15
    if biased > 30:
        return sign | 0x7C00
    return sign | (biased << 10) | (integer - 1024)


def band_sums(accumulators, band, word):
    bins = range(BINS_PER_BAND * band, BINS_PER_BAND * (band + 1))
    return (sum(accumulators[q][word][0] for q in bins),
            sum(accumulators[q][word][1] for q in bins))


def matrix_values(accumulators, average):
    divisor = (average + 1) << 15
    values = []
    for band in range(BANDS):
        for word in range(len(WORDS)):
            high, low = band_sums(accumulators, band, word)
            values.append(binary16(Fraction(high, divisor)))
            if word != len(WORDS) - 1:
                values.append(binary16(Fraction(low, divisor)))
    return values


def svd_inputs(accumulators, band):
    """The nine magnetic terms of a band, as the SVD engine reads them."""
    s00, s11 = band_sums(accumulators, band, 6)
    s22, _ = band_sums(accumulators, band, 7)
    s01 = band_sums(accumulators, band, 0)
    s02 = band_sums(accumulators, band, 1)
    s12 = band_sums(accumulators, band, 3)
    terms = [s00, s11, s22, s01[0], s01[1], s02[0], s02[1], s12[0], s12[1]]
    return [term >> 3 for term in terms]


def parameter_values(accumulators):
    from sma_svd import svd_band
    values = []
    for band in range(BANDS):
        values.extend(value & 0xFFFF for value in svd_band(svd_inputs(accumulators, band)))
    return values


# Input range flag

def large_word(word):
    """True if a component of the word lies outside LARGE_LOW to LARGE_HIGH."""
    return any(not LARGE_LOW <= sample <= LARGE_HIGH for sample in split_word(word))


def interval_large(snapshots):
    return int(any(large_word(word) for words in snapshots for word in words))


# Record

def header(sequence, average, first_bin, window=HANN_WINDOW, large=0):
    return ((HEADER_SYNC << 48) | ((sequence & 0xFFFF) << 32) | (average << 28) | (first_bin << 20)
            | (window << 19) | (large << LARGE_BIT))


def pack(values):
    assert len(values) % 4 == 0
    return [sum((values[4 * n + k] & 0xFFFF) << (16 * k) for k in range(4))
            for n in range(len(values) // 4)]


def record(snapshots, average, first_bin, sequence, parameters=True, window=HANN_WINDOW, flag_large=False):
    """The 91 words of the record of one interval (a list of N snapshots of 256 words).

    flag_large gives the header LARGE of release 1.4. Without it bit 18 stays 0, as in releases 1.0 to 1.3.
    """
    assert len(snapshots) == average + 1
    assert 0 <= first_bin <= FIRST_BIN_MAX
    assert window in (HANN_WINDOW, FLAT_WINDOW)
    accumulators = [[(0, 0)] * len(WORDS) for _ in range(BINS)]
    for index, words in enumerate(snapshots):
        assert len(words) == 256
        accumulate(accumulators, spectra(words, window), first_bin, index == 0)
    large = interval_large(snapshots) if flag_large else 0
    words = [header(sequence, average, first_bin, window, large)] + pack(matrix_values(accumulators, average))
    if parameters:
        words += pack(parameter_values(accumulators))
    return words


# Accumulation schedule

def lane_cycles(lanes, pass_number):
    """Words issued per cycle for one bin."""
    if lanes == 2:
        return [2, 2, 2, 1, 1] if pass_number == 1 else [2, 2, 1]
    # one lane spends two cycles on each auto-pair word
    return [1] * 6 + [0, 1, 0, 1] if pass_number == 1 else [1] * 5


def schedule_check(lanes, pass_number, read_to_sum=3, gaps=True):
    """Largest write-buffer occupancy of any accumulator memory in one pass."""
    issue = []
    for q in range(BINS):
        issue += lane_cycles(lanes, pass_number)
        if gaps and lanes == 2 and q % 3 == 2:
            issue.append(0)
    reads = {}
    ready = {}
    index = 0
    for cycle, count in enumerate(issue):
        for _ in range(count):
            memory = index % 3
            assert (cycle, memory) not in reads, "two reads of one memory in a cycle"
            reads[(cycle, memory)] = True
            ready.setdefault(cycle + read_to_sum, []).append(memory)
            index += 1
    buffers = [0, 0, 0]
    largest = 0
    for cycle in range(len(issue) + 64):
        for memory in ready.get(cycle, []):
            buffers[memory] += 1
        largest = max(largest, max(buffers))
        for memory in range(3):
            if (cycle, memory) not in reads and buffers[memory]:
                buffers[memory] -= 1
    assert sum(buffers) == 0
    return len(issue), largest


# Window check

def window_check():
    """Flat coefficient against (x + 1) >> 1, and a flat record against the Hann record of the same samples."""
    failures = 0
    edges = {-32768: -16384, -1: 0, 0: 0, 1: 1, 32767: 16384}
    for sample, wanted in edges.items():
        value = windowed_sample(sample, FLAT_COEFFICIENT)
        print(f"flat window: x = {sample}, y = {value}, (x + 1) >> 1 = {(sample + 1) >> 1}")
        if value != wanted or value != (sample + 1) >> 1:
            failures += 1
    failures += sum(windowed_sample(x, FLAT_COEFFICIENT) != (x + 1) >> 1 for x in range(-32768, 32768))

    # Capture one word of edge values in each window
    word = sum((sample & 0xFFFF) << (16 * k) for k, sample in enumerate(edges))
    words = [word] * 256
    flat = capture(words, FLAT_WINDOW)
    failures += any(flat[k][bitrev8(n)] != ((sample + 1) >> 1, 0)
                    for k, sample in enumerate(edges) for n in range(256))
    failures += capture(words) != capture(words, HANN_WINDOW) or flat == capture(words)

    # Compare a record of each window
    snapshot = []
    for n in range(256):
        samples = [round(9000 * math.cos(2 * math.pi * (37.5 + 10 * k) * n / 256 + k)) for k in range(5)]
        snapshot.append(sum((sample & 0xFFFF) << (16 * k) for k, sample in enumerate(samples)))
    hann = record([snapshot], 0, 24, 5, parameters=False)
    flat = record([snapshot], 0, 24, 5, parameters=False, window=FLAT_WINDOW)
    differing = sum(a != b for a, b in zip(hann[1:], flat[1:]))
    print(f"flat window: header {flat[0]:016x} against Hann {hann[0]:016x}, "
          f"{differing} of {len(hann) - 1} matrix words differ")
    failures += flat[0] ^ hann[0] != 1 << 19 or differing == 0
    failures += record([snapshot], 0, 24, 5, parameters=False) != hann
    if failures:
        print("window check FAILED")
    else:
        print("window check passed")
    return failures == 0


def main(arguments):
    if arguments[:1] in (["schedule"], ["schedule-without-gaps"]):
        gaps = arguments[0] == "schedule"
        if gaps and not window_check():
            return 1
        for lanes in (1, 2):
            for pass_number in (1, 2):
                cycles, largest = schedule_check(lanes, pass_number, gaps=gaps)
                print(f"lanes {lanes} pass {pass_number}: {cycles} issue cycles, "
                      f"write buffer at most {largest}")
                if largest > 2:
                    print("schedule check FAILED")
                    return 1
        print("schedule check passed")
        return 0
    print("usage: sma_model.py schedule | schedule-without-gaps")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
