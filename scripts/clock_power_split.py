#!/usr/bin/env python3
"""Idle clock power by part, from the dump of a power case"""

import argparse
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join("scripts", "clock_power_split.tcl")
ROWS = {
    "a_on": "a  tree to the gates, toward always-on",
    "a_other": "a  tree to the gates, the rest",
    "b_on": "b  gate clock pins, always-on",
    "b_other": "b  gate clock pins, the rest",
    "c_on": "c  sink subtree, feeds always-on",
    "c_other": "c  sink subtree, the rest",
    "d_on": "d  register clock pins, always-on",
    "d_other": "d  register clock pins, the rest",
    "e_gated": "e  behind the gates",
    "e_clocks": "e  other clocks",
    "e_logic": "e  logic and register outputs",
    "e_leakage": "e  leakage of every cell",
}


class SplitFailure(Exception):
    def __init__(self, text, report=()):
        super().__init__(text)
        self.report = list(report)


def sdc_of(design_file):
    with open(design_file) as handle:
        return os.path.join(ROOT, json.load(handle)["flow"]["sdc"][0])


def split(router, case, sdc, design=None, vcd=None, parasitics="extract", expected_mw=None, out=None, threads=1):
    """Run the split on one case folder of a power run and return its rows"""
    design = design or os.path.join(case, os.pardir, "layout", "final.odb")
    vcd = vcd or os.path.join(case, "window.vcd")
    out = out or case
    if expected_mw is None:
        result_file = os.path.join(case, "result.json")
        if not os.path.isfile(result_file):
            raise SplitFailure(f"{result_file} is missing, so the case has not been measured")
        with open(result_file) as handle:
            expected_mw = json.load(handle)["Standard-cell power"]
    for path in (design, vcd, sdc):
        if not os.path.isfile(path):
            raise SplitFailure(f"{path} is missing; the power run keeps the idle dumps, so run it first")

    os.makedirs(out, exist_ok=True)
    table = os.path.join(out, "clock_split.tsv")
    log = os.path.join(out, "clock_split.log")
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ, SPLIT_DESIGN=os.path.abspath(design), SPLIT_VCD=os.path.abspath(vcd),
               SPLIT_TABLE=os.path.abspath(table), SPLIT_PARASITICS=parasitics, SDC_FILE=os.path.abspath(sdc),
               SPLIT_EXPECTED_MW=str(expected_mw), THREADS=str(threads))
    with open(log, "w") as handle:
        code = subprocess.run(router + [SCRIPT], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                              env=env, timeout=3600).returncode
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    start = next((index for index, line in enumerate(lines) if line.startswith("Traced from")), len(lines))
    report = lines[start:]
    if code != 0 or not os.path.isfile(table) or "CLOCK SPLIT PASS" not in report:
        raise SplitFailure(f"exit status {code}, see {log}", report or lines[-5:])

    rows = {}
    total = None
    with open(table) as handle:
        next(handle)
        for line in handle:
            row, cells, wire, power = line.rstrip("\n").split("\t")
            if row == "total":
                total = float(power)
            else:
                rows[row] = {"cells": int(cells), "wire_um": float(wire), "power_mw": float(power)}
    if set(rows) != set(ROWS) or total is None:
        raise SplitFailure(f"{table} does not hold every part and the total", report)
    return {"rows": rows, "total_mw": total, "report": report, "log": log}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD script, as one string")
    parser.add_argument("--design-file", required=True, help="design file whose functional constraints set the clocks")
    parser.add_argument("--cases", nargs="+", required=True, help="case folders of a power run, such as .../routed/idle_n1")
    parser.add_argument("--design", help="database in place of the power run's copy")
    parser.add_argument("--expected-mw", type=float, help="total in place of the case's own power report")
    parser.add_argument("--out", help="folder of the results, by default each case's own")
    arguments = parser.parse_args()

    status = 0
    for case in arguments.cases:
        name = os.path.basename(os.path.normpath(case))
        out = os.path.join(arguments.out, name) if arguments.out else None
        print(f"clock split of {case}", flush=True)
        try:
            result = split(shlex.split(arguments.router), case, sdc_of(arguments.design_file), design=arguments.design,
                           expected_mw=arguments.expected_mw, out=out)
            print("\n".join(result["report"]), flush=True)
        except SplitFailure as error:
            print("\n".join(error.report))
            print(f"{name}: CLOCK SPLIT FAIL, {error}", flush=True)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
