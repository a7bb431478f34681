#!/usr/bin/env python3
"""Vectors of the capture and transform unit tests."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_roms  # noqa: E402
import sma_model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "tests" / "cases" / "unit"

# Words of the snapshot that the capture test drops by closing capture early
PARTIAL_WORDS = 40


def pack_word(samples):
    return sum((sample & 0xFFFF) << (16 * k) for k, sample in enumerate(samples))


def pack_element(value):
    real, imag = value
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def write_hex(name, values, digits):
    path = OUTPUT / name
    path.write_text("".join(f"{value:0{digits}X}\n" for value in values))
    print(f"wrote {path.relative_to(ROOT)} ({len(values)} lines)")


def sine(amplitude, cycles, phase, n):
    return max(-32768, min(32767, round(amplitude * math.sin(2 * math.pi * cycles * n / 256 + phase))))


# Capture

def random_snapshot(generator):
    extremes = [-32768, -32767, -1, 0, 1, 32766, 32767]
    words = []
    for n in range(256):
        if n % 16 == 5:
            samples = [generator.choice(extremes) for _ in range(5)]
        else:
            samples = [generator.randint(-32768, 32767) for _ in range(5)]
        words.append(pack_word(samples))
    return words


def sine_snapshot():
    settings = [(32767, 1, 0.0), (32767, 12, 0.3), (20000, 37, 1.1), (1000, 100, 2.0), (32767, 127, 0.7)]
    return [pack_word([sine(a, f, p, n) for a, f, p in settings]) for n in range(256)]


def capture_vectors(generator):
    partial = [generator.getrandbits(80) for _ in range(PARTIAL_WORDS)]
    snapshots = [random_snapshot(generator), sine_snapshot()]
    expected = []
    for words in snapshots:
        for memory in sma_model.capture(words):
            expected.extend(pack_element(value) for value in memory)
    write_hex("capture_words.hex", partial + snapshots[0] + snapshots[1], 20)
    write_hex("capture_expect.hex", expected, 8)


# Transform

def stages(memory):
    """The memory after each of the eight stages."""
    data = list(memory)
    results = []
    for stage in range(8):
        half = 1 << stage
        for group in range(0, 256, 2 * half):
            for j in range(half):
                top = group + j
                bottom = top + half
                twiddle = sma_model.TWIDDLE[j << (7 - stage)]
                data[top], data[bottom] = sma_model.butterfly(data[top], data[bottom], twiddle)
        results.append(list(data))
    assert results[-1] == sma_model.transform(memory)
    return results


def saturating_count(memory):
    """Results that the saturation clipped, found by redoing each stage without it."""
    data = list(memory)
    count = 0
    for stage in range(8):
        half = 1 << stage
        for group in range(0, 256, 2 * half):
            for j in range(half):
                top = group + j
                bottom = top + half
                wr, wi = sma_model.TWIDDLE[j << (7 - stage)]
                (ar, ai), (br, bi) = data[top], data[bottom]
                tr = br * wr - bi * wi
                ti = br * wi + bi * wr
                raw = [(ar * 32768 + tr + 32768) >> 16, (ai * 32768 + ti + 32768) >> 16,
                       (ar * 32768 - tr + 32768) >> 16, (ai * 32768 - ti + 32768) >> 16]
                count += sum(not -32768 <= value <= 32767 for value in raw)
                data[top], data[bottom] = sma_model.butterfly(data[top], data[bottom], (wr, wi))
    return count


def random_memories(generator):
    full = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(256)]
    small = [(generator.randint(-1000, 1000), generator.randint(-1000, 1000)) for _ in range(256)]
    real = [(generator.randint(-32768, 32767), 0) for _ in range(256)]
    # A full-scale phasor of period 4 leaves (32767, 32767) at both inputs of
    # every stage 2 butterfly with j = 1, whose top result then clips.
    phasor = [(32767, 32767), (-32767, -32767), (-32767, 32767), (32767, -32767)]
    clipping = []
    for group in range(32):
        sign = 1 if group % 2 == 0 else -1
        clipping += [(sign * real, sign * imag) for real, imag in phasor * 2]
    # Stage 0 pairs a = (32767, -32768), b = (-32768, 32767) and the mirrored pair
    edges = []
    for pair in range(128):
        if pair % 2 == 0:
            edges += [(32767, -32768), (-32768, 32767)]
        else:
            edges += [(-32768, 32767), (32767, -32768)]
    return [full, small, real, clipping, edges]


def sine_memories():
    settings = [(32767, 1, 0.0), (32767, 64, 0.5), (16000, 5, 1.0), (32767, 128, 0.25), (3000, 200, 2.5)]
    words = [pack_word([sine(a, f, p, n) for a, f, p in settings]) for n in range(256)]
    return sma_model.capture(words)


def fft_vectors(name, memories, need_saturation):
    inputs = []
    expected = []
    clipped = 0
    for memory in memories:
        inputs.extend(pack_element(value) for value in memory)
        for data in stages(memory):
            expected.extend(pack_element(value) for value in data)
        clipped += saturating_count(memory)
    print(f"case {name}: {clipped} results saturated")
    if need_saturation and clipped == 0:
        raise SystemExit(f"case {name} does not reach the saturation")
    write_hex(f"fft_{name}_in.hex", inputs, 8)
    write_hex(f"fft_{name}_stages.hex", expected, 8)


def main():
    parser = argparse.ArgumentParser(description="Write the capture and transform unit vectors.")
    parser.add_argument("--seed", type=int, default=2026)
    arguments = parser.parse_args()

    if gen_roms.hann_table() != sma_model.HANN or gen_roms.twiddle_table() != sma_model.TWIDDLE:
        raise SystemExit("the ROM tables differ from the reference model")
    print("ROM tables match the reference model")

    generator = random.Random(arguments.seed)
    OUTPUT.mkdir(parents=True, exist_ok=True)
    capture_vectors(generator)
    fft_vectors("random", random_memories(generator), True)
    fft_vectors("sine", sine_memories(), False)
    return 0


if __name__ == "__main__":
    sys.exit(main())
