#!/usr/bin/env python3
"""ECO check of a routed layout against release 1.0"""

import argparse
import concurrent.futures
import glob
import gzip
import hashlib
import os
import sys
import time
import traceback
from collections import Counter, defaultdict

FILL_MASTERS = {"sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"}
FILL_PREFIX = "FILLER_"
ADDED_LIMIT = 80
LISTED = 100
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
TURNED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SHAPE_KEYS = {"SHAPE", "STYLE", "MASK"}
COMPONENT_KEYS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "REGION", "EEQMASTER",
                  "PROPERTY", "HALO", "ROUTEHALO", "MASKSHIFT", "FOREIGN"}
NET_KEYS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY",
            "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
SPECIAL_KEYS = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY",
                "POLYGON", "RECT", "VIA"}
READ_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
SKIPPED_SECTIONS = {"NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS",
                    "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "BEGINEXT"}
HEADER_WORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                "NAMESCASESENSITIVE", "GCELLGRID"}


class Unreadable(Exception):
    pass


def is_filler(name, master):
    return name.startswith(FILL_PREFIX) and master in FILL_MASTERS


# Cell and site sizes from LEF
def default_lefs():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return [os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"),
            os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")]


def read_lefs(places):
    paths = []
    for place in places:
        if os.path.isdir(place):
            found = sorted(glob.glob(os.path.join(place, "*.lef")))
            if not found:
                raise Unreadable(f"{place}: no LEF files")
            paths += found
        else:
            paths.append(place)
    macros, sites, vias = {}, {}, set()
    for path in paths:
        try:
            handle = open(path, encoding="latin-1")
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        kind = name = kind_class = size = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if kind is None:
                    if words[0] in ("MACRO", "SITE") and len(words) == 2:
                        kind, name, kind_class, size = words[0], words[1], None, None
                    elif words[0].upper() == "VIA" and len(words) > 1:
                        kind, name = "VIA", words[1]
                    continue
                if words == ["END", name] and kind == "VIA":
                    vias.add(name)
                    kind = None
                elif kind == "VIA":
                    continue
                elif words == ["END", name]:
                    if size is None:
                        raise Unreadable(f"{path}:{number}: {name} has no SIZE")
                    (macros if kind == "MACRO" else sites)[name] = (size[0], size[1], kind_class or "")
                    kind = None
                elif words[0] == "CLASS" and kind_class is None and len(words) > 1:
                    kind_class = words[1]
                elif words[0] == "SIZE":
                    try:
                        if words[2] != "BY":
                            raise ValueError
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}:{number}: cannot parse {line.strip()}")
        if kind is not None:
            raise Unreadable(f"{path}: {kind} {name} has no END")
    return macros, sites, vias


# Layout read from one DEF
class Layout:
    def __init__(self, path, vias):
        self.path = path
        self.vias = set(vias)
        self.units = None
        self.die = None
        self.rows = {}
        self.tracks = Counter()
        self.components = {}
        self.pins = {}
        self.blockages = Counter()
        self.special = {}
        self.nets = {}
        self.seconds = 0.0


def number_of(token):
    if not token.lstrip("-").isdigit():
        raise ValueError(f"{token} is not a number")
    return int(token)


def group_split(tokens, first):
    count = len(tokens)
    if first < count and tokens[first] != "+":
        raise ValueError(f"expected + before {tokens[first]}")
    groups = []
    while first < count:
        try:
            following = tokens.index("+", first + 1)
        except ValueError:
            following = count
        groups.append(tokens[first + 1:following])
        first = following
    return groups


def read_header(layout, tokens):
    word = tokens[0]
    if word == "UNITS":
        if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4:
            raise ValueError("UNITS")
        layout.units = number_of(tokens[3])
    elif word == "DIEAREA":
        points = [token for token in tokens[1:] if token not in "()"]
        layout.die = tuple(number_of(token) for token in points)
    elif word == "ROW":
        name, site, x, y, orient = tokens[1], tokens[2], number_of(tokens[3]), number_of(tokens[4]), tokens[5]
        count_x = count_y = 1
        step_x = step_y = 0
        if len(tokens) > 6 and tokens[6] == "DO":
            if tokens[8] != "BY":
                raise ValueError("ROW DO")
            count_x, count_y = number_of(tokens[7]), number_of(tokens[9])
            if len(tokens) > 10 and tokens[10] == "STEP":
                step_x, step_y = number_of(tokens[11]), number_of(tokens[12])
        if count_y != 1 or orient not in ORIENTS:
            raise ValueError("only horizontal rows are read")
        layout.rows[name] = (site, x, y, orient, count_x, step_x, " ".join(tokens))
    elif word == "TRACKS":
        layout.tracks[" ".join(tokens)] += 1
    elif word not in HEADER_WORDS:
        raise ValueError(f"unknown statement {word}")


def read_component(layout, tokens):
    if tokens[0] != "-" or len(tokens) < 3:
        raise ValueError("component")
    name, master = tokens[1], tokens[2]
    status, x, y, orient, halo = "UNPLACED", None, None, None, None
    for group in group_split(tokens, 3):
        key = group[0]
        if key not in COMPONENT_KEYS:
            raise ValueError(f"unknown keyword {key}")
        if key in ("PLACED", "FIXED", "COVER"):
            if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTS:
                raise ValueError("placement")
            status, x, y, orient = key, number_of(group[2]), number_of(group[3]), group[5]
        elif key == "HALO":
            halo = " ".join(group[1:])
    if name in layout.components:
        raise ValueError(f"component {name} given twice")
    layout.components[name] = (master, status, x, y, orient, halo)


def point_of(tokens, index, current):
    x, y, third = tokens[index + 1], tokens[index + 2], tokens[index + 3]
    if third == ")":
        extension, following = -1, index + 4
    elif tokens[index + 4] == ")":
        extension, following = int(third), index + 5
    else:
        raise ValueError("point")
    if x == "*" or y == "*":
        if current is None:
            raise ValueError("* without a previous point")
        return (current[0] if x == "*" else int(x), current[1] if y == "*" else int(y), extension), following
    return (int(x), int(y), extension), following


# Split the wiring into wires between point pairs, vias and rectangles, so that the
# result does not depend on how the writer orders or joins the paths.
def wiring_elements(status, tokens, elements, vias):
    index, count = 0, len(tokens)
    layer = None
    while index < count:
        if layer is None:
            layer, index = tokens[index], index + 1
            rule = ""
            while index < count and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    rule, index = rule + " TAPER", index + 1
                else:
                    rule, index = f"{rule} {tokens[index]} {tokens[index + 1]}", index + 2
            current, mask, used = None, "", False
            continue
        token = tokens[index]
        if token == "NEW":
            if current is not None and not used:
                elements.append(("P", status, layer, rule, current))
            layer, index = None, index + 1
        elif token == "MASK":
            mask, index = tokens[index + 1], index + 2
        elif token == "(":
            point, index = point_of(tokens, index, current)
            if current is not None:
                elements.append(("W", status, layer, rule, mask, min(current, point), max(current, point)))
                used = True
            current, mask = point, ""
        elif token == "RECT":
            if current is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError("RECT")
            box = tuple(number_of(tokens[index + 2 + offset]) + current[offset % 2] for offset in range(4))
            elements.append(("R", status, layer, rule, mask, box))
            used, mask, index = True, "", index + 7
        elif token == "VIRTUAL":
            point, index = point_of(tokens, index + 1, current)
            elements.append(("X", status, layer, rule, mask, current, point))
            current, used = point, True
        else:
            if token not in vias:
                raise ValueError(f"{token} is neither a keyword nor a via")
            if current is None:
                raise ValueError(f"via {token} without a point")
            orient = ""
            if index + 1 < count and tokens[index + 1] in ORIENTS:
                orient, index = tokens[index + 1], index + 1
            elements.append(("V", status, "", "", mask, (current[0], current[1]), token + " " + orient))
            layer = f"{layer}>{token}"
            used, mask, index = True, "", index + 1
    if layer is not None and current is not None and not used:
        elements.append(("P", status, layer, rule, current))


def read_connections(tokens):
    connections, index = [], 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        if close < index + 3:
            raise ValueError("connection")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return frozenset(connections), index


def digest(items):
    return hashlib.blake2b(repr(items).encode(), digest_size=16).digest()


def read_net(layout, tokens):
    if tokens[0] != "-" or len(tokens) < 2:
        raise ValueError("net")
    name = tokens[1]
    connections, index = read_connections(tokens)
    elements, properties = [], []
    for group in group_split(tokens, index):
        if group[0] in WIRING:
            wiring_elements(group[0], group[1:], elements, layout.vias)
        elif group[0] in NET_KEYS:
            properties.append(" ".join(group))
        else:
            raise ValueError(f"unknown keyword {group[0]}")
    elements.sort()
    if name in layout.nets:
        raise ValueError(f"net {name} given twice")
    wiring = digest(elements) if elements else None
    layout.nets[name] = (connections, wiring, len(elements), tuple(sorted(properties)))


def read_special(layout, tokens):
    if tokens[0] != "-" or len(tokens) < 2:
        raise ValueError("special net")
    name = tokens[1]
    connections, index = read_connections(tokens)
    paths, properties, current, status = [], [], None, None
    for group in group_split(tokens, index):
        if group[0] in SPECIAL_WIRING:
            status = group[0]
            current = [status]
            paths.append(current)
            for token in group[1:]:
                if token == "NEW":
                    current = [status]
                    paths.append(current)
                else:
                    current.append(token)
        elif group[0] in SHAPE_KEYS and current is not None:
            current += ["+"] + group
        elif group[0] in SPECIAL_KEYS:
            current = None
            properties.append(" ".join(group))
        else:
            raise ValueError(f"unknown keyword {group[0]}")
    paths = sorted(" ".join(path) for path in paths)
    layout.special[name] = digest((sorted(connections), paths, sorted(properties)))


def read_pin(layout, tokens):
    if tokens[0] != "-" or len(tokens) < 2:
        raise ValueError("pin")
    layout.pins[tokens[1]] = " ".join(tokens)


def read_blockage(layout, tokens):
    layout.blockages[" ".join(tokens)] += 1


def read_via(layout, tokens):
    if tokens[0] != "-" or len(tokens) < 2:
        raise ValueError("via")
    layout.vias.add(tokens[1])


READERS = {"VIAS": read_via, "COMPONENTS": read_component, "PINS": read_pin, "BLOCKAGES": read_blockage,
           "SPECIALNETS": read_special, "NETS": read_net}


def read_def(path, vias):
    began = time.time()
    layout = Layout(path, vias)
    opener = gzip.open if path.endswith(".gz") else open
    try:
        handle = opener(path, "rt", encoding="latin-1")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    section, skipping, declared, seen = None, None, 0, 0
    buffer, start, ended = [], 0, False
    try:
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if "#" in line:
                    for place, word in enumerate(words):
                        if word.startswith("#"):
                            words = words[:place]
                            break
                if not words:
                    continue
                if ended:
                    raise Unreadable(f"{path}:{number}: text after END DESIGN")
                if skipping:
                    if words[0] == "END" and words[1:2] == [skipping]:
                        skipping = None
                    continue
                if not buffer:
                    start = number
                    if words[0] == "END":
                        if section and words[1:] == [section]:
                            if seen != declared:
                                raise Unreadable(f"{path}:{number}: {section} declares {declared}, holds {seen}")
                            section = None
                        elif section is None and words[1:] == ["DESIGN"]:
                            ended = True
                        else:
                            raise Unreadable(f"{path}:{number}: unexpected {line.strip()}")
                        continue
                    if section is None and words[0] in READ_SECTIONS:
                        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                            raise Unreadable(f"{path}:{number}: cannot parse {line.strip()}")
                        section, declared, seen = words[0], int(words[1]), 0
                        continue
                    if section is None and words[0] in SKIPPED_SECTIONS:
                        skipping = words[0]
                        continue
                buffer += words
                if ";" not in words:
                    continue
                while ";" in buffer:
                    cut = buffer.index(";")
                    statement, buffer = buffer[:cut], buffer[cut + 1:]
                    if not statement:
                        raise Unreadable(f"{path}:{start}: empty statement")
                    try:
                        if section:
                            READERS[section](layout, statement)
                            seen += 1
                        else:
                            read_header(layout, statement)
                    except (IndexError, ValueError) as error:
                        text = " ".join(statement[:10])
                        raise Unreadable(f"{path}:{start}: cannot parse {section or 'header'} statement ({error}): {text}")
                start = number + 1
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    except EOFError as error:
        raise Unreadable(f"{path}: {error}")
    if not ended or section or skipping or buffer:
        raise Unreadable(f"{path}: ends before END DESIGN")
    if layout.units is None or layout.die is None or not layout.rows:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or ROW statements")
    layout.seconds = time.time() - began
    return layout


# Site cover of the rows
def subtract(spans, removed):
    result, index = [], 0
    for low, high in spans:
        while index < len(removed) and removed[index][1] <= low:
            index += 1
        probe = index
        while low < high:
            if probe < len(removed) and removed[probe][0] < high:
                cut_low, cut_high = removed[probe]
                if cut_low > low:
                    result.append((low, min(cut_low, high)))
                low = max(low, cut_high)
                probe += 1
            else:
                result.append((low, high))
                break
    return result


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def cell_size(layout, macros, master, orient):
    if master not in macros:
        raise Unreadable(f"{layout.path}: master {master} is in none of the LEF files")
    width, height, kind = macros[master]
    width, height = round(width * layout.units), round(height * layout.units)
    if orient in TURNED:
        width, height = height, width
    return width, height, kind


def row_cover(layout, macros, sites):
    rows_at = defaultdict(list)
    spans = {}
    for name, (site, x, y, orient, count, step, _) in layout.rows.items():
        if site not in sites:
            raise Unreadable(f"{layout.path}: site {site} of row {name} is in none of the LEF files")
        height = round(sites[site][1] * layout.units)
        step = step or round(sites[site][0] * layout.units)
        rows_at[y].append((name, x, x + count * step, step, height))
        spans[name] = []
    ordered = sorted((y, row) for y, rows in rows_at.items() for row in rows)
    off_rows = set()

    # Place every cell into the rows it covers
    for name, (master, status, x, y, orient, _) in layout.components.items():
        if status == "UNPLACED":
            continue
        width, height, kind = cell_size(layout, macros, master, orient)
        on_rows = kind != "BLOCK" and y in rows_at
        candidates = rows_at[y] if on_rows else [row for row_y, row in ordered if row_y < y + height and y < row_y + row[4]]
        covered = 0
        for row, low, high, step, row_height in candidates:
            if x >= high or x + width <= low:
                continue
            first = max(x, low) - low
            last = min(x + width, high) - low
            if on_rows and (first % step or last % step or height != row_height):
                on_rows = False
            spans[row].append((first // step, -(-last // step)))
            covered += min(x + width, high) - max(x, low)
        if kind != "BLOCK" and (not on_rows or covered != width):
            off_rows.add(name)

    # Sweep each row for free and doubly covered sites
    free, overlap = {}, {}
    for y, (row, low, high, step, _) in ordered:
        reach, count = 0, (high - low) // step
        gaps, doubles = [], []
        for first, last in sorted(spans[row]):
            first, last = max(first, 0), min(last, count)
            if first >= last:
                continue
            if first > reach:
                gaps.append((reach, first))
            elif first < reach:
                doubles.append((first, min(last, reach)))
            reach = max(reach, last)
        if reach < count:
            gaps.append((reach, count))
        if gaps:
            free[row] = gaps
        if doubles:
            overlap[row] = merge(doubles)
    return free, overlap, off_rows


def read_layout(path, macros, sites, vias):
    print(f"check_eco: reading {path}", flush=True)
    layout = read_def(path, vias)
    layout.free, layout.overlap, layout.off_rows = row_cover(layout, macros, sites)
    print(f"check_eco: read {path}: {len(layout.components)} components, {len(layout.nets)} nets "
          f"in {layout.seconds:.1f} s", flush=True)
    return layout


# Comparison of the two layouts
class Result:
    def __init__(self):
        self.rows = []
        self.breaches = []
        self.lists = []

    def item(self, label, count, limit, details=(), breach_label=None):
        if limit is None:
            verdict = "reported"
        elif count <= limit:
            verdict = "pass"
        else:
            verdict = "FAIL"
            for detail in details:
                self.breaches.append(f"{breach_label or label}: {detail}")
            if not details:
                self.breaches.append(f"{breach_label or label}: {count}, limit {limit}")
        self.rows.append((label, count, "-" if limit is None else str(limit), verdict))

    def listing(self, title, lines, counts=None):
        lines = list(lines)
        if lines and counts:
            lines = [f"{key:<32} {count}" for key, count in sorted(counts.items())] + [""] + lines
        self.lists.append((title, lines))


def place_text(entry):
    master, status, x, y, orient, _ = entry
    if status == "UNPLACED":
        return "unplaced"
    return f"( {x} {y} ) {orient}"


def site_text(layout, row, span):
    site, x, y, _, _, step, _ = layout.rows[row]
    return f"{row} sites {span[0]} to {span[1] - 1} (x {x + span[0] * step} to {x + span[1] * step}, y {y})"


def count_spans(spans):
    return sum(high - low for items in spans.values() for low, high in items)


def compare_cells(start, eco, macros, result, limit):
    added, moved, resized, turned, removed, status_changed = [], [], [], [], [], []
    filler_removed, filler_added = [], []
    for name, old in start.components.items():
        new = eco.components.get(name)
        if is_filler(name, old[0]):
            if new != old:
                filler_removed.append(name)
            continue
        if new is None or is_filler(name, new[0]):
            removed.append(f"{name} ({old[0]}) at {place_text(old)}")
            continue
        if new[0] != old[0]:
            resized.append(f"{name} from {old[0]} to {new[0]} at {place_text(new)}")
        if (new[2], new[3]) != (old[2], old[3]):
            moved.append(f"{name} ({new[0]}) from {place_text(old)} to {place_text(new)}")
        elif new[4] != old[4]:
            turned.append(f"{name} ({new[0]}) from {old[4]} to {new[4]} at ( {new[2]} {new[3]} )")
        if new[1] != old[1] or new[5] != old[5]:
            status_changed.append(f"{name} ({new[0]}) from {old[1]} to {new[1]}")
    for name, new in eco.components.items():
        old = start.components.get(name)
        if is_filler(name, new[0]):
            if new != old:
                filler_added.append(name)
        elif old is None or is_filler(name, old[0]):
            added.append(name)

    added.sort(key=lambda name: (eco.components[name][0], name))
    unplaced = sorted(name for name, entry in eco.components.items() if entry[1] == "UNPLACED")
    result.item("cells added, not filler", len(added), limit)
    result.item("1.0 cells moved", len(moved), 0, moved, "cell moved")
    result.item("1.0 cells resized", len(resized), 0, resized, "cell resized")
    result.item("1.0 cells re-oriented", len(turned), 0, turned, "cell re-oriented")
    result.item("1.0 cells removed", len(removed), 0, removed, "cell removed")
    result.item("1.0 cells with placement status changed", len(status_changed), None)
    result.item("cells unplaced", len(unplaced), 0, unplaced, "cell unplaced")
    result.item("filler removed", len(filler_removed), None)
    result.item("filler added", len(filler_added), None)

    by_master = Counter(eco.components[name][0] for name in added)
    result.listing(f"Cells added, not filler ({len(added)})",
                   [f"{eco.components[name][0]:<32} {name}  {place_text(eco.components[name])}" for name in added],
                   by_master)
    result.listing("1.0 cells with placement status changed", status_changed)
    for title, layout, names in (("Filler removed", start, filler_removed), ("Filler added", eco, filler_added)):
        by_master = Counter(layout.components[name][0] for name in names)
        result.listing(f"{title} ({len(names)})",
                       [f"{layout.components[name][0]:<32} {name}  {place_text(layout.components[name])}"
                        for name in sorted(names)], by_master)
    away = filler_away(start, eco, macros, added, filler_removed)
    result.item("filler removed away from added cells", len(away), None)
    result.listing("Filler removed away from added cells", away)

    # Macro placements, halo included
    start_macros = {name for name, entry in start.components.items() if macros.get(entry[0], (0, 0, ""))[2] == "BLOCK"}
    eco_macros = {name for name, entry in eco.components.items() if macros.get(entry[0], (0, 0, ""))[2] == "BLOCK"}
    changed = sorted(name for name in start_macros | eco_macros
                     if start.components.get(name) != eco.components.get(name))
    result.item("macro placements changed", len(changed), 0,
                [f"{name} from {describe(start.components.get(name))} to {describe(eco.components.get(name))}"
                 for name in changed], "macro changed")


def describe(entry):
    if entry is None:
        return "absent"
    text = f"{entry[0]} {entry[1]} {place_text(entry)}"
    return text + (f" HALO {entry[5]}" if entry[5] else "")


def cell_spans(layout, macros, names):
    found = defaultdict(list)
    rows_at = defaultdict(list)
    for row, (site, x, y, orient, count, step, _) in layout.rows.items():
        rows_at[y].append((row, x, x + count * step, step))
    for name in names:
        master, status, x, y, orient, _ = layout.components[name]
        if status == "UNPLACED":
            continue
        width = cell_size(layout, macros, master, orient)[0]
        for row, low, high, step in rows_at.get(y, ()):
            if x < high and x + width > low:
                found[name].append((row, (max(x, low) - low) // step, -(-(min(x + width, high) - low) // step)))
    return found


def filler_away(start, eco, macros, added, filler_removed):
    taken = defaultdict(list)
    for spans in cell_spans(eco, macros, added).values():
        for row, low, high in spans:
            taken[row].append((low, high))
    away = []
    for name, spans in sorted(cell_spans(start, macros, filler_removed).items()):
        if not any(low < other_high and other_low < high
                   for row, low, high in spans for other_low, other_high in taken.get(row, ())):
            away.append(f"{start.components[name][0]:<32} {name}  {place_text(start.components[name])}")
    return away


def compare_rows(start, eco, result):
    for label, attribute in (("free sites in rows", "free"), ("sites covered twice", "overlap")):
        before, after = getattr(start, attribute), getattr(eco, attribute)
        fresh = {}
        for row, spans in after.items():
            left = subtract(spans, before.get(row, []))
            if left:
                fresh[row] = left
        details = [site_text(eco, row, span) for row in sorted(fresh) for span in fresh[row]]
        result.item(f"{label}, not so in 1.0 (1.0: {count_spans(before)})", count_spans(fresh), 0, details, label)
    fresh = sorted(eco.off_rows - start.off_rows)
    result.item(f"cells off the row sites, not so in 1.0 (1.0: {len(start.off_rows)})", len(fresh), 0,
                [f"{name} ({eco.components[name][0]}) at {place_text(eco.components[name])}" for name in fresh],
                "cell off the row sites")


def compare_nets(start, eco, result):
    both, only_wiring, only_connections, only_properties = [], [], [], []
    for name, old in start.nets.items():
        new = eco.nets.get(name)
        if new is None:
            continue
        connections, wiring, properties = new[0] != old[0], new[1] != old[1], new[3] != old[3]
        if connections and wiring:
            both.append(name)
        elif wiring:
            only_wiring.append(name)
        elif connections:
            only_connections.append(name)
        elif properties:
            only_properties.append(name)
    # A net may keep its wiring with new connections only when it has no wiring and at most one connection
    stale = [name for name in only_connections
             if eco.nets[name][1] is not None or len(eco.nets[name][0]) > 1]
    removed = sorted(set(start.nets) - set(eco.nets))
    added = sorted(set(eco.nets) - set(start.nets))
    open_nets = [name for name in added if eco.nets[name][1] is None and len(eco.nets[name][0]) > 1]

    result.item("nets rerouted, connections changed", len(both), None)
    result.item("nets rerouted only", len(only_wiring), None)
    result.item("nets with connections changed, not rerouted", len(stale), 0,
                [connection_change(start, eco, name) for name in sorted(stale)],
                "net connections changed, wiring kept")
    result.item("nets with other properties changed", len(only_properties), None)
    result.item("new nets", len(added), None)
    result.item("new nets left without wiring", len(open_nets), 0, open_nets, "new net without wiring")
    result.item("1.0 nets removed", len(removed), None)

    result.listing(f"Nets rerouted, connections changed ({len(both)})",
                   [connection_change(start, eco, name) for name in sorted(both)])
    result.listing(f"Nets rerouted only ({len(only_wiring)})",
                   [f"{name}  {start.nets[name][2]} -> {eco.nets[name][2]} wiring elements" for name in sorted(only_wiring)])
    result.listing("Nets with other properties changed",
                   [f"{name}  {' + '.join(start.nets[name][3])} -> {' + '.join(eco.nets[name][3])}"
                    for name in sorted(only_properties)])
    result.listing(f"New nets ({len(added)})",
                   [f"{name}  {' '.join(sorted('(' + ' '.join(pair) + ')' for pair in eco.nets[name][0]))}"
                    for name in added])
    result.listing("1.0 nets removed", removed)


def connection_change(start, eco, name):
    old, new = start.nets[name][0], eco.nets[name][0]
    gained = " ".join(sorted("+(" + " ".join(pair) + ")" for pair in new - old))
    lost = " ".join(sorted("-(" + " ".join(pair) + ")" for pair in old - new))
    return f"{name}  {' '.join(part for part in (gained, lost) if part)}"


def compare_keyed(label, before, after, result, breach_label):
    names = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    details = []
    for name in names:
        if name not in after:
            details.append(f"{name} removed")
        elif name not in before:
            details.append(f"{name} added")
        else:
            details.append(f"{name} changed")
    result.item(label, len(names), 0, details, breach_label)


def compare_fixed(start, eco, result):
    compare_keyed("special nets changed", start.special, eco.special, result, "special net")
    compare_keyed("pins changed", start.pins, eco.pins, result, "pin")
    units = int(start.units != eco.units)
    result.item("distance units changed", units, 0, [f"from {start.units} to {eco.units}"] if units else [], "units")
    die = int(start.die != eco.die)
    result.item("die area changed", die, 0, [f"from {start.die} to {eco.die}"] if die else [], "die area")
    compare_keyed("rows changed", start.rows, eco.rows, result, "row")
    tracks = sum(((start.tracks - eco.tracks) + (eco.tracks - start.tracks)).values())
    result.item("track statements changed", tracks, 0, [], "tracks")
    blockages = (start.blockages - eco.blockages) + (eco.blockages - start.blockages)
    result.item("blockages changed", sum(blockages.values()), 0, sorted(blockages), "blockage")


# Table and report
def table(result):
    width = max(len(row[0]) for row in result.rows) + 2
    lines = [f"{'item':<{width}}{'count':>8}  {'limit':>6}  result"]
    for label, count, limit, verdict in result.rows:
        lines.append(f"{label:<{width}}{count:>8}  {limit:>6}  {verdict}")
    return lines


def breach_lines(result, cap):
    lines, shown = [], Counter()
    for breach in result.breaches:
        kind = breach.split(":", 1)[0]
        shown[kind] += 1
        if shown[kind] <= cap:
            lines.append(f"  BREACH {breach}")
    for kind, count in sorted(shown.items()):
        if count > cap:
            lines.append(f"  ... {count - cap} more {kind} breaches")
    return lines


def verdict_line(result):
    if result.breaches:
        count = len(result.breaches)
        return f"ECO check FAIL: {count} {'breach' if count == 1 else 'breaches'}"
    return "ECO check PASS: no breach"


def write_report(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO layout with the release 1.0 layout, filler not counted.")
    parser.add_argument("start_def", help="release 1.0 DEF")
    parser.add_argument("eco_def", help="ECO DEF")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--lef", action="append", help="LEF file or folder (default: the PDK's cell and SRAM LEF)")
    parser.add_argument("--max-added", type=int, default=ADDED_LIMIT, help="cells that may be added, not filler")
    arguments = parser.parse_args()
    began = time.time()
    title = f"ECO check of {arguments.eco_def} against {arguments.start_def}"
    print(title, flush=True)

    # Read both layouts side by side
    try:
        for path in (arguments.start_def, arguments.eco_def):
            try:
                open(path, "rb").close()
            except OSError as error:
                raise Unreadable(f"{path}: {error.strerror}")
        macros, sites, vias = read_lefs(arguments.lef or default_lefs())
        with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(read_layout, path, macros, sites, vias) for path in (arguments.start_def, arguments.eco_def)]
            start, eco = [job.result() for job in jobs]
    except Unreadable as error:
        message = f"ECO check cannot run: {error}"
        print(message, file=sys.stderr)
        if arguments.report:
            try:
                write_report(arguments.report, [title, "", message])
            except OSError:
                pass
        return 2

    # Compare them
    result = Result()
    try:
        compare_cells(start, eco, macros, result, arguments.max_added)
        compare_rows(start, eco, result)
    except Unreadable as error:
        print(f"ECO check cannot run: {error}", file=sys.stderr)
        return 2
    compare_nets(start, eco, result)
    compare_fixed(start, eco, result)
    seconds = time.time() - began

    cells = [sum(not is_filler(name, entry[0]) for name, entry in layout.components.items()) for layout in (start, eco)]
    summary = [f"cells, not filler: {cells[0]} in 1.0, {cells[1]} in the ECO",
               f"nets: {len(start.nets)} in 1.0, {len(eco.nets)} in the ECO"]
    lines = table(result)
    print("\n".join(summary + [""] + lines), flush=True)
    if result.breaches:
        print("\n".join([""] + breach_lines(result, 20)))
    print(verdict_line(result))
    print(f"check_eco: {seconds:.1f} s")

    if arguments.report:
        report = [title, ""] + summary + [""] + lines + [""]
        if result.breaches:
            report += ["Breaches"] + breach_lines(result, LISTED) + [""]
        for heading, items in result.lists:
            if not items:
                continue
            report.append(heading)
            report += ["  " + item if item else "" for item in items[:LISTED * 2]]
            if len(items) > LISTED * 2:
                report.append(f"  ... {len(items) - LISTED * 2} more")
            report.append("")
        report += [verdict_line(result), f"Run time {seconds:.1f} s"]
        try:
            write_report(arguments.report, report)
        except OSError as error:
            print(f"ECO check cannot write {arguments.report}: {error.strerror}", file=sys.stderr)
            return 2
        print(f"check_eco: report in {arguments.report}")
    return 1 if result.breaches else 0


# Exit with 2 on any fault of the check itself, since 1 means a breach
if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("ECO check cannot run: fault in the check", file=sys.stderr)
        status = 2
    sys.exit(status)
