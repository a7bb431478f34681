#!/usr/bin/env python3
"""Run every bench run of design.json in Poppy (or Verilator with --verilator)."""

import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "sim")


def file_list(kinds):
    script = os.path.join(ROOT, "scripts", "filelist.py")
    return subprocess.run([sys.executable, script] + kinds, check=True,
                          capture_output=True, text=True).stdout.split()


def run_poppy(design, plusargs, log):
    files = file_list(["rtl", "models", "bench"])
    command = ["poppy", "sim", "--top", design["bench"]["top"], "--seed", "1",
               "--threads", "1", "-nospecify"] + files + plusargs.split() + ["+period_ns=8.333"]
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode


def build_verilator(design):
    files = file_list(["rtl", "models", "bench"])
    defines = [name for name in files if name.startswith("+define+")]
    sources = [name for name in files if not name.startswith("+define+")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "-Mdir", os.path.join(BUILD, "verilator")] + defines + sources
    log = os.path.join(BUILD, "verilator_build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        print(f"verilator build failed, see {log}")
        sys.exit(1)
    return os.path.join(BUILD, "verilator", "V" + design["bench"]["top"])


def main(arguments):
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    use_verilator = "--verilator" in arguments
    selected = [argument for argument in arguments if not argument.startswith("--")]
    binary = build_verilator(design) if use_verilator else None
    passed = 0
    failed = 0
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        if selected and not any(word in name for word in selected):
            continue
        log = os.path.join(BUILD, name.replace("=", "_") + (".verilator" if use_verilator else "") + ".log")
        start = time.time()
        print(f"running {name}", flush=True)
        if use_verilator:
            with open(log, "w") as handle:
                code = subprocess.run([binary] + plusargs.split() + ["+period_ns=8.333"], cwd=ROOT,
                                      stdout=handle, stderr=subprocess.STDOUT).returncode
        else:
            code = run_poppy(design, plusargs, log)
        # Leave out the simulator's closing report, whose lines start with "- "
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else ""
        ok = code == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        for line in lines:
            if line.startswith("FIGURE"):
                print("  " + line)
        print(f"  {'pass' if ok else 'FAIL'} in {time.time() - start:.1f} s ({log})", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
