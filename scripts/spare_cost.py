"""Spare plan cost from Liberty areas."""

import argparse
import math
import re
import sys


def read_settings(path):
    text = open(path).read()
    values = {}
    for name in ("spare_cluster_mix", "spare_channel_mix"):
        match = re.search(r"set %s \{([^}]*)\}" % name, text)
        if not match:
            sys.exit(f"SPARE COST FAIL: {path} has no {name}")
        words = match.group(1).split()
        values[name] = [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
    for name in ("spare_tie_cell", "spare_tie_fanout", "spare_area_cap"):
        match = re.search(r"set %s (\S+)" % name, text)
        if not match:
            sys.exit(f"SPARE COST FAIL: {path} has no {name}")
        values[name] = match.group(1)
    return values


def read_liberty(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        start = text.find('cell ("%s")' % name)
        if start < 0:
            start = text.find("cell (%s)" % name)
        if start < 0:
            sys.exit(f"SPARE COST FAIL: {name} is not in {path}")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        area = float(re.search(r"area\s*:\s*([0-9.]+)", body).group(1))
        # A scan cell repeats its pins in its test_cell group, so count names
        inputs = len(set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?input", body)))
        cells[name] = (area, inputs)
    return cells


def cost(mix, cells, tie_cell, fanout):
    rows = []
    pins = 0
    for name, count in mix:
        area, inputs = cells[name]
        rows.append((name, count, area, count * area, count * inputs))
        pins += count * inputs
    ties = math.ceil(pins / fanout)
    rows.append((tie_cell, ties, cells[tie_cell][0], ties * cells[tie_cell][0], 0))
    return rows, pins, ties, sum(row[3] for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings")
    parser.add_argument("liberty")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--channel-groups", type=int, required=True)
    parser.add_argument("--core-area", type=float, required=True)
    parser.add_argument("--start-utilization", type=float, required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    fanout = int(settings["spare_tie_fanout"])
    names = {name for kind in ("spare_cluster_mix", "spare_channel_mix") for name, _ in settings[kind]}
    cells = read_liberty(args.liberty, sorted(names | {settings["spare_tie_cell"]}))

    total = 0.0
    for kind, count in (("spare_cluster_mix", args.clusters), ("spare_channel_mix", args.channel_groups)):
        rows, pins, ties, area = cost(settings[kind], cells, settings["spare_tie_cell"], fanout)
        print(f"{kind}: {pins} tied pins, {ties} ties, {area:.2f} um2 a group, {count} groups, {count * area:.1f} um2")
        for name, number, unit, subtotal, tied in rows:
            print(f"  {name:18s} {number:3d} x {unit:8.4f} = {subtotal:8.2f} um2, {tied:3d} tied pins")
        total += count * area
    cap = float(settings["spare_area_cap"])
    utilization = args.start_utilization + 100.0 * total / args.core_area
    print(f"spare area {total:.1f} um2 (cap {cap:.1f}), starting utilization {args.start_utilization:.2f}% -> {utilization:.2f}%")
    if total > cap or abs(utilization - 53.0) > 0.5:
        print("SPARE COST FAIL: the plan passes the cap or leaves the utilization band")
        return 1
    print("SPARE COST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
