#!/usr/bin/env python3
"""Run the unit benches of tb/unit in Poppy."""

import glob
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "units")


def main(arguments):
    os.makedirs(BUILD, exist_ok=True)
    files = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "filelist.py"), "rtl", "models"],
                           check=True, capture_output=True, text=True).stdout.split()
    benches = sorted(glob.glob(os.path.join(ROOT, "tb", "unit", "*_tb.sv")))
    passed = 0
    failed = 0
    for bench in benches:
        top = os.path.basename(bench)[:-3]
        if arguments and not any(word in top for word in arguments):
            continue
        log = os.path.join(BUILD, top + ".log")
        start = time.time()
        print(f"running {top}", flush=True)
        command = ["poppy", "sim", "--top", top, "--seed", "1", "--threads", "1", "-nospecify"] + files + [bench]
        with open(log, "w") as handle:
            code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
        with open(log) as handle:
            text = handle.read()
        ok = code == 0 and "FAIL" not in text and "Error" not in text
        print(f"  {'pass' if ok else 'FAIL'} in {time.time() - start:.1f} s ({log})", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
