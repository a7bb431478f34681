#!/usr/bin/env python3
"""Unit vectors for the product lanes and the accumulation."""

import argparse
import random
import sys
from pathlib import Path

import sma_model

MEMORY_WORDS = 512
ACCUMULATOR_WORDS = 416
SAMPLE_WORDS = 256
HALF_MIN = -(1 << 31)
HALF_MAX = (1 << 31) - 1

# Intervals: first bin, then the data set of each snapshot
INTERVALS = [
    (0, [0, 1, 2]),
    (160, [3, 4]),
    (37, [5] * 36),
    (93, [6]),
]

# Data sets drawn from full-scale values only, so that sums saturate
EXTREME_SETS = {5}


def sample(rng, extreme):
    if extreme:
        return rng.choice([-32768, 32767])
    kind = rng.random()
    if kind < 0.1:
        return rng.choice([-32768, -32767, 32767])
    if kind < 0.3:
        return rng.randint(-64, 64)
    return rng.randint(-32768, 32767)


def data_set(rng, extreme):
    """Bin values of the five sample memories, (real, imaginary) per address."""
    return [[(sample(rng, extreme), sample(rng, extreme)) for _ in range(SAMPLE_WORDS)]
            for _ in range(5)]


def sample_word(value):
    real, imag = value
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def accumulator_word(high, low):
    return ((high & 0xFFFFFFFF) << 32) | (low & 0xFFFFFFFF)


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def self_check():
    # Check the rounding and the word table against hand values
    largest = [(-32768, -32768)] * 5
    assert sma_model.word_products(largest, 6) == (1 << 26, 1 << 26)
    assert sma_model.word_products(largest, 12) == (1 << 26, 0)
    assert sma_model.round28(15) == 0
    assert sma_model.round28(16) == 1
    assert sma_model.round28(-16) == 0
    assert sma_model.round28(-17) == -1
    assert sma_model.memory_location(95, 7) == (2, 255)
    assert sma_model.memory_location(95, 12) == (2, 415)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases" / "unit")
    parser.add_argument("--seed", type=int, default=1414)
    arguments = parser.parse_args()

    self_check()
    rng = random.Random(arguments.seed)
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    # Draw the data sets and the old memory contents
    set_count = max(max(sets) for _, sets in INTERVALS) + 1
    sets = [data_set(rng, index in EXTREME_SETS) for index in range(set_count)]
    preload = [[rng.getrandbits(64) for _ in range(MEMORY_WORDS)] for _ in range(3)]

    # Accumulate every interval and keep the memory image after it
    plan = []
    expected = []
    upper = 0
    lower = 0
    for first_bin, snapshot_sets in INTERVALS:
        accumulators = [[None] * len(sma_model.WORDS) for _ in range(sma_model.BINS)]
        for index, set_index in enumerate(snapshot_sets):
            first = index == 0
            last = index == len(snapshot_sets) - 1
            sma_model.accumulate(accumulators, sets[set_index], first_bin, first)
            plan.append((first << 15) | (last << 14) | (set_index << 8) | first_bin)

        image = [list(words) for words in preload]
        for q in range(sma_model.BINS):
            for word in range(len(sma_model.WORDS)):
                high, low = accumulators[q][word]
                memory, address = sma_model.memory_location(q, word)
                assert address < ACCUMULATOR_WORDS
                image[memory][address] = accumulator_word(high, low)
                upper += (high == HALF_MAX) + (low == HALF_MAX)
                lower += (high == HALF_MIN) + (low == HALF_MIN)
        for memory in range(3):
            expected += image[memory]
        print(f"interval first_bin {first_bin}: {len(snapshot_sets)} snapshot(s)")

    # Both saturation limits must be reached
    print(f"saturated halves: {upper} at the upper limit, {lower} at the lower limit")
    assert upper > 0 and lower > 0

    write_hex(out / "accumulate_plan.hex", [len(plan)] + plan, 4)
    write_hex(out / "accumulate_bins.hex",
              [sample_word(value) for values in sets for memory in values for value in memory], 8)
    write_hex(out / "accumulate_preload.hex", [word for words in preload for word in words], 16)
    write_hex(out / "accumulate_expected.hex", expected, 16)
    print(f"accumulate: {len(plan)} snapshots, {set_count} data sets, "
          f"{len(INTERVALS)} intervals written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
