#!/usr/bin/env python3
"""Hand-off constraints with one port delay moved: the -min output delay of
apb_prdata[19], the worst output hold path at the fast corner, 1 ns lower."""
import re
import sys

PORT = "apb_prdata[19]"
SHIFT = -1.0

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
pattern = re.compile(r"^(set_output_delay) (\S+) (.* -min .*\[get_ports \{" + re.escape(PORT) + r"\}\])$")
found = [index for index, line in enumerate(lines) if pattern.match(line)]
if len(found) != 1:
    sys.exit(f"{source}: found {len(found)} -min output delays of {PORT}, need exactly one")
verb, value, rest = pattern.match(lines[found[0]]).groups()
moved = float(value) + SHIFT
lines[found[0]] = f"{verb} {moved:.4f} {rest}"
open(target, "w").write("\n".join(lines))
print(f"Wrote {target} with the -min output delay of {PORT} moved from {value} to {moved:.4f} ns")
