#!/usr/bin/env python3
"""File lists from design.json for the simulator and synthesis."""

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
BEHAVIOURAL = {
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
}


def models(design):
    files = []
    for macro in design.get("macros") or []:
        files.append(os.path.join(SRAM, macro + ".v"))
        files.append(os.path.join(SRAM, BEHAVIOURAL[macro[:13]]))
    own = os.path.join(ROOT, "tb", "models")
    if os.path.isdir(own):
        files += sorted(os.path.join(own, name) for name in os.listdir(own) if name.endswith((".v", ".sv")))
    else:
        files.append(os.path.join(CELLS, "sg13g2_udp.v"))
        files.append(os.path.join(CELLS, "sg13g2_stdcell.v"))
    return files


def main(arguments):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    kinds = arguments or ["rtl"]
    lines = []
    for kind in kinds:
        if kind == "rtl":
            lines += [os.path.join(ROOT, name) for name in design["files"]]
        elif kind == "bench":
            lines += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
        elif kind == "models":
            lines += ["+define+FUNCTIONAL"] + models(design)
        else:
            print(f"unknown list {kind}", file=sys.stderr)
            return 2
    for line in dict.fromkeys(lines):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
