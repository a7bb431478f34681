#!/usr/bin/env python3
"""Compare the size, signal pins and supply pins of two abstracts (LEF)"""

import argparse
import re
import sys


def read_abstract(path):
    """Size and pins of the one macro in a LEF file: {name: (direction, use, shapes)}"""
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise ValueError(f"{path} gives no size")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ValueError(f"{path}: pin {name} has a shape before its layer")
                shapes.append((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        raise ValueError(f"{path} has no pins")
    return macros[0], (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the layout whose place is taken")
    parser.add_argument("candidate", help="abstract that takes its place")
    arguments = parser.parse_args()

    try:
        reference = read_abstract(arguments.reference)
        candidate = read_abstract(arguments.candidate)
    except (OSError, ValueError) as error:
        print(f"ABSTRACT CHECK FAIL: {error}")
        return 1

    print(f"Comparing {arguments.candidate} with {arguments.reference}")
    problems = []
    if reference[0] != candidate[0]:
        problems.append(f"macro {candidate[0]} in place of {reference[0]}")
    if reference[1] != candidate[1]:
        problems.append(f"size {candidate[1][0]} x {candidate[1][1]} in place of {reference[1][0]} x {reference[1][1]}")
    reference_pins, candidate_pins = reference[2], candidate[2]
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        problems.append(f"pin {name} is new")
    counts = {"signal": 0, "supply": 0}
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        kind = "supply" if reference_pins[name][1] in ("POWER", "GROUND") else "signal"
        counts[kind] += 1
        if reference_pins[name][:2] != candidate_pins[name][:2]:
            problems.append(f"pin {name} is {candidate_pins[name][:2]} in place of {reference_pins[name][:2]}")
        if reference_pins[name][2] != candidate_pins[name][2]:
            moved = sorted(set(candidate_pins[name][2]) ^ set(reference_pins[name][2]))
            problems.append(f"pin {name} has other shapes, first {moved[0]}")
    print(f"  {counts['signal']} signal pins and {counts['supply']} supply pins in both, size "
          f"{reference[1][0]} x {reference[1][1]} um")
    for problem in problems:
        print(f"  FAIL {problem}")
    if problems:
        print(f"ABSTRACT CHECK FAIL: {len(problems)} differences")
        return 1
    print("ABSTRACT CHECK PASS: the same size, signal pins and supply pins, shape for shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
