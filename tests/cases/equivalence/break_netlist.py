#!/usr/bin/env python3
"""Deliberately broken netlist for the equivalence check: the registers behind
apb_prdata[0] and apb_prdata[1] swap their data inputs."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cells = {}
for match in re.finditer(r"^\s*sg13g2_\w*df\w*\s+\S+\s*\((.*?)\);", text, flags=re.MULTILINE | re.DOTALL):
    output = re.search(r"\.Q\((apb_prdata\[[01]\])\)", match.group(1))
    data = re.search(r"\.D\(([^)]*)\)", match.group(1))
    if output and data:
        cells[output.group(1)] = (match.start(1) + data.start(1), match.start(1) + data.end(1), data.group(1))
if len(cells) != 2:
    sys.exit(f"{source}: found registers for {sorted(cells)}, need apb_prdata[0] and apb_prdata[1]")
(start0, end0, net0), (start1, end1, net1) = sorted(cells.values())
text = text[:start0] + net1 + text[end0:start1] + net0 + text[end1:]
open(target, "w").write(text)
print(f"Wrote {target} with the data inputs of apb_prdata[0] and apb_prdata[1] swapped ({net0}, {net1})")
