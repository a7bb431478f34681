#!/usr/bin/env python3
"""Copy a lead table with one macro port's lead lowered"""

import sys

source, target, macro, amount = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lowered = 0
with open(source) as handle:
    lines = handle.read().splitlines()
for number, line in enumerate(lines):
    words = line.split()
    if number and words[0] == macro and words[6] != "-":
        words[6] = f"{float(words[6]) - amount:.4f}"
        lines[number] = " ".join(words)
        lowered += 1
if not lowered:
    sys.exit(f"{source} has no lead of {macro}")
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"lowered the lead of {macro} by {amount} ns into {target}")
