#!/usr/bin/env python3
"""Run every bench run of design.json in Poppy (or Verilator with --verilator)."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "sim")
TIMEOUT_S = 600


def file_list(kinds):
    script = os.path.join(ROOT, "scripts", "filelist.py")
    return subprocess.run([sys.executable, script] + kinds, check=True,
                          capture_output=True, text=True).stdout.split()


def rtl_files(design, root):
    return [os.path.join(os.path.abspath(root), name) for name in design["files"]]


def run_poppy(design, plusargs, log, root, defines):
    files = rtl_files(design, root) + file_list(["models", "bench"])
    missing = [name for name in files if not name.startswith("+") and not os.path.isfile(name)]
    if missing:
        with open(log, "w") as handle:
            handle.write(f"missing {', '.join(missing)}\n")
        return None
    command = ["poppy", "sim", "--top", design["bench"]["top"], "--seed", "1", "--threads", "1",
               "-nospecify"] + defines + files + plusargs.split() + ["+period_ns=8.333"]
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        with open(log, "a") as handle:
            handle.write(f"no end within {TIMEOUT_S} s\n")
        return None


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*",
                        help="runs to take: a word that names a run takes it alone, any other the runs that contain it")
    parser.add_argument("--verilator", action="store_true", help="run in Verilator, as sign-off does")
    parser.add_argument("--cell-checks", action="store_true",
                        help="compile in the clock gate and accumulator read checks of tb/cell_checks.svh")
    parser.add_argument("--root", default=ROOT, help="folder that holds the RTL files of design.json")
    parser.add_argument("--out", help="folder for the logs")
    arguments = parser.parse_args()
    if arguments.verilator and (arguments.cell_checks or arguments.root != ROOT):
        parser.error("--verilator runs the RTL of the project without the cell checks")
    out = arguments.out or (os.path.join(ROOT, "build", "checks", "cell_checks") if arguments.cell_checks else BUILD)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    defines = ["+define+CELL_CHECKS"] if arguments.cell_checks else []
    binary = build_verilator(design) if arguments.verilator else None
    names = [plusargs.replace("+", "").replace(" ", ",") for plusargs in design["bench"]["plusargs"]]
    if arguments.root != ROOT:
        print(f"RTL from {arguments.root}", flush=True)

    # Run each selected run
    passed = 0
    failed = 0
    for plusargs, name in zip(design["bench"]["plusargs"], names):
        if arguments.runs and not any(word == name or (word not in names and word in name)
                                      for word in arguments.runs):
            continue
        log = os.path.join(out, name.replace("=", "_") + (".verilator" if arguments.verilator else "") + ".log")
        start = time.time()
        print(f"running {name}", flush=True)
        if arguments.verilator:
            with open(log, "w") as handle:
                code = subprocess.run([binary] + plusargs.split() + ["+period_ns=8.333"], cwd=ROOT,
                                      stdout=handle, stderr=subprocess.STDOUT).returncode
        else:
            code = run_poppy(design, plusargs, log, arguments.root, defines)

        # Leave out the simulator's closing report, whose lines start with "- "
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else ""
        ok = code == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        for line in lines:
            if line.startswith("FIGURE") or "cell checks:" in line or "BENCH FAIL" in line:
                print("  " + line)

        # A cell check run must show that the checks ran
        if arguments.cell_checks and not any("cell checks:" in line for line in lines):
            ok = False
        print(f"  {'pass' if ok else 'FAIL'} in {time.time() - start:.1f} s ({log})", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
