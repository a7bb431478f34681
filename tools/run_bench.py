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
DESIGN = os.path.join(ROOT, "design.json")
TIMEOUT_S = 600

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import filelist  # noqa: E402


def file_list(kinds):
    script = os.path.join(ROOT, "scripts", "filelist.py")
    return subprocess.run([sys.executable, script] + kinds, check=True,
                          capture_output=True, text=True).stdout.split()


def rtl_files(design, root):
    return [os.path.join(os.path.abspath(root), name) for name in design["files"]]


def design_path(name):
    return os.path.abspath(name if os.path.exists(name) else os.path.join(ROOT, name))


def load_design(path):
    with open(path) as handle:
        return json.load(handle)


def design_lists(design):
    """Model, bench and include lists of a design file other than design.json."""
    models = ["+define+FUNCTIONAL"] + filelist.models(design)
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    folders = [os.path.join(ROOT, name) for name in design.get("inc", []) + design["bench"].get("inc", [])]
    return models, bench, folders


def run_root(folders, out):
    """Folder that mirrors the project's root, with the entries of the include folders in place of its own.

    Poppy looks for an include in the working folder before the include folders, so run from this folder
    to keep a patched bench from taking the includes of release 1.0.
    """
    if not folders:
        return ROOT
    stage = os.path.join(out, "root")
    if os.path.isdir(stage):
        for name in os.listdir(stage):
            os.remove(os.path.join(stage, name))
    else:
        os.makedirs(stage)
    for folder in folders + [ROOT]:
        for name in sorted(os.listdir(folder)):
            link = os.path.join(stage, name)
            if not os.path.lexists(link):
                os.symlink(os.path.join(folder, name), link)
    return stage


def run_poppy(design, plusargs, log, root, defines, lists=None, cwd=ROOT):
    if lists:
        models, bench, folders = lists
        files = rtl_files(design, root) + models + bench + [f"+incdir+{folder}" for folder in folders]
    else:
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
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        with open(log, "a") as handle:
            handle.write(f"no end within {TIMEOUT_S} s\n")
        return None


def build_verilator(design, lists=None, build=BUILD):
    folders = []
    if lists:
        models, bench, folders = lists
        files = rtl_files(design, ROOT) + models + bench
        missing = [name for name in files if not name.startswith("+") and not os.path.isfile(name)]
        if missing:
            print(f"missing {', '.join(missing)}")
            sys.exit(1)
    else:
        files = file_list(["rtl", "models", "bench"])
    defines = [name for name in files if name.startswith("+define+")]
    sources = [name for name in files if not name.startswith("+define+")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "-Mdir", os.path.join(build, "verilator")] + defines + sources
    command += [f"-I{folder}" for folder in folders]
    os.makedirs(build, exist_ok=True)
    log = os.path.join(build, "verilator_build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        print(f"verilator build failed, see {log}")
        sys.exit(1)
    return os.path.join(build, "verilator", "V" + design["bench"]["top"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*",
                        help="runs to take: a word that names a run takes it alone, any other the runs that contain it")
    parser.add_argument("--verilator", action="store_true", help="run in Verilator, as sign-off does")
    parser.add_argument("--cell-checks", action="store_true",
                        help="compile in the clock gate and accumulator read checks of tb/cell_checks.svh")
    parser.add_argument("--root", default=ROOT, help="folder that holds the RTL files of design.json")
    parser.add_argument("--design", default=DESIGN,
                        help="design file whose RTL, bench, includes and runs are taken (default design.json)")
    parser.add_argument("--out", help="folder for the logs")
    arguments = parser.parse_args()
    if arguments.verilator and (arguments.cell_checks or arguments.root != ROOT):
        parser.error("--verilator runs the RTL of the project without the cell checks")
    own = design_path(arguments.design) != DESIGN
    out = arguments.out or (os.path.join(ROOT, "build", "checks", "cell_checks") if arguments.cell_checks else BUILD)
    if own:
        stem = os.path.splitext(os.path.basename(arguments.design))[0]
        out = os.path.abspath(arguments.out or os.path.join(out, stem))
    os.makedirs(out, exist_ok=True)
    design = load_design(design_path(arguments.design))
    lists = design_lists(design) if own else None
    cwd = run_root(lists[2], out) if own and not arguments.verilator else ROOT
    defines = ["+define+CELL_CHECKS"] if arguments.cell_checks else []
    binary = build_verilator(design, lists, out if own else BUILD) if arguments.verilator else None
    names = [plusargs.replace("+", "").replace(" ", ",") for plusargs in design["bench"]["plusargs"]]
    if own:
        print(f"design {arguments.design}", flush=True)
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
            code = run_poppy(design, plusargs, log, arguments.root, defines, lists, cwd)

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
