#!/usr/bin/env python3
"""Standard-cell power from bench activity"""

import argparse
import concurrent.futures
import fcntl
import hashlib
import inspect
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.dirname(os.path.abspath(__file__)), os.path.join(ROOT, "scripts")]
import run_bench  # noqa: E402
import clock_power_split  # noqa: E402

LIBS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(LIBS, "sg13g2_stdcell", "verilog")
SRAM = os.path.join(LIBS, "sg13g2_sram", "verilog")
BEHAVIOURAL = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
STAGES = {
    "placed": (os.path.join("build", "flow", "4_detail_place.odb"), "placement"),
    "routed": (os.path.join("build", "flow", "final.odb"), "extract"),
}
SCOPE = "vicuna_sma_tb/dut"
POINTS = 256
SIMULATION_HOURS = 6

# Bench run, N (0 leaves the bench's own) and label of each case
CASES = {
    "full_n1": ("workload", 0, "full load, N = 1"),
    "quarter_n1": ("quarter_rate", 0, "quarter rate, N = 1"),
    "idle_n1": ("idle", 0, "idle, N = 1"),
    "full_n16": ("workload", 16, "full load, N = 16"),
    "quarter_n16": ("quarter_rate", 16, "quarter rate, N = 16"),
    "idle_n16": ("idle", 16, "idle, N = 16"),
}

# Dump control beside the bench: reports each snapshot's first accepted word
# and dumps every pin of the design in the window given by plusargs.
WINDOW_MODULE = """`timescale 1ns / 1ps
module power_window;
  string file_name;
  real from_ns;
  real to_ns;
  int accepted = 0;

  always @(negedge vicuna_sma_tb.dut.clk)
    if (vicuna_sma_tb.dut.s_valid === 1'b1 && vicuna_sma_tb.dut.s_ready === 1'b1) begin
      if (accepted % %POINTS% == 0)
        $display("POWER snapshot %0d at_ns %0.3f", accepted / %POINTS%, $realtime);
      accepted++;
    end

  initial
    if ($value$plusargs("power_vcd=%s", file_name)) begin
      void'($value$plusargs("power_from_ns=%f", from_ns));
      void'($value$plusargs("power_to_ns=%f", to_ns));
      $dumpfile(file_name);
      #(from_ns);
      $dumpvars(0, vicuna_sma_tb.dut);
      $display("POWER dump from_ns %0.3f", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $dumpoff;
      $display("POWER dump to_ns %0.3f", $realtime);
    end
endmodule
""".replace("%POINTS%", str(POINTS))


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def digest(paths, words=()):
    hasher = hashlib.sha256("\n".join(words).encode())
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def run(command, log, timeout, env=None, cwd=ROOT):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=env).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s, see {log}")


def lines_of(log):
    with open(log, errors="replace") as handle:
        return [line.rstrip() for line in handle]


class Stage:
    """The layout, its parasitics and the netlist written from it"""

    def __init__(self, name, design, parasitics, out, sdc, tag=""):
        self.name = name
        self.tag = tag
        self.sdc = sdc
        self.out = out
        self.source = os.path.abspath(design)
        self.design = self.copy(design)
        self.parasitics = parasitics if parasitics in ("placement", "extract") else self.copy(parasitics)
        self.netlist = os.path.join(out, "layout", "vicuna_sma.v")

    def copy(self, path):
        """Copy an input, so that a flow run beside this one cannot change it halfway"""
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
        folder = os.path.join(self.out, "layout")
        os.makedirs(folder, exist_ok=True)
        target = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, target)
        return target

    def write_netlist(self):
        folder = os.path.dirname(self.netlist)
        os.makedirs(folder, exist_ok=True)
        script = os.path.join(folder, "write_netlist.tcl")
        reader = "read_db" if not self.design.endswith(".def") else "read_def"
        with open(script, "w") as handle:
            if reader == "read_def":
                handle.write("source flow/settings.tcl\nsource flow/views.tcl\n")
                handle.write("foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }\n")
            handle.write(f"{reader} {self.design}\nwrite_verilog {self.netlist}\n")
        log = os.path.join(folder, "write_netlist.log")
        say(f"{self.tag}writing the netlist of {self.source}")
        if run(["laypnr", "-exit", script], log, 600) != 0 or not os.path.isfile(self.netlist):
            raise Failure(f"no netlist written, see {log}")


def sources(design, netlist, window):
    files = []
    for macro in design["macros"]:
        files += [os.path.join(SRAM, macro + ".v"), os.path.join(SRAM, BEHAVIOURAL[macro[:13]])]
    files += [os.path.join(CELLS, "sg13g2_udp.v"), os.path.join(CELLS, "sg13g2_stdcell.v"), netlist]
    files += [os.path.join(ROOT, name) for name in design["bench"]["files"]] + [window]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")
    return files


def include_files(design):
    return sorted(os.path.join(folder, name) for folder in run_bench.design_lists(design)[2]
                  for name in os.listdir(folder) if name.endswith((".sv", ".svh")))


def simulate(files, plusargs, log, design):
    folders = run_bench.design_lists(design)[2]
    command = ["poppy", "sim", "--top", design["bench"]["top"], "--top", "power_window", "--seed", "1",
               "--threads", "1", "-nospecify", "+define+FUNCTIONAL"] + files + plusargs
    command += [f"+incdir+{folder}" for folder in folders]
    code = run(command, log, SIMULATION_HOURS * 3600, cwd=run_bench.run_root(folders, os.path.dirname(log)))
    lines = lines_of(log)
    # Poppy counts repeated warnings in a line of its own after the bench's verdict: the testbench of
    # releases 1.5 and 1.6 binds probes to RTL units, which a flat netlist lacks.
    last = next((line.strip() for line in reversed(lines)
                 if line.strip() and not line.startswith("poppy: warning: ")), "")
    if code != 0 or last != "BENCH PASS":
        raise Failure(f"the bench did not pass on the netlist (exit status {code}), see {log}")
    return lines


def bench_facts(lines, clock_ns):
    facts = {"figures": {}, "snapshots": [], "records": []}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            facts["figures"][match.group(1)] = int(match.group(2))
        match = re.match(r"POWER snapshot (\d+) at_ns ([\d.]+)$", line)
        if match:
            facts["snapshots"].append(float(match.group(2)))
        match = re.match(r"\s*([\d.]+) ns  record \d+ complete", line)
        if match:
            facts["records"].append(float(match.group(1)))
        match = re.search(r" ns  snapshot period (\d+) cycles", line)
        if match:
            facts["period"] = int(match.group(1))
        match = re.match(r"run \S+: .* clk period ([\d.]+) ns$", line)
        if match:
            facts["clock_ns"] = float(match.group(1))
    if abs(facts.get("clock_ns", 0.0) - clock_ns) > 1e-6:
        raise Failure(f"the bench ran clk at {facts.get('clock_ns')} ns, not {clock_ns} ns")
    return facts


def window_of(test, average, facts, cycle_ns):
    """Window of the case in ns, and the snapshot period in cycles"""
    figures = facts["figures"]
    starts = facts["snapshots"]
    if test == "workload":
        period = figures.get("snapshot_cycles")
        if not period:
            raise Failure("the workload run gave no snapshot period")
        if average == 0:
            # Skip the first period, which has no record work beside it
            if len(starts) < 4:
                raise Failure(f"{len(starts)} snapshots seen, the window needs 4")
            window = (starts[1], starts[3])
            expected = 2 * period * cycle_ns
        else:
            # Take the whole interval and run on until the record has left
            if len(starts) != 16 or not facts["records"]:
                raise Failure(f"{len(starts)} snapshots and {len(facts['records'])} records seen, need 16 and 1")
            tail = facts["records"][-1] + 32 * cycle_ns - starts[0]
            window = (starts[0], starts[0] + round(tail / cycle_ns) * cycle_ns)
            expected = None
            if abs(starts[15] - starts[0] - 15 * period * cycle_ns) > 0.01:
                raise Failure("the 16 snapshots did not run back to back")
    elif test == "quarter_rate":
        period = facts.get("period")
        window = (figures.get("quarter_from_ns"), figures.get("quarter_to_ns"))
        expected = None
        if not period:
            raise Failure("the quarter-rate run gave no snapshot period")
        if None not in window:
            span = 4 * period * (16 if average else 1)
            if abs((window[1] - window[0]) / cycle_ns - span) > 1:
                raise Failure(f"the quarter-rate window is not {span} cycles")
    else:
        period = 0
        window = (figures.get("idle_from_ns"), figures.get("idle_to_ns"))
        expected = None
    if None in window or window[1] <= window[0]:
        raise Failure(f"no window found in the {test} run")
    if expected is not None and abs(window[1] - window[0] - expected) > 0.01:
        raise Failure(f"the window spans {window[1] - window[0]:.3f} ns, not {expected:.3f} ns")
    return round(window[0], 3), round(window[1], 3), period


def trim_dump(vcd, to_ns):
    """Cut the unknown values that $dumpoff writes, so the dump ends at the window's end"""
    if not os.path.isfile(vcd):
        raise Failure(f"the simulation wrote no dump {vcd}")
    size = os.path.getsize(vcd)
    with open(vcd, "rb+") as handle:
        start = max(0, size - (64 << 20))
        handle.seek(start)
        tail = handle.read()
        cut = tail.rfind(b"$dumpoff")
        if cut < 0:
            raise Failure(f"{vcd} has no $dumpoff, the window did not close")
        stamp = tail[:cut].rstrip().rsplit(b"\n", 1)[-1]
        if stamp != b"#%d" % round(to_ns * 1000):
            raise Failure(f"{vcd} ends at {stamp.decode()}, not at the window's end {to_ns} ns")
        handle.truncate(start + cut)
    return os.path.getsize(vcd)


def report_power(stage, vcd, folder, threads):
    report = os.path.join(folder, "power.rpt")
    log = os.path.join(folder, "power.log")
    env = dict(os.environ, POWER_DESIGN=stage.design, POWER_PARASITICS=stage.parasitics, POWER_VCD=vcd,
               POWER_SCOPE=SCOPE, POWER_REPORT=report, SDC_FILE=stage.sdc, THREADS=str(threads))
    code = run(["laypnr", "-exit", os.path.join("scripts", "power.tcl")], log, 3 * 3600, env)
    values = {}
    for line in lines_of(log):
        match = re.match(r"(Power \w+|Standard-cell power): ([\d.eE+-]+) mW$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
        match = re.match(r"Annotated pins: (\d+) of (\d+)$", line)
        if match:
            values["annotated"] = [int(match.group(1)), int(match.group(2))]
        match = re.match(r"Parasitics: (.*)$", line)
        if match:
            values["parasitics"] = match.group(1)
    if code != 0 or "Standard-cell power" not in values:
        raise Failure(f"the power report failed (exit status {code}), see {log}")
    return values


# Plusargs that every run of the design's own list shares, such as release 1.6's reset edge
def shared_plusargs(design):
    runs = [set(entry.split()) for entry in design["bench"]["plusargs"]]
    shared = set.intersection(*runs) if runs else set()
    return sorted(word for word in shared if word.split("=")[0] not in ("+test", "+period_ns", "+seed", "+average"))


def run_case(case, stage, design, clock_ns, cycle_ns, arguments, key_files):
    test, average, _ = CASES[case]
    extra = shared_plusargs(design)
    folder = os.path.join(stage.out, case)
    os.makedirs(folder, exist_ok=True)
    window_file = os.path.join(folder, "power_window.sv")
    with open(window_file, "w") as handle:
        handle.write(WINDOW_MODULE)
    files = sources(design, stage.netlist, window_file)
    vectors = test if not average else f"{test}_n{average}"
    vector_files = [os.path.join(ROOT, "tests", "cases", "bench", f"{vectors}.{kind}.hex")
                    for kind in ("plan", "samples", "records")]
    key = digest(key_files + files + include_files(design) + [name for name in vector_files if os.path.isfile(name)],
                 [stage.parasitics, repr(CASES[case][:2]), repr(extra)] + measuring_code())
    result_file = os.path.join(folder, "result.json")
    vcd = os.path.join(folder, "window.vcd")
    if arguments.reuse and os.path.isfile(result_file):
        with open(result_file) as handle:
            result = json.load(handle)
        # The clock split needs the idle dump beside the result
        if result.get("key") == key and not (arguments.clock_split and test == "idle" and not os.path.isfile(vcd)):
            say(f"{stage.tag}{case}: reusing {result_file}")
            return result

    plusargs = [f"+test={test}", f"+period_ns={clock_ns}"] + ([f"+average={average}"] if average else []) + extra

    # Find the window
    start = time.time()
    say(f"{stage.tag}{case}: running {' '.join(plusargs)} on the netlist")
    facts = bench_facts(simulate(files, plusargs, os.path.join(folder, "bench.log"), design), clock_ns)
    from_ns, to_ns, period = window_of(test, average, facts, cycle_ns)
    say(f"{stage.tag}{case}: window {from_ns:.3f} to {to_ns:.3f} ns ({(to_ns - from_ns) / cycle_ns:.0f} cycles), "
        f"found in {time.time() - start:.0f} s")

    # Dump it
    start = time.time()
    lines = simulate(files, plusargs + [f"+power_vcd={vcd}", f"+power_from_ns={from_ns}", f"+power_to_ns={to_ns}"],
                     os.path.join(folder, "dump.log"), design)
    if bench_facts(lines, clock_ns)["snapshots"] != facts["snapshots"]:
        raise Failure("the dump run took other snapshot times than the first run")
    size = trim_dump(vcd, to_ns)
    say(f"{stage.tag}{case}: dumped {size / 1e9:.2f} GB in {time.time() - start:.0f} s")

    # Report its power
    # An idle dump is small and is kept for the clock split.
    start = time.time()
    values = report_power(stage, vcd, folder, arguments.threads)
    if not arguments.keep_dumps and test != "idle":
        os.remove(vcd)
    say(f"{stage.tag}{case}: {values['Standard-cell power']:.3f} mW in standard cells, "
        f"{values['annotated'][0]} of {values['annotated'][1]} pins annotated, "
        f"reported in {time.time() - start:.0f} s")
    result = {"key": key, "case": case, "test": test, "average": average or 1, "from_ns": from_ns,
              "to_ns": to_ns, "period_cycles": period, "dump_bytes": size, **values}
    with open(result_file, "w") as handle:
        json.dump(result, handle, indent=1)
    return result


def compose_full_n16(full, idle, cycle_ns):
    """Power of 16 back-to-back periods: the measured window less the idle background of its tail"""
    span = 16 * full["period_cycles"] * cycle_ns
    window = full["to_ns"] - full["from_ns"]
    energy = full["Standard-cell power"] * window - idle["Standard-cell power"] * (window - span)
    return energy / span


def measuring_code():
    """Source of what measures a case, so that a change of the tables or targets keeps the saved results"""
    parts = (Stage, sources, include_files, simulate, bench_facts, window_of, trim_dump, report_power, run_case)
    return [inspect.getsource(part) for part in parts] + [WINDOW_MODULE, SCOPE]


class Release:
    """A design file, its layout and the folder of its cases"""

    def __init__(self, arguments, label, design_file, design, out, tag=""):
        self.label = label
        self.tag = tag
        self.design_file = os.path.abspath(design_file)
        self.results = {}
        self.powers = {}
        self.splits = {}
        with open(design_file) as handle:
            self.design = json.load(handle)
        self.clock_ns = next(clock["period_ns"] for clock in self.design["clocks"] if clock["port"] == "clk")
        # The bench waits half a period at a time with 1 ps resolution, so clk runs at 8.334 ns
        self.cycle_ns = 2 * round(self.clock_ns / 2 + 1e-9, 3)
        self.out = os.path.join(out, arguments.stage)
        os.makedirs(self.out, exist_ok=True)
        self.source = design
        self.stage = None

    def prepare(self, arguments):
        design_file, parasitics = STAGES[arguments.stage]
        # The functional constraints of the design file set the clocks of the power analysis
        self.stage = Stage(arguments.stage, self.source or os.path.join(ROOT, design_file),
                           arguments.parasitics or parasitics, self.out,
                           os.path.join(ROOT, self.design["flow"]["sdc"][0]), self.tag)
        self.stage.write_netlist()
        self.key_files = [os.path.join(ROOT, "scripts", "power.tcl"), self.stage.sdc, self.stage.design,
                          self.stage.netlist]
        say(f"{self.tag}power of the {self.stage.name} layout, "
            f"parasitics: {self.stage.parasitics}, clk at {self.cycle_ns:.3f} ns in the simulator")

    def compose(self, faults):
        """Take the full load at N = 16 over its 16 periods"""
        results = self.results
        self.powers = {case: result["Standard-cell power"] for case, result in results.items()}
        if "full_n16" in results:
            if "idle_n16" in results:
                self.powers["full_n16"] = compose_full_n16(results["full_n16"], results["idle_n16"], self.cycle_ns)
            else:
                del self.powers["full_n16"]
                faults.append(f"{self.tag}full load at N = 16 needs the idle power at N = 16")

    def cycles(self, case):
        result = self.results[case]
        return (result["to_ns"] - result["from_ns"]) / self.cycle_ns

    def composition_note(self):
        if "full_n16" not in self.powers:
            return None
        full = self.results["full_n16"]
        tail = self.cycles("full_n16") - 16 * full["period_cycles"]
        return (f"Full load at N = 16 is composed: {full['Standard-cell power']:.3f} mW over the interval and the "
                f"{tail:.0f} cycles of its record after it, less the idle power of those cycles, over 16 periods.")


def ratios(powers, arguments):
    """Idle and quarter rate over full load, with their limits"""
    rows = []
    for average in (1, 16):
        for name, limit in (("idle", arguments.idle_limit), ("quarter", arguments.quarter_limit)):
            part, full = f"{name}_n{average}", f"full_n{average}"
            value = powers[part] / powers[full] if part in powers and powers.get(full, 0) > 0 else None
            rows.append((f"{name} / full load, N = {average}", value, limit))
    return rows


def judge(label, value, limit, faults):
    if value is None:
        faults.append(f"{label} not measured")
        return "FAIL"
    if value > limit:
        faults.append(f"{label} is {value:.1%}, above {limit:.1%}")
        return "FAIL"
    return "pass"


def measure(releases, arguments, faults):
    jobs = [(release, case) for release in releases for case in arguments.cases]
    jobs.sort(key=lambda job: "n16" not in job[1])
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_case, case, release.stage, release.design, release.clock_ns, release.cycle_ns,
                               arguments, release.key_files): (release, case) for release, case in jobs}
        for future in concurrent.futures.as_completed(futures):
            release, case = futures[future]
            try:
                release.results[case] = future.result()
            except Failure as error:
                faults.append(f"{release.tag}{case}: {error}")
                say(f"{release.tag}{case}: FAIL, {error}")


def split_idle(releases, arguments, faults):
    """Idle clock power by part on each release, from the kept idle dumps"""
    jobs = [(release, case) for release in releases for case in ("idle_n1", "idle_n16") if case in release.results]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for release, case in jobs:
            say(f"{release.tag}{case}: splitting the idle clock power")
            futures[pool.submit(clock_power_split.split, ["laypnr", "-exit"], os.path.join(release.out, case),
                                release.stage.sdc, design=release.stage.design, parasitics=release.stage.parasitics,
                                expected_mw=release.results[case]["Standard-cell power"],
                                threads=arguments.threads)] = (release, case)
        for future in concurrent.futures.as_completed(futures):
            release, case = futures[future]
            try:
                release.splits[case] = future.result()
            except clock_power_split.SplitFailure as error:
                faults.append(f"{release.tag}{case}: the clock split failed, {error}")
                say(f"{release.tag}{case}: clock split FAIL, {error}")
                for line in error.report:
                    if line.startswith("fault:"):
                        say(f"{release.tag}{case}: {line}")


def print_splits(releases):
    for case in ("idle_n1", "idle_n16"):
        shown = [release for release in releases if case in release.splits]
        if not shown:
            continue
        say("")
        say(f"{'Idle clock split, ' + CASES[case][2]:40}" + "".join(f" {release.label:>30}" for release in shown))
        say(f"{'Part':40}" + f" {'Cells':>7} {'Wire (um)':>10} {'mW':>11}" * len(shown))
        for row, label in clock_power_split.ROWS.items():
            line = f"{label:40}"
            for release in shown:
                part = release.splits[case]["rows"][row]
                wire = f"{part['wire_um']:.0f}" if row[0] in "ac" else "-"
                line += f" {part['cells']:7d} {wire:>10} {part['power_mw']:11.4f}"
            say(line)
        for label, figure in (("Sum of the parts", lambda split: sum(part["power_mw"] for part in split["rows"].values())),
                              ("Standard-cell total", lambda split: split["total_mw"])):
            say(f"{label:40}" + "".join(f" {'':7} {'':>10} {figure(release.splits[case]):11.4f}" for release in shown))


def print_single(release, arguments, faults):
    """Tables of one release, as every release before the root clock gate prints them"""
    powers = release.powers
    say("")
    say(f"{'Case':22} {'Cycles':>8} {'Standard cells (mW)':>20}  Parasitics")
    for case, (_, _, label) in CASES.items():
        result = release.results.get(case)
        if not result or case not in powers:
            say(f"{label:22} {'-':>8} {'not measured':>20}")
            continue
        say(f"{label:22} {release.cycles(case):8.0f} {powers[case]:20.3f}  {result['parasitics']}")
    if release.composition_note():
        say(release.composition_note())

    say("")
    say(f"{'Ratio':30} {'Value':>7} {'Limit':>7}  Result")
    for label, value, limit in ratios(powers, arguments):
        verdict = judge(label, value, limit, faults)
        shown = f"{value:7.1%}" if value is not None else f"{'-':>7}"
        say(f"{label:30} {shown} {limit:7.1%}  {verdict}")


def print_pair(candidate, reference, arguments, faults):
    """Both releases side by side, with the candidate judged"""
    def figure(release, case):
        return f"{release.powers[case]:.3f}" if case in release.powers else "-"

    say("")
    say(f"{'Case':22} {'Cycles':>8} {reference.label + ' (mW)':>20} {candidate.label + ' (mW)':>20} {'Change':>8}")
    for case, (_, _, label) in CASES.items():
        cycles = "-"
        if case in candidate.results:
            cycles = f"{candidate.cycles(case):.0f}"
            if case in reference.results and round(candidate.cycles(case)) != round(reference.cycles(case)):
                faults.append(f"the windows of {label} differ: {candidate.cycles(case):.0f} cycles in "
                              f"{candidate.label}, {reference.cycles(case):.0f} in {reference.label}")
        change = "-"
        if case in candidate.powers and reference.powers.get(case, 0) > 0:
            change = f"{candidate.powers[case] / reference.powers[case] - 1:+.1%}"
        say(f"{label:22} {cycles:>8} {figure(reference, case):>20} {figure(candidate, case):>20} {change:>8}")
    for release in dict.fromkeys((reference, candidate)):
        if release.composition_note():
            say(f"{release.label}: {release.composition_note()}")

    # Targets of the candidate
    width = max(12, len(reference.label), len(candidate.label))
    rows = []
    if arguments.targets == "lp":
        for average in (1, 16):
            for name, case, limit in (("idle", f"idle_n{average}", arguments.idle_over_reference),
                                      ("full load", f"full_n{average}", arguments.full_over_reference)):
                label = f"{name}, N = {average} over {reference.label}"
                value = None
                if case in candidate.powers and reference.powers.get(case, 0) > 0:
                    value = candidate.powers[case] / reference.powers[case]
                rows.append((label, None, value, limit))
    for (label, value, limit), (_, own, _) in zip(ratios(candidate.powers, arguments), ratios(reference.powers, arguments)):
        rows.append((label, own, value, limit))
    say("")
    say(f"{'Target':38} {reference.label:>{width}} {candidate.label:>{width}} {'Limit':>8}  Result")
    for label, own, value, limit in rows:
        verdict = judge(f"{candidate.label}: {label}", value, limit, faults)
        own = f"{own:.1%}" if own is not None else "-"
        shown = f"{value:.1%}" if value is not None else "-"
        say(f"{label:38} {own:>{width}} {shown:>{width}} {limit:8.1%}  {verdict}")

    # Orbit average
    say("")
    heading = f"Orbit average at {arguments.busy:.0%} busy (mW)"
    say(f"{heading:38} {reference.label:>{width}} {candidate.label:>{width}} {'Change':>8}")
    for average in (1, 16):
        figures = []
        for release in (reference, candidate):
            full, idle = release.powers.get(f"full_n{average}"), release.powers.get(f"idle_n{average}")
            figures.append(None if full is None or idle is None else arguments.busy * full + (1 - arguments.busy) * idle)
        change = f"{figures[1] / figures[0] - 1:+.1%}" if None not in figures and figures[0] > 0 else "-"
        shown = [f"{value:.3f}" if value is not None else "-" for value in figures]
        say(f"{f'N = {average}':38} {shown[0]:>{width}} {shown[1]:>{width}} {change:>8}")


def hold_folders(releases):
    # Runs that share a case folder wait for each other, taking the folders in one order
    handles = []
    for folder in sorted({os.path.abspath(release.out) for release in releases}):
        handle = open(os.path.join(folder, ".lock"), "w")
        try:
            fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            say(f"waiting for another power run on {folder}")
            fcntl.flock(handle, fcntl.LOCK_EX)
            say(f"took {folder}")
        handles.append(handle)
    return handles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=list(STAGES), default="routed")
    parser.add_argument("--design", help="database or DEF in place of the stage's own")
    parser.add_argument("--parasitics", help="placement, extract or a SPEF file, in place of the stage's own")
    parser.add_argument("--design-file", default=os.path.join(ROOT, "design.json"),
                        help="design file that names the bench, design.json by default")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "power"))
    parser.add_argument("--idle-limit", type=float, default=0.15, help="idle over full load")
    parser.add_argument("--quarter-limit", type=float, default=0.40, help="quarter rate over full load")
    parser.add_argument("--jobs", type=int, default=3, help="cases at a time, one thread each")
    parser.add_argument("--threads", type=int, default=1, help="threads of each power report")
    parser.add_argument("--reuse", action="store_true", help="take a case's result when none of its inputs changed")
    parser.add_argument("--keep-dumps", action="store_true", help="keep every dump, not only the idle ones")
    parser.add_argument("--summary", help="results file, by default summary.json in the stage's folder")
    parser.add_argument("--cases", nargs="+", choices=list(CASES), default=list(CASES),
                        help="a part of the cases; the ratios then fail unmeasured")
    parser.add_argument("--label", default="candidate", help="name of the design in the tables")
    parser.add_argument("--reference-design", help="database of a reference release, measured in the same run")
    parser.add_argument("--reference-design-file", help="design file of the reference release")
    parser.add_argument("--reference-out", help="folder of the reference's cases")
    parser.add_argument("--reference-label", default="reference")
    parser.add_argument("--targets", choices=["ratios", "lp"], default="ratios",
                        help="lp adds the idle and full-load targets against the reference")
    parser.add_argument("--idle-over-reference", type=float, default=0.50, help="idle over the reference's idle")
    parser.add_argument("--full-over-reference", type=float, default=1.01,
                        help="full load over the reference's full load")
    parser.add_argument("--busy", type=float, default=0.03, help="share of the orbit at full load")
    parser.add_argument("--clock-split", action="store_true", help="split the idle clock power by part")
    arguments = parser.parse_args()
    paired = bool(arguments.reference_design or arguments.reference_design_file or arguments.reference_out)
    if paired and not (arguments.reference_design_file and arguments.reference_out):
        parser.error("a reference needs --reference-design-file and --reference-out")
    if arguments.targets == "lp" and not paired:
        parser.error("--targets lp needs a reference")

    candidate = Release(arguments, arguments.label, arguments.design_file, arguments.design, arguments.out,
                        f"{arguments.label}: " if paired else "")
    releases = [candidate]
    reference = None
    faults = []
    try:
        if paired:
            reference = Release(arguments, arguments.reference_label, arguments.reference_design_file,
                                arguments.reference_design, arguments.reference_out, f"{arguments.reference_label}: ")
            # One folder holds one measurement, so a release judged against itself is measured once
            if os.path.abspath(reference.out) == os.path.abspath(candidate.out):
                same_design = (os.path.abspath(arguments.design or "") == os.path.abspath(arguments.reference_design or "")
                               and candidate.design_file == reference.design_file)
                if not same_design:
                    raise Failure(f"two designs cannot share {candidate.out}")
                say(f"{reference.label} is measured in {reference.out} as {candidate.label}, so its cases are "
                    f"taken once for both")
                reference = candidate
            else:
                releases.append(reference)
        # Hold the folder locks until the run ends
        held = hold_folders(releases)
        for release in releases:
            release.prepare(arguments)
        measure(releases, arguments, faults)
    except Failure as error:
        faults.append(str(error))

    for release in releases:
        release.compose(faults)
    if arguments.clock_split and all(release.stage for release in releases):
        split_idle(releases, arguments, faults)

    if reference is None:
        print_single(candidate, arguments, faults)
    else:
        print_pair(candidate, reference, arguments, faults)
    if arguments.clock_split:
        print_splits([candidate] if reference is None else [reference, candidate])

    summary = {"powers_mw": candidate.powers, "faults": faults, "results": candidate.results}
    if arguments.clock_split:
        summary["clock_split"] = {case: split["rows"] for case, split in candidate.splits.items()}
    if reference is not None:
        summary["reference"] = {"label": reference.label, "powers_mw": reference.powers, "results": reference.results,
                                "clock_split": {case: split["rows"] for case, split in reference.splits.items()}}
    with open(arguments.summary or os.path.join(candidate.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    say("")
    for fault in faults:
        say(f"fault: {fault}")
    say("POWER PASS" if not faults else "POWER FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
