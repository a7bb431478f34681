#!/usr/bin/env python3
"""Scan netlist with one chain broken: a flop in chain 3 gets its scan input tied low."""
import re
import sys

CHAIN = 3
POSITION = 100

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Index the scan flops by the net on their scan input, and buffers and inverters by their input
cell = re.compile(r"^\s*(sg13g2_sdfrbp|sg13g2_buf|sg13g2_inv)_\d+\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
by_input = {}
buffers = {}
for match in cell.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\S+)\s*\)", match.group(3)))
    if match.group(1) != "sg13g2_sdfrbp":
        buffers.setdefault(pins["A"], []).append(pins.get("X", pins.get("Y")))
    else:
        by_input[pins["SCD"]] = (match, pins["Q"])


def next_flop(net):
    """The scan flop fed by a net, directly or through buffers and inverters"""
    pending = [net]
    while pending:
        net = pending.pop()
        if net in by_input:
            return by_input[net]
        pending += buffers.get(net, [])
    return None

# Walk along the chain to the chosen flop
net = f"scan_in[{CHAIN}]"
for step in range(POSITION + 1):
    found = next_flop(net)
    if found is None:
        sys.exit(f"chain {CHAIN} of {source} ends after {step} flops")
    match, net = found

# Tie its scan input low
name = match.group(2)
statement = re.sub(r"\.SCD\(\s*\S+\s*\)", ".SCD(1'b0)", match.group(0), count=1)
open(target, "w").write(text[:match.start()] + statement + text[match.end():])
print(f"Wrote {target} with the scan input of {name}, flop {POSITION + 1} of chain {CHAIN}, tied low")
