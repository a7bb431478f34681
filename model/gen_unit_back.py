#!/usr/bin/env python3
"""Unit vectors for the band averager and the record formatter."""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

BANDS = 12
BINS_PER_BAND = 8
WORDS = 13
PASS1_WORDS = 8
MEMORY_WORDS = 512
MATRIX_VALUES = 300
PARAMETER_VALUES = 60
HALF_MIN = -(1 << 31)
HALF_MAX = (1 << 31) - 1

# N - 1 of each averager case
AVERAGES = [0, 2, 4, 15, 6, 11]

# Accumulator words behind the SVD input words k = 0 to 4
SVD_SOURCES = [6, 7, 0, 1, 3]

# Kinds of band sum, drawn for every band, word and half
KINDS = ["typical", "typical", "random", "tiny", "tie", "tie", "carry", "zero", "extreme"]


# Arithmetic

def binary16(value):
    """Round an exact rational once to binary16, nearest even, with subnormals."""
    if value == 0:
        return 0x0000
    sign = 0x8000 if value < 0 else 0x0000
    magnitude = abs(Fraction(value))
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -14)
    scaled = magnitude / Fraction(2) ** (exponent - 10)
    integer = scaled.numerator // scaled.denominator
    fraction = scaled - integer
    if fraction > Fraction(1, 2) or (fraction == Fraction(1, 2) and integer % 2 == 1):
        integer += 1
    if integer == 2048:
        integer = 1024
        exponent += 1
    if integer < 1024:
        return sign | integer
    if exponent > 15:
        return sign | 0x7C00
    return sign | ((exponent + 15) << 10) | (integer - 1024)


def decode16(bits):
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    sign = -1 if bits & 0x8000 else 1
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 24)
    return sign * Fraction(1024 + fraction, 1 << 10) * Fraction(2) ** (exponent - 15)


def self_check():
    print("model: checking binary16 rounding")
    assert binary16(Fraction(49177 << 12, 3 << 15)) == 0x6801
    assert binary16(Fraction(65519)) == 0x7BFF
    assert binary16(Fraction(65520)) == 0x7C00
    assert binary16(Fraction(-1, 1 << 24)) == 0x8001
    assert binary16(Fraction(1, 1 << 25)) == 0x0000
    assert binary16(Fraction(3, 1 << 25)) == 0x0002

    # Compare every midpoint and its neighbours with a decode of the neighbours
    tiny = Fraction(1, 1 << 40)
    for low in range(0x7BFF):
        a = decode16(low)
        b = decode16(low + 1)
        middle = (a + b) / 2
        even = low if low % 2 == 0 else low + 1
        assert binary16(a) == low
        assert binary16(-a) == (0x8000 | low if low else 0)
        assert binary16(middle) == even
        assert binary16(middle - tiny) == low
        assert binary16(middle + tiny) == low + 1
    print("model: rounding is correct at all 31,743 midpoints")


# Averager

def memory_location(q, word):
    if word < PASS1_WORDS:
        index = PASS1_WORDS * q + word
        return index % 3, index // 3
    index = 5 * q + word - PASS1_WORDS
    return index % 3, 256 + index // 3


def spread_sum(rng, total, spread):
    """Eight 32-bit values that add up to total, spread around total / 8."""
    parts = [total // 8] * 8
    parts[0] += total - sum(parts)
    for n in range(0, 8, 2):
        room = min(HALF_MAX - parts[n], parts[n + 1] - HALF_MIN, parts[n] - HALF_MIN, HALF_MAX - parts[n + 1])
        delta = rng.randint(-min(spread, room), min(spread, room))
        parts[n] += delta
        parts[n + 1] -= delta
    assert sum(parts) == total
    assert all(HALF_MIN <= part <= HALF_MAX for part in parts)
    rng.shuffle(parts)
    return parts


def band_sum(rng, kind, divisor):
    if kind == "zero":
        return 0
    if kind == "tiny":
        return rng.randint(-4 * divisor, 4 * divisor)
    if kind == "tie":
        # Halfway between two neighbours of exponent E, so S = N (2k + 1) 2^(E + 4)
        exponent = rng.randint(-4, 14)
        odd = 2 * rng.randint(1024, 2047) + 1
        total = divisor * odd << (exponent + 4)
        while total > 1 << 34:
            total >>= 1
        return rng.choice([-1, 1]) * total + rng.choice([0, 0, 0, -1, 1])
    if kind == "carry":
        # Just below a power of two, where rounding carries into the exponent
        exponent = rng.randint(-14, 15)
        edge = (divisor << 15) * Fraction(2) ** exponent
        total = int(edge) - rng.randint(0, 3)
        return rng.choice([-1, 1]) * total
    if kind == "extreme":
        return rng.choice([-(1 << 34), (1 << 34) - 8, -(1 << 34) + 8])
    raise ValueError(kind)


def band_halves(rng, kind, divisor):
    """The eight accumulator halves of one band term."""
    if kind == "typical":
        bound = divisor << 26
        return [rng.randint(-bound, bound) for _ in range(8)]
    if kind == "random":
        return [rng.randint(HALF_MIN, HALF_MAX) for _ in range(8)]
    spread = rng.choice([0, 1 << 12, 1 << 24, 1 << 30])
    return spread_sum(rng, band_sum(rng, kind, divisor), spread)


def averager_case(rng, average, example=False):
    divisor = average + 1
    memory = [[rng.getrandbits(64) for _ in range(MEMORY_WORDS)] for _ in range(3)]
    sums = {}
    for band in range(BANDS):
        for word in range(WORDS):
            halves = [band_halves(rng, rng.choice(KINDS), divisor) for _ in range(2)]

            # Place the example of the specification in band 0, word 0
            if example and band == 0 and word == 0:
                halves[0] = spread_sum(rng, 49177 << 12, 1 << 20)

            for offset in range(BINS_PER_BAND):
                m, address = memory_location(BINS_PER_BAND * band + offset, word)
                high = halves[0][offset] & 0xFFFFFFFF
                low = halves[1][offset] & 0xFFFFFFFF
                memory[m][address] = (high << 32) | low
            sums[band, word] = (sum(halves[0]), sum(halves[1]))
    return memory, sums


def expected(sums, average):
    """The 300 record values and the 60 SVD input words of one averager run."""
    scale = (average + 1) << 15
    values = []
    svd = []
    for band in range(BANDS):
        for word in range(WORDS):
            high, low = sums[band, word]
            values.append(binary16(Fraction(high, scale)))
            if word != WORDS - 1:
                values.append(binary16(Fraction(low, scale)))
        for k, word in enumerate(SVD_SOURCES):
            high, low = sums[band, word]
            if k == 1:
                low = 0
            svd.append((((high >> 3) & 0xFFFFFFFF) << 32) | ((low >> 3) & 0xFFFFFFFF))
    return values, svd


# Formatter

def formatter_case(rng, sequence, style):
    average = rng.randint(0, 15)
    first_bin = rng.randint(0, 160)
    header = (0xA55A << 48) | (sequence << 32) | (average << 28) | (first_bin << 20)
    values = [rng.getrandbits(16) for _ in range(MATRIX_VALUES + PARAMETER_VALUES)]
    if style == "dense":
        gaps = [0] * len(values)
    elif style == "random":
        gaps = [rng.choice([0, 0, 1, 2, 3, 7]) for _ in values]
    else:
        gaps = [rng.choice([0, 6, 7]) if n % 2 == 0 else 0 for n in range(MATRIX_VALUES)]
        gaps += [rng.choice([100, 255]) for _ in range(PARAMETER_VALUES)]
    words = [header]
    for n in range(0, len(values), 4):
        words.append(sum(values[n + k] << (16 * k) for k in range(4)))
    inputs = [header] + [(gap << 16) | value for gap, value in zip(gaps, values)]
    return inputs, words


# Output

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases" / "unit")
    parser.add_argument("--seed", type=int, default=2718)
    parser.add_argument("--skip-self-check", action="store_true")
    arguments = parser.parse_args()

    if not arguments.skip_self_check:
        self_check()

    rng = random.Random(arguments.seed)
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    # Write the averager cases
    write_hex(out / "band_average_cases.hex", [len(AVERAGES)] + AVERAGES, 2)
    for case, average in enumerate(AVERAGES):
        memory, sums = averager_case(rng, average, example=average == 2)
        values, svd = expected(sums, average)
        if average == 2:
            assert values[0] == 0x6801
        for m in range(3):
            write_hex(out / f"band_average_{case}_mem{m}.hex", memory[m], 16)
        write_hex(out / f"band_average_{case}_values.hex", values, 4)
        write_hex(out / f"band_average_{case}_svd.hex", svd, 16)
        magnitudes = [value & 0x7FFF for value in values]
        print(f"band_average case {case}: N = {average + 1}, "
              f"{sum(1 for m in magnitudes if m == 0)} zero, "
              f"{sum(1 for m in magnitudes if 0 < m < 0x400)} subnormal, "
              f"{sum(1 for m in magnitudes if m == 0x7C00)} infinite of {len(values)}")

    # Write the formatter records
    for case, style in enumerate(["dense", "random", "sparse"]):
        inputs, words = formatter_case(rng, case, style)
        write_hex(out / f"formatter_{case}_in.hex", inputs, 16)
        write_hex(out / f"formatter_{case}_words.hex", words, 16)
        print(f"formatter case {case}: {style} gaps, {len(words)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
