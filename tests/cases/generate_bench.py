#!/usr/bin/env python3
"""Testbench vectors of vicuna_sma."""

import argparse
import importlib.util
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import sma_model  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "bench"
POINTS = 256
FULL_SCALE = 32767
PARAMETER_WORDS = 15


class Interval:
    def __init__(self, average, first_bin, snapshots, sequence):
        assert len(snapshots) == average + 1 or sequence is None
        self.average = average
        self.first_bin = first_bin
        self.snapshots = snapshots
        self.sequence = sequence


# Build sample words

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def pack_word(samples):
    return sum((clip16(sample) & 0xFFFF) << (16 * k) for k, sample in enumerate(samples))


def words_of(components):
    return [pack_word([components[k][n] for k in range(5)]) for n in range(POINTS)]


def tone(bin_index, amplitude, phase):
    return [amplitude * math.cos(2 * math.pi * bin_index * n / POINTS + phase) for n in range(POINTS)]


def noise(rng, sigma):
    return [rng.gauss(0.0, sigma) for _ in range(POINTS)]


def add(*signals):
    return [sum(values) for values in zip(*signals)]


def add_words(first, second):
    """Sample-wise sum of two snapshots."""
    summed = []
    for a, b in zip(first, second):
        samples = [sma_model.signed(a >> (16 * k), 16) + sma_model.signed(b >> (16 * k), 16) for k in range(5)]
        summed.append(pack_word(samples))
    return summed


def random_snapshot(rng):
    return [rng.getrandbits(80) for _ in range(POINTS)]


def sines(rng, tones, sigma):
    """Each component gets the given (bin, amplitude) tones, each with its own phase."""
    components = []
    for k in range(5):
        parts = [tone(bin_index, amplitude * (1.0 - 0.15 * k), rng.uniform(0, 2 * math.pi))
                 for bin_index, amplitude in tones]
        components.append(add(*parts, noise(rng, sigma)))
    return words_of(components)


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def unit(vector):
    length = math.sqrt(sum(value * value for value in vector))
    return tuple(value / length for value in vector)


def circular_wave(rng, bin_index, amplitude, theta, phi, sigma, phase=None):
    """Circularly polarized magnetic field around the wave normal (theta, phi in degrees)."""
    theta = math.radians(theta)
    phi = math.radians(phi)
    normal = (math.sin(theta) * math.cos(phi), math.sin(theta) * math.sin(phi), math.cos(theta))
    first = unit(cross((0.0, 0.0, 1.0), normal)) if abs(normal[2]) < 0.99 else (1.0, 0.0, 0.0)
    second = cross(normal, first)
    if phase is None:
        phase = rng.uniform(0, 2 * math.pi)
    field = [[0.0] * POINTS for _ in range(3)]
    electric = [[0.0] * POINTS for _ in range(2)]
    for n in range(POINTS):
        angle = 2 * math.pi * bin_index * n / POINTS + phase
        b = [amplitude * (math.cos(angle) * first[i] + math.sin(angle) * second[i]) for i in range(3)]
        e = cross(normal, b)
        for i in range(3):
            field[i][n] = b[i] + rng.gauss(0.0, sigma)
        for i in range(2):
            electric[i][n] = 0.6 * e[i] + rng.gauss(0.0, sigma)
    return words_of(field + electric)


def full_scale_sines(rng, bins):
    """One full-scale sine a component, centred on a bin, each with its own phase."""
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(5)]
    components = [[FULL_SCALE * math.sin(2 * math.pi * bins[k] * n / POINTS + phases[k])
                   for n in range(POINTS)] for k in range(5)]
    return words_of(components)


def square_waves(bins):
    """Full-scale square waves, which reach -32768."""
    components = [[-32768 if (n * bins[k] // (POINTS // 2)) % 2 else 32767 for n in range(POINTS)]
                  for k in range(5)]
    return words_of(components)


# Define the runs

def workload(rng):
    return [
        Interval(0, 24, [circular_wave(rng, 40, 9000, 30, 20, 400)], 0),
        Interval(0, 24, [sines(rng, [(31.5, 6000), (77, 16000)], 300)], 1),
        Interval(0, 24, [random_snapshot(rng)], 2),
        Interval(0, 24, [circular_wave(rng, 95.3, 4000, 70, 200, 200)], 3),
    ]


def reconfigure(rng):
    second = [circular_wave(rng, 33, 6000, 45, 120, 500) for _ in range(3)] + [random_snapshot(rng)]
    third = [add_words(circular_wave(rng, 88.5, 3000 + 1000 * s, 60, 300, 250),
                       sines(rng, [(51, 800)], 0)) for s in range(16)]
    return [
        Interval(0, 10, [sines(rng, [(12, 10000), (60, 3000)], 400)], 0),
        Interval(3, 10, second, 1),
        Interval(15, 40, third, 2),
    ]


def edge_bins(rng):
    low = [add_words(sines(rng, [(0, 5000), (2, 7000), (47.5, 3000)], 300), sines(rng, [(90, 1200)], 0))
           for _ in range(2)]
    high = [sines(rng, [(160, 9000), (200.5, 5000), (255, 4000)], 350)]
    return [Interval(1, 0, low, 0), Interval(0, 160, high, 1)]


def core_reset(rng):
    intervals = [
        Interval(0, 50, [circular_wave(rng, 70, 8000, 20, 45, 400)], 0),
        Interval(0, 50, [sines(rng, [(55, 12000), (100, 4000)], 300)], 0),
        Interval(0, 50, [random_snapshot(rng)], 1),
        Interval(0, 50, [circular_wave(rng, 120.5, 5000, 80, 10, 150)], 0),
        Interval(0, 50, [sines(rng, [(66.5, 10000), (130, 5000)], 250)], 0),
    ]

    # Draw the record cut in its wave parameters last, so that the other intervals keep their samples
    intervals.insert(3, Interval(0, 50, [circular_wave(rng, 90, 6000, 55, 300, 200)], 0))
    return intervals


def apb_reset(rng):
    return [
        Interval(1, 30, [circular_wave(rng, 60, 7000, 35, 250, 450) for _ in range(2)], 0),
        Interval(1, 30, [sines(rng, [(42, 11000), (111, 2500)], 300) for _ in range(2)], 1),
        Interval(1, 30, [random_snapshot(rng) for _ in range(2)], 2),
    ]


def control(rng):
    dropped = [random_snapshot(rng) for _ in range(2)]
    kept = [circular_wave(rng, 100, 10000, 50, 80, 500) for _ in range(2)]
    cut = [sines(rng, [(75, 14000), (120, 9000)], 300) for _ in range(2)]
    twelve = [add_words(circular_wave(rng, 44.5, 2500 + 400 * s, 40, 160, 300), sines(rng, [(90, 1500)], 0))
              for s in range(12)]
    return [Interval(1, 60, dropped, None), Interval(1, 60, kept, 0),
            Interval(3, 60, cut, None), Interval(11, 36, twelve, 1)]


def full_scale(rng):
    same_bin = [full_scale_sines(rng, [100] * 5) for _ in range(3)]
    mixed = [full_scale_sines(rng, [70, 85, 100, 120, 150]), square_waves([64, 64, 96, 128, 32]),
             full_scale_sines(rng, [159, 159, 80, 80, 64])]
    return [Interval(2, 64, same_bin, 0), Interval(2, 64, mixed, 1)]


def workload_n16(rng):
    snapshots = ([circular_wave(rng, 40, 9000, 30, 20, 400) for _ in range(6)]
                 + [sines(rng, [(31.5, 6000), (77, 16000)], 300) for _ in range(5)]
                 + [random_snapshot(rng) for _ in range(5)])
    return [Interval(15, 24, snapshots, 0)]


def quarter_rate_n16(rng):
    snapshots = [add_words(circular_wave(rng, 36, 6000, 25, 135, 400), sines(rng, [(64.5, 4000)], 0))
                 for _ in range(16)]
    return [Interval(15, 20, snapshots, 0)]


def quarter_rate(rng):
    return [
        Interval(0, 20, [circular_wave(rng, 36, 8000, 25, 135, 400)], 0),
        Interval(0, 20, [sines(rng, [(27, 9000), (64.5, 6000)], 300)], 1),
        Interval(0, 20, [random_snapshot(rng)], 2),
        Interval(0, 20, [circular_wave(rng, 80, 5000, 65, 330, 120)], 3),
    ]


RUNS = {
    "workload": workload,
    "reconfigure": reconfigure,
    "edge_bins": edge_bins,
    "core_reset": core_reset,
    "apb_reset": apb_reset,
    "control": control,
    "full_scale": full_scale,
    "idle": lambda rng: [],
    "quarter_rate": quarter_rate,
    "workload_n16": workload_n16,
    "quarter_rate_n16": quarter_rate_n16,
    "idle_n16": lambda rng: [],
}


# Write the files

def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def check_values(words, name):
    """Stop on a matrix value that is infinity or NaN."""
    for index, word in enumerate(words[1:76], start=1):
        for k in range(4):
            value = (word >> (16 * k)) & 0xFFFF
            if value & 0x7C00 == 0x7C00:
                raise SystemExit(f"{name}: word {index} holds infinity or NaN ({value:04x})")


def generate(name, parameters, output):
    rng = random.Random(sum(ord(c) << (8 * (i % 4)) for i, c in enumerate(name)))
    intervals = RUNS[name](rng)
    samples = []
    records = []
    for interval in intervals:
        for words in interval.snapshots:
            assert len(words) == POINTS
            samples.extend(words)
        if interval.sequence is None:
            continue
        words = sma_model.record(interval.snapshots, interval.average, interval.first_bin,
                                 interval.sequence, parameters=parameters)
        check_values(words, name)
        if not parameters:
            words = words + [0] * PARAMETER_WORDS
        assert len(words) == sma_model.RECORD_WORDS
        records.extend(words)
    compared = sma_model.RECORD_WORDS if parameters else sma_model.RECORD_WORDS - PARAMETER_WORDS
    plan = [len(samples) // POINTS, len(records) // sma_model.RECORD_WORDS, compared]
    write_hex(output / f"{name}.plan.hex", plan, 4)
    if samples:
        write_hex(output / f"{name}.samples.hex", samples, 20)
        write_hex(output / f"{name}.records.hex", records, 16)
    print(f"{name}: {plan[0]} snapshots, {plan[1]} records, {compared} words compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    arguments = parser.parse_args()

    # Use the wave parameters once their model is in place
    parameters = importlib.util.find_spec("sma_svd") is not None
    if not parameters:
        print("no model of the SVD engine: parameter words are written as 0 and not compared")

    arguments.output.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs or RUNS:
        if name not in RUNS:
            raise SystemExit(f"unknown run {name}")
        generate(name, parameters, arguments.output)


if __name__ == "__main__":
    main()
