#!/usr/bin/env python3
"""Bench runs in Poppy with the clock gate and accumulator read checks compiled in"""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT_S = 600


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="run names such as test=control (default: every run of design.json)")
    parser.add_argument("--root", default=ROOT, help="folder that holds the RTL files of design.json")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "cell_checks"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Collect the kit's models, the RTL and the bench
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "filelist.py"), "models"], check=True,
                            capture_output=True, text=True).stdout.split()
    rtl = [os.path.join(os.path.abspath(arguments.root), name) for name in design["files"]]
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    missing = [name for name in models + rtl + bench if not name.startswith("+") and not os.path.isfile(name)]
    if missing:
        print(f"missing {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    # Run each selected run
    passed = 0
    failed = 0
    print(f"RTL from {arguments.root}", flush=True)
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        if arguments.runs and name not in arguments.runs:
            continue
        log = os.path.join(arguments.out, name.replace("=", "_") + ".log")
        command = ["poppy", "sim", "--top", design["bench"]["top"], "--seed", "1", "--threads", "1", "-nospecify",
                   "+define+CELL_CHECKS"] + models + rtl + bench + plusargs.split() + [period]
        print(f"running {name}", flush=True)
        start = time.time()
        try:
            with open(log, "w") as handle:
                code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = None
            with open(log, "a") as handle:
                handle.write(f"no end within {TIMEOUT_S} s\n")
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip()]

        # Pass only a run that ends well and shows that the checks ran
        for line in lines:
            if "cell checks:" in line or "BENCH FAIL" in line:
                print("  " + line)
        ok = (code == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
              and any("cell checks:" in line for line in lines))
        print(f"  {'pass' if ok else 'FAIL'} in {time.time() - start:.1f} s ({log})", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
