#!/usr/bin/env python3
"""Copy an abstract with the first shape of one pin moved by a micron"""

import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "r_valid"
with open(source) as handle:
    text = handle.read()
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not block:
    sys.exit(f"{source} has no pin {pin}")
rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", block.group(0))
moved = "RECT  {:.3f} {:.3f} {:.3f} {:.3f}".format(float(rect.group(1)), float(rect.group(2)) + 1.0,
                                                 float(rect.group(3)), float(rect.group(4)) + 1.0)
changed = block.group(0).replace(rect.group(0), moved, 1)
with open(target, "w") as handle:
    handle.write(text.replace(block.group(0), changed, 1))
print(f"moved the first shape of {pin} up by 1 um into {target}")
