#!/usr/bin/env python3
"""Runs that stop on the bench's first-edge checks of a core reset."""

import pathlib
import re
import sys

# Release 1.6 takes the core reset at its third rising clk edge, so tb/pending lists the runs that meet the
# bench's checks of the first edge: s_ready low at once, and with the cell checks every clock gate closed at
# once. Each run must stop on one of them, within three clk periods of a core reset, with no error or failed
# case before. One that passes fails here, since its row must then go.
FIRST_EDGE = "BENCH FAIL: s_ready high during the core reset or in the first cycle after it"
GATE_CLOSED = re.compile(r"BENCH FAIL: clock gate \S+ is open in cycle \d+ where it must be closed")
FAULT = re.compile(r"BENCH FAIL|ERROR:|^CASE .* FAIL")
TIME = re.compile(r"^\s*([0-9.]+) ns ")
PERIOD = re.compile(r"clk period ([0-9.]+) ns")
RESET_EDGES = 3


def judge(path):
    if not path.is_file():
        return f"no log {path}"
    lines = path.read_text(errors="replace").splitlines()
    if any(line.startswith("BENCH PASS") for line in lines):
        return f"{path.name} passed, so its row in tb/pending must be removed"
    first = next((i for i, line in enumerate(lines) if FAULT.search(line)), None)
    if first is None:
        return f"{path.name} has no failure line"
    line = lines[first]
    if FIRST_EDGE not in line and not GATE_CLOSED.search(line):
        return f"{path.name} fails on another check: {line.strip()}"

    # Find the core reset that the failure follows
    period = next((float(m.group(1)) for m in map(PERIOD.search, lines) if m), None)
    resets = [float(TIME.match(text).group(1)) for text in lines[:first]
              if "core reset asserted" in text and TIME.match(text)]
    failed = TIME.match(line)
    if period is None or not resets or failed is None:
        return f"{path.name}: no clk period, core reset or time before its failure"
    after = float(failed.group(1)) - resets[-1]
    if not 0.0 <= after < RESET_EDGES * period:
        return f"{path.name} fails {after:.1f} ns after its last core reset: {line.strip()}"
    cases = sum(1 for text in lines if re.match(r"CASE \S+ pass", text))
    print(f"first-edge: {path.name} stops {after:.1f} ns into a core reset on: {line.split('BENCH FAIL: ')[1]}, "
          f"after {cases} passing cases")
    return None


def main():
    if len(sys.argv) < 2:
        print("usage: first_edge_miss.py LOG...")
        return 1
    faults = [fault for fault in (judge(pathlib.Path(name)) for name in sys.argv[1:]) if fault]
    for fault in faults:
        print(f"first-edge FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
