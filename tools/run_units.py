#!/usr/bin/env python3
"""Run the unit benches of tb/unit in Poppy."""

import argparse
import glob
import os
import subprocess
import sys
import time

from run_bench import DESIGN, design_lists, design_path, load_design, rtl_files, run_root

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "units")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("words", nargs="*", help="run only the benches whose names contain one of these")
    parser.add_argument("--design", default=DESIGN,
                        help="design file whose RTL is taken, with the unit benches from the folder unit/ beside "
                             "its bench (default design.json)")
    parser.add_argument("--out", help="folder for the logs")
    arguments = parser.parse_args()
    own = design_path(arguments.design) != DESIGN
    out = arguments.out or BUILD
    if own:
        stem = os.path.splitext(os.path.basename(arguments.design))[0]
        out = os.path.abspath(arguments.out or os.path.join(BUILD, stem))
    os.makedirs(out, exist_ok=True)

    # Take the lists of design.json, or those of the named design
    cwd = ROOT
    if own:
        design = load_design(design_path(arguments.design))
        models, bench, folders = design_lists(design)
        files = rtl_files(design, ROOT) + models + [f"+incdir+{folder}" for folder in folders]
        unit = os.path.join(os.path.dirname(bench[0]), "unit")
        cwd = run_root(folders, out)
        print(f"design {arguments.design}, unit benches from {unit}", flush=True)
    else:
        files = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "filelist.py"), "rtl", "models"],
                               check=True, capture_output=True, text=True).stdout.split()
        unit = os.path.join(ROOT, "tb", "unit")
    benches = sorted(glob.glob(os.path.join(unit, "*_tb.sv")))
    if own and not benches:
        print(f"no unit benches in {unit}")
        return 1

    passed = 0
    failed = 0
    for bench in benches:
        top = os.path.basename(bench)[:-3]
        if arguments.words and not any(word in top for word in arguments.words):
            continue
        log = os.path.join(out, top + ".log")
        start = time.time()
        print(f"running {top}", flush=True)
        command = ["poppy", "sim", "--top", top, "--seed", "1", "--threads", "1", "-nospecify"] + files + [bench]
        with open(log, "w") as handle:
            code = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
        with open(log) as handle:
            text = handle.read()
        ok = code == 0 and "FAIL" not in text and "Error" not in text
        print(f"  {'pass' if ok else 'FAIL'} in {time.time() - start:.1f} s ({log})", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
