#!/usr/bin/env python3
"""Check that every macro keeps at least a reference layout's clock lead over its read registers"""

import argparse
import sys


def read_table(path):
    """{(macro, port, corner): lead} from a table of scripts/macro_lead.tcl"""
    leads = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("Macro"):
        raise ValueError(f"{path} is not a lead table")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 9:
            raise ValueError(f"{path}: unparsed line: {line}")
        if words[6] == "-":
            continue
        leads[tuple(words[:3])] = float(words[6])
    if not leads:
        raise ValueError(f"{path} holds no lead")
    return leads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", nargs="+", required=True, help="lead tables of the reference layout")
    parser.add_argument("--candidate", nargs="+", required=True, help="lead tables of the new layout")
    arguments = parser.parse_args()
    try:
        reference, candidate = {}, {}
        for path in arguments.reference:
            reference.update(read_table(path))
        for path in arguments.candidate:
            candidate.update(read_table(path))
    except (OSError, ValueError) as error:
        print(f"LEAD CHECK FAIL: {error}")
        return 1

    failures = 0
    print(f"{'Macro':6} {'Port':4} {'Corner':6} {'Reference':>9} {'New':>9} {'Change':>9}")
    for key in sorted(reference):
        if key not in candidate:
            print(f"{key[0]:6} {key[1]:4} {key[2]:6} {reference[key]:9.4f} {'missing':>9}  FAIL")
            failures += 1
            continue
        change = candidate[key] - reference[key]
        verdict = "" if change >= 0 else "  FAIL"
        failures += change < 0
        print(f"{key[0]:6} {key[1]:4} {key[2]:6} {reference[key]:9.4f} {candidate[key]:9.4f} {change:+9.4f}{verdict}")
    if failures:
        print(f"LEAD CHECK FAIL: {failures} macro ports lead their read registers by less than in the reference")
        return 1
    print(f"LEAD CHECK PASS: every one of {len(reference)} macro ports keeps at least the reference's lead")
    return 0


if __name__ == "__main__":
    sys.exit(main())
