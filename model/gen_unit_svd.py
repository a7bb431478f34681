#!/usr/bin/env python3
"""Unit vectors and accuracy of the SVD engine."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from sma_svd import svd_band  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "tests" / "cases" / "unit" / "svd"
BANDS = 12
FIRST_ADDRESS = 416
WORDS_PER_MEMORY = 20
HALF_MIN = -(1 << 31)
HALF_MAX = (1 << 31) - 1


# Hermitian matrices as nested lists of complex numbers

def outer(a, b):
    return [[x * y.conjugate() for y in b] for x in a]


def add(a, b, scale=1.0):
    return [[a[i][j] + scale * b[i][j] for j in range(3)] for i in range(3)]


def identity():
    return [[complex(i == j) for j in range(3)] for i in range(3)]


def unit(v):
    length = math.sqrt(sum(x * x for x in v))
    return [x / length for x in v]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def wave(axis, ratio, angle=0.0):
    """Field of an elliptical wave whose normal is axis, axis ratio |ratio|."""
    k = unit(axis)
    axis = [1.0, 0.0, 0.0] if abs(k[0]) < 0.9 else [0.0, 1.0, 0.0]
    e1 = unit(cross(k, axis))
    e2 = cross(k, e1)
    c, s = math.cos(angle), math.sin(angle)
    f1 = [c * x + s * y for x, y in zip(e1, e2)]
    f2 = [c * y - s * x for x, y in zip(e1, e2)]
    field = [complex(x, ratio * y) for x, y in zip(f1, f2)]
    return outer(field, field)


def terms_of(matrix, trace):
    """Scale to the given trace and floor to the engine's nine inputs."""
    scale = trace / sum(matrix[i][i].real for i in range(3))

    def q(value):
        return max(HALF_MIN, min(HALF_MAX, math.floor(value * scale)))
    return [q(matrix[0][0].real), q(matrix[1][1].real), q(matrix[2][2].real),
            q(matrix[0][1].real), q(matrix[0][1].imag),
            q(matrix[0][2].real), q(matrix[0][2].imag),
            q(matrix[1][2].real), q(matrix[1][2].imag)]


def random_matrix(rng):
    if rng.random() < 0.4:
        axis = [rng.gauss(0, 1) for _ in range(3)]
        matrix = wave(axis, rng.uniform(-1, 1), rng.uniform(0, math.pi))
        return add(matrix, identity(), rng.choice([0, 1e-4, 1e-3, 1e-2, 0.1, 0.5]))
    matrix = [[0j] * 3 for _ in range(3)]
    for _ in range(rng.randint(1, 3)):
        weight = rng.uniform(0.05, 1)
        field = [complex(rng.gauss(0, weight), rng.gauss(0, weight)) for _ in range(3)]
        matrix = add(matrix, outer(field, field))
    return matrix


def random_terms(rng):
    return terms_of(random_matrix(rng), min(2.0 ** rng.uniform(6, 32.5), 2.0 ** 32 - 2))


def textbook():
    return [
        ("circular, normal z", terms_of(wave([0, 0, 1], 1), 2 ** 28)),
        ("circular, normal x", terms_of(wave([1, 0, 0], 1), 2 ** 28)),
        ("circular left-hand, normal y", terms_of(wave([0, 1, 0], -1), 2 ** 28)),
        ("circular, normal (1, 2, 2)/3", terms_of(wave([1, 2, 2], 1), 2 ** 28)),
        ("circular, oblique, small", terms_of(wave([-0.3, 0.5, 0.8], 1), 2 ** 20)),
        ("elliptical 0.5, oblique", terms_of(wave([0.2, -0.4, 0.9], 0.5, 0.3), 2 ** 26)),
        ("linear along x", [1 << 30, 0, 0, 0, 0, 0, 0, 0, 0]),
        ("linear, oblique in xy", terms_of(wave([0, 0, 1], 0, 0.7), 2 ** 27)),
        ("noise", [1 << 28] * 3 + [0] * 6),
        ("circular z with noise", terms_of(add(wave([0, 0, 1], 1), identity(), 0.1), 2 ** 29)),
        ("zero", [0] * 9),
        ("full-scale diagonal", [HALF_MAX] * 3 + [0] * 6),
    ]


def edge_cases(rng):
    return [
        ("one count", [1, 0, 0, 0, 0, 0, 0, 0, 0]),
        ("all minus one", [-1] * 9),
        ("negative diagonal", [-5000, -1, HALF_MIN, 7, -8, 9, -10, 11, -12]),
        ("off-diagonal only", [0, 0, 0, HALF_MAX, HALF_MIN, 12345, -54321, 1, -1]),
        ("all extremes", [HALF_MAX, HALF_MAX, HALF_MAX, HALF_MIN, HALF_MAX, HALF_MIN, HALF_MAX, HALF_MIN, HALF_MAX]),
        ("small with saturation", [3, 2, 1, 40000, 0, 0, 0, 0, -40000]),
        ("equal diagonal pair", [1 << 20, 1 << 20, 1 << 18, 1 << 17, 0, 0, 0, 0, 0]),
        ("zero off-diagonal, rising diagonal", [1000, 2000, 3000, 0, 0, 0, 0, 0, 0]),
        ("rank one, real", terms_of(outer([1, 2, -3], [1, 2, -3]), 2 ** 31)),
        ("bit 15 boundary", [32767, 32768, 0, 16384, -16384, 0, 0, 0, 0]),
        ("random 32-bit", [rng.randint(HALF_MIN, HALF_MAX) for _ in range(9)]),
        ("random positive diagonal", [rng.randint(0, HALF_MAX) for _ in range(3)]
         + [rng.randint(HALF_MIN, HALF_MAX) for _ in range(6)]),
    ]


# Vectors

def memory_images(sets):
    """Words 416 to 435 of the three accumulator memories, set by set."""
    lines = []
    for bands in sets:
        images = [[0] * WORDS_PER_MEMORY for _ in range(3)]
        for band, (_, terms) in enumerate(bands):
            halves = [(terms[0], terms[1]), (terms[2], 0), (terms[3], terms[4]),
                      (terms[5], terms[6]), (terms[7], terms[8])]
            for k, (high, low) in enumerate(halves):
                index = 5 * band + k
                images[index % 3][index // 3] = ((high & 0xFFFFFFFF) << 32) | (low & 0xFFFFFFFF)
        for memory in range(3):
            lines += [f"{word:016X}" for word in images[memory]]
    return lines


def write_vectors(sets, output):
    output.mkdir(parents=True, exist_ok=True)
    memory = memory_images(sets)
    (output / "svd_memory.hex").write_text("\n".join(memory) + "\n")
    print(f"wrote svd_memory.hex ({len(memory)} words)")
    expected = []
    for number, bands in enumerate(sets):
        for band, (name, terms) in enumerate(bands):
            values = svd_band(terms)
            expected.append(f"// set {number} band {band}: {name}")
            expected += [f"{value & 0xFFFF:04X}" for value in values]
    (output / "svd_expected.hex").write_text("\n".join(expected) + "\n")
    print(f"wrote svd_expected.hex ({len(sets) * BANDS * 5} values)")


# Accuracy against a floating-point SVD

def reference(terms):
    import numpy
    s00, s11, s22, r01, i01, r02, i02, r12, i12 = (float(t) for t in terms)
    real = numpy.array([[s00, r01, r02], [r01, s11, r12], [r02, r12, s22]])
    imag = numpy.array([[0, i01, i02], [-i01, 0, i12], [-i02, -i12, 0]])
    _, w, vt = numpy.linalg.svd(numpy.vstack([real, imag]))
    return vt[2], w


def accuracy(cases):
    worst = {}

    def note(key, error, name):
        if error > worst.get(key, (-1.0, ""))[0]:
            worst[key] = (error, name)

    for name, terms in cases:
        out = svd_band(terms)
        k, w = reference(terms)
        if w[0] == 0:
            continue
        ellipticity = w[1] / w[0]
        planarity = 1 - math.sqrt(w[2] / w[0])
        gap = (w[1] ** 2 - w[2] ** 2) / w[0] ** 2
        k_error = 32768 * min(max(abs(o / 32768 - r) for o, r in zip(out[:3], k)),
                              max(abs(o / 32768 + r) for o, r in zip(out[:3], k)))
        for limit in (0.1, 0.01, 0.001):
            if gap >= limit:
                note(f"k, eigenvalue gap >= {limit}", k_error, name)
        e_error = abs(out[3] - 32768 * ellipticity)
        for limit in (0.0, 0.1):
            if ellipticity >= limit:
                note(f"ellipticity >= {limit}", e_error, name)
        p_error = abs(out[4] - 32768 * planarity)
        for limit in (0.5, 0.9, 0.99, 1.01):
            if planarity < limit:
                note(f"planarity < {limit}", p_error, name)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=OUTPUT)
    parser.add_argument("--seed", type=int, default=640)
    parser.add_argument("--accuracy", type=int, metavar="COUNT",
                        help="compare COUNT random bands and the textbook cases with a float64 SVD")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    if arguments.accuracy:
        cases = [(f"random {n}", random_terms(rng)) for n in range(arguments.accuracy)] + textbook()
        print(f"{len(cases)} bands against a float64 SVD of the 32-bit inputs, errors in LSB of Q1.15")
        for key, (error, name) in accuracy(cases).items():
            print(f"  {key:32s} {error:8.1f}  ({name})")
        return

    sets = [textbook(), edge_cases(rng)]
    sets += [[(f"random {BANDS * s + b}", random_terms(rng)) for b in range(BANDS)] for s in range(2)]
    write_vectors(sets, arguments.out)


if __name__ == "__main__":
    main()
