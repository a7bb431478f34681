#!/usr/bin/env python3
"""Layout with one 1.0 cell moved and one resized"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_eco import Unreadable, default_lefs, is_filler, read_lefs  # noqa: E402

# A cell swaps places with the fill_4 on its right, so it moves by four sites and the row stays full.
# The buffer grows by one site into the fill_1 on its right, which is taken out.
MOVE_PAST = "sg13g2_fill_4"
RESIZE = ("sg13g2_buf_1", "sg13g2_buf_2")
RESIZE_INTO = "sg13g2_fill_1"
COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+) (.*?)\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")


def placed_cells(path):
    cells, units = {}, None
    inside = False
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS "):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                if units is None:
                    sys.exit(f"make_bad_eco: {path} gives no UNITS")
                return cells, units
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    _, name, master, _, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient, number)
    sys.exit(f"make_bad_eco: {path} has no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Write a layout that the ECO check must refuse.")
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--start", help="release 1.0 DEF; choose only cells it holds at the same place")
    arguments = parser.parse_args()

    # Read the placement and the cell widths
    print(f"make_bad_eco: reading {arguments.source}", flush=True)
    try:
        macros = read_lefs(default_lefs())[0]
    except Unreadable as error:
        sys.exit(f"make_bad_eco: {error}")
    cells, units = placed_cells(arguments.source)
    start = placed_cells(arguments.start)[0] if arguments.start else cells
    width = {master: round(size[0] * units) for master, size in macros.items()}
    at = {(entry[1], entry[2]): name for name, entry in cells.items()}

    def right_filler(name, master):
        entry = cells[name]
        beside = at.get((entry[1] + width[entry[0]], entry[2]))
        if beside and cells[beside][0] == master and is_filler(beside, master):
            return beside
        return None

    def eligible(name, entry):
        if is_filler(name, entry[0]) or macros.get(entry[0], (0, 0, ""))[2] == "BLOCK":
            return False
        return name in start and start[name][:4] == entry[:4]

    # Choose the two cells, first in file order
    moved = resized = None
    for name, entry in cells.items():
        if not eligible(name, entry):
            continue
        if moved is None and right_filler(name, MOVE_PAST):
            moved = name
        elif resized is None and entry[0] == RESIZE[0] and right_filler(name, RESIZE_INTO):
            resized = name
        if moved and resized:
            break
    if not (moved and resized):
        sys.exit("make_bad_eco: found no cell to move or to resize")
    if width[RESIZE[1]] - width[RESIZE[0]] != width[RESIZE_INTO]:
        sys.exit(f"make_bad_eco: {RESIZE[1]} does not fill {RESIZE[0]} and {RESIZE_INTO}")

    # Work out the new lines
    master, x, y = cells[moved][:3]
    swapped = right_filler(moved, MOVE_PAST)
    new_x = x + width[MOVE_PAST]
    changes = {moved: (master, new_x), swapped: (MOVE_PAST, x)}
    taken_out = right_filler(resized, RESIZE_INTO)
    changes[resized] = (RESIZE[1], cells[resized][1])
    lines_changed = {cells[name][4]: name for name in changes}
    line_dropped = cells[taken_out][4]

    # Copy the DEF with the changes
    with open(arguments.source, encoding="latin-1") as source, open(arguments.target, "w", encoding="latin-1") as target:
        for number, line in enumerate(source, 1):
            if line.startswith("COMPONENTS "):
                line = f"COMPONENTS {int(line.split()[1]) - 1} ;\n"
            elif number == line_dropped:
                continue
            elif number in lines_changed:
                name = lines_changed[number]
                new_master, new_x_here = changes[name]
                indent, _, _, middle, _, y_here, orient_here = COMPONENT.match(line).groups()
                line = f"{indent}{name} {new_master} {middle}+ PLACED ( {new_x_here} {y_here} ) {orient_here} ;\n"
            target.write(line)

    print(f"moved {moved} ({master}) from ( {x} {y} ) to ( {new_x} {y} ), four sites, past {swapped}")
    print(f"resized {resized} from {RESIZE[0]} to {RESIZE[1]} at ( {cells[resized][1]} {cells[resized][2]} ), "
          f"{taken_out} taken out")
    print(f"make_bad_eco: wrote {arguments.target}")


if __name__ == "__main__":
    main()
