#!/usr/bin/env python3
"""Unknown-value check of the RTL after reset"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

from run_bench import DESIGN, design_lists, design_path, load_design, run_root

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(PDK, "sg13g2_stdcell", "verilog")
SRAM = os.path.join(PDK, "sg13g2_sram", "verilog")
BEHAVIOURAL = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=ROOT, help="folder that holds the RTL files of design.json")
    parser.add_argument("--design", default=DESIGN,
                        help="design file whose RTL is taken, with xcheck_tb.sv from the folder of its bench "
                             "(default design.json)")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    own = design_path(arguments.design) != DESIGN
    if not arguments.out:
        arguments.out = os.path.join(ROOT, "build", "checks", "xcheck")
        if own:
            arguments.out = os.path.join(arguments.out, os.path.splitext(os.path.basename(arguments.design))[0])
    os.makedirs(arguments.out, exist_ok=True)

    # Collect the RTL and the kit's models
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = os.path.join(ROOT, "tb", "xcheck_tb.sv")
    cwd = ROOT
    folders = []
    if own:
        design = load_design(design_path(arguments.design))
        _, benches, folders = design_lists(design)
        bench = os.path.join(os.path.dirname(benches[0]), "xcheck_tb.sv")
        cwd = run_root(folders, os.path.abspath(arguments.out))
        print(f"design {arguments.design}, {bench}", flush=True)
    files = ["+define+FUNCTIONAL"]
    for macro in design["macros"]:
        files += [os.path.join(SRAM, macro + ".v"), os.path.join(SRAM, BEHAVIOURAL[macro[:13]])]
    files += [os.path.join(CELLS, "sg13g2_udp.v"), os.path.join(CELLS, "sg13g2_stdcell.v")]
    files += [os.path.join(os.path.abspath(arguments.root), name) for name in design["files"]]
    files.append(bench)
    missing = [name for name in files[1:] if not os.path.isfile(name)]
    files += [f"+incdir+{folder}" for folder in folders]
    if missing:
        print(f"missing {', '.join(missing)}")
        print("XCHECK FAIL")
        return 1

    # Run from an unknown start
    log = os.path.join(arguments.out, "xcheck.log")
    command = ["poppy", "sim", "--top", "xcheck_tb", "--seed", "1", "--threads", "1", "-nospecify"] + files
    print(f"simulating {len(design['files'])} RTL files from {arguments.root} ({log})", flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        code = None
        with open(log, "a") as handle:
            handle.write(f"{error}\n")
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if re.match(r"\s+\d+\.\d ns: |\s+\w+ sampled |\d+ checks", line):
            print("  " + line.strip())
    print(f"  simulated in {time.time() - start:.1f} s, exit status {code}")

    # Judge
    passed = code == 0 and "XCHECK PASS" in lines and "XCHECK FAIL" not in lines
    if not passed:
        print(f"fault: see {log}")
    print("XCHECK PASS" if passed else "XCHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
