#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(PDK, "sg13g2_stdcell", "verilog")
SRAM = os.path.join(PDK, "sg13g2_sram", "verilog")
BEHAVIOURAL = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
CHAINS = 9
MARGIN = 64

# Cells a chain may pass through between two flops: input, output, inverting
REPEATERS = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*$"), "A", "X", False),
    (re.compile(r"sg13g2_inv\w*$"), "A", "Y", True),
]
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.MULTILINE)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.parent = {}
        for left, right in ASSIGN.findall(text):
            self.join(left, right)
        self.loads = {}
        self.cells = {}
        self.flops = []
        for kind, name, pins in CELL.findall(text):
            if kind in ("module", "assign"):
                continue
            connections = {pin: net for pin, net in PIN.findall(pins) if not net.startswith("{")}
            self.cells[name] = (kind, connections)
            if "SCD" in connections and "Q" in connections:
                self.flops.append(name)
            for pin, net in connections.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))
        self.scan_flops = set(self.flops)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def repeater(self, kind):
        for pattern, source, sink, inverting in REPEATERS:
            if pattern.match(kind):
                return source, sink, inverting
        return None

    def reach(self, net):
        """Scan inputs and nets reached from a net through buffers and inverters"""
        scan_inputs = []
        nets = []
        pending = [(self.find(net), False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.append(net)
            for name, pin in self.loads.get(net, []):
                kind, connections = self.cells[name]
                if pin == "SCD" and name in self.scan_flops:
                    scan_inputs.append((name, inverted))
                    continue
                step = self.repeater(kind)
                if step and pin == step[0] and step[1] in connections:
                    pending.append((self.find(connections[step[1]]), inverted ^ step[2]))
        return scan_inputs, nets

    def trace(self, index):
        """Follow one chain from scan_in[index]; return its flops, inversion and a fault or None"""
        ports = {self.find(f"scan_out[{other}]"): other for other in range(CHAINS)}
        flops = []
        on_chain = set()
        inverted = False
        net = f"scan_in[{index}]"
        while True:
            scan_inputs, nets = self.reach(net)
            outputs = [ports[reached] for reached in nets if reached in ports]
            where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
            if len(scan_inputs) > 1 or (scan_inputs and outputs):
                return flops, inverted, f"branches {where}"
            if not scan_inputs:
                if outputs == [index]:
                    return flops, inverted, None
                if outputs:
                    return flops, inverted, f"reaches scan_out[{outputs[0]}] {where}"
                return flops, inverted, f"stops {where}"
            name, step_inverted = scan_inputs[0]
            if name in on_chain:
                return flops, inverted, f"loops back to {name}"
            flops.append(name)
            on_chain.add(name)
            inverted ^= step_inverted
            net = self.cells[name][1]["Q"]


def sources(netlist):
    with open(os.path.join(ROOT, "design.json")) as handle:
        macros = json.load(handle)["macros"]
    files = []
    for macro in macros:
        files += [os.path.join(SRAM, macro + ".v"), os.path.join(SRAM, BEHAVIOURAL[macro[:13]])]
    files += [os.path.join(CELLS, "sg13g2_udp.v"), os.path.join(CELLS, "sg13g2_stdcell.v")]
    return files + [netlist, os.path.join(ROOT, "tb", "scan_shift_tb.sv")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build", "flow", "3_global_place.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    files = sources(os.path.abspath(arguments.netlist))
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        print(f"missing {', '.join(missing)}")
        print("SCAN SHIFT FAIL")
        return 1

    # Trace the chains
    start = time.time()
    print(f"tracing scan chains in {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist)
    lengths = {}
    inversions = 0
    faults = []
    stitched = set()
    for index in range(CHAINS):
        flops, inverted, fault = netlist.trace(index)
        stitched.update(flops)
        if fault:
            faults.append(f"chain {index} {fault} ({len(flops)} flops before)")
            print(f"  chain {index}: FAIL, {fault} ({len(flops)} flops before)")
            continue
        lengths[index] = len(flops)
        inversions |= inverted << index
        print(f"  chain {index}: {len(flops)} flops{', inverted' if inverted else ''}")
    loose = [name for name in netlist.flops if name not in stitched]
    print(f"  {len(netlist.flops)} scan flops, {len(stitched)} on chains, traced in {time.time() - start:.1f} s")
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
        print(f"  FAIL: {faults[-1]}")
    if not netlist.flops:
        faults.append("no scan flops")

    # Shift the pattern through every chain
    cycles = max(list(lengths.values()) + [max(len(netlist.flops) // CHAINS, 1)]) + MARGIN
    plusargs = [f"+length{index}={lengths.get(index, 0)}" for index in range(CHAINS)]
    plusargs += [f"+inverted={inversions}", f"+cycles={cycles}", f"+margin={MARGIN}"]
    log = os.path.join(arguments.out, "scan_shift.log")
    command = ["poppy", "sim", "--top", "scan_shift_tb", "--seed", "1", "--threads", "1", "-nospecify",
               "+define+FUNCTIONAL"] + files + plusargs
    print(f"shifting {cycles} cycles in the simulator ({log})", flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        code = None
        with open(log, "a") as handle:
            handle.write(f"{error}\n")
    with open(log) as handle:
        lines = [line.strip() for line in handle]
    results = {}
    for line in lines:
        match = re.match(r"chain (\d+): .*\b(pass|FAIL)$", line)
        if match:
            results[int(match.group(1))] = match.group(2) == "pass"
            print("  " + line)
    print(f"  simulated in {time.time() - start:.1f} s, exit status {code}")

    # Judge
    if code != 0 or "SCAN SHIFT PASS" not in lines:
        faults.append(f"the simulation did not pass (exit status {code}), see {log}")
    for index in range(CHAINS):
        if index not in results:
            faults.append(f"chain {index} has no result from the simulation")
        elif not results[index] and index in lengths:
            faults.append(f"chain {index} does not shift its pattern")
    for fault in faults:
        print(f"fault: {fault}")
    passed = sum(1 for index in range(CHAINS) if index in lengths and results.get(index))
    print(f"{passed} passed, {CHAINS - passed} failed")
    print("SCAN SHIFT PASS" if not faults else "SCAN SHIFT FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
