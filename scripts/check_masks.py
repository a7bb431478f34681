# Mask comparison of two GDS files

import os
import re
import sys
import time
import xml.etree.ElementTree
from collections import Counter, defaultdict

import pya

# Layers that a metal-only change may redraw, every datatype
CHANGEABLE = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
NAMED_IN_STREAM_MAP = CHANGEABLE | {"TopVia1", "TopMetal1"}


class CheckError(Exception):
    pass


# Read the kit's layer names by GDS number and datatype
def read_layer_names(platform_dir):
    properties_file = os.path.join(platform_dir, "sg13g2.lyp")
    stream_file = os.path.join(platform_dir, "sg13g2.map")
    for path in (properties_file, stream_file):
        if not os.path.isfile(path):
            raise CheckError(f"the layer map {path} is missing")

    # Read name.purpose and layer/datatype from the layer properties
    purposes = {}
    layer_names = {}
    for node in xml.etree.ElementTree.parse(properties_file).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if not name or not match:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        base_name = name.split(".")[0]
        if layer_names.setdefault(layer, base_name) != base_name:
            raise CheckError(f"layer {layer} is both {layer_names[layer]} and {base_name} in {properties_file}")
        purposes[(layer, datatype)] = name
    if not purposes:
        raise CheckError(f"no layer read from {properties_file}")

    # Check that the router's stream map gives the metal and via layers the same numbers
    numbers = defaultdict(set)
    with open(stream_file) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and fields[0] in NAMED_IN_STREAM_MAP:
                numbers[fields[0]].add(int(fields[2]))
    for name in sorted(NAMED_IN_STREAM_MAP):
        in_properties = {layer for layer, base_name in layer_names.items() if base_name == name}
        if len(in_properties) != 1 or numbers[name] != in_properties:
            raise CheckError(f"{name} is layer {sorted(in_properties)} in {os.path.basename(properties_file)} "
                             f"and {sorted(numbers[name])} in {os.path.basename(stream_file)}")
    return purposes, layer_names


def read_gds(path, role):
    if not os.path.isfile(path):
        raise CheckError(f"the {role} GDS {path} is missing")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"the {role} GDS {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"the {role} GDS {path} has {len(tops)} top cells")
    return layout, tops[0]


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", shape.polygon)
    if shape.is_text():
        return ("text", shape.text)
    if shape.is_edge():
        return ("edge", shape.edge)
    if shape.is_edge_pair():
        return ("edge_pair", shape.edge_pair)
    if shape.is_point():
        return ("point", shape.point)
    raise CheckError(f"shape of unknown kind: {shape}")


# One layout: its cells by name, its layers by number and the instances of each cell
class Side:
    def __init__(self, path, role):
        self.layout, self.top = read_gds(path, role)
        self.path = path
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.reachable = {self.names[index] for index in self.top.called_cells()} | {self.top.name}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if (info.layer, info.datatype) in self.layers:
                raise CheckError(f"the {role} GDS {path} holds layer {info.layer}/{info.datatype} twice")
            self.layers[(info.layer, info.datatype)] = index
        self.instances = {}
        self.children = {}

    def cell(self, name):
        return self.layout.cell(name)

    # Count a cell's instances by child and placement, and its children
    def read_instances(self, name):
        placements = Counter()
        children = Counter()
        for instance in self.cell(name).each_inst():
            child = self.names[instance.cell_index]
            array = instance.cell_inst
            trans = instance.cplx_trans if instance.is_complex() else instance.trans
            if instance.is_regular_array():
                key = (child, trans, instance.a, instance.b, instance.na, instance.nb)
            else:
                key = (child, trans)
            placements[key] += 1
            children[child] += array.size()
        self.instances[name] = placements
        self.children[name] = children

    # Count the shapes per layer of every cell in use, flattened, and each cell's placements from the top
    def flat_counts(self):
        counts = {}
        for index in self.layout.each_cell_bottom_up():
            name = self.names[index]
            if name not in self.reachable:
                continue
            cell = self.layout.cell(index)
            own = Counter()
            for layer, layer_index in self.layers.items():
                size = cell.shapes(layer_index).size()
                if size:
                    own[layer] += size
            for child, number in self.children[name].items():
                for layer, size in counts[child].items():
                    own[layer] += number * size
            counts[name] = own
        placements = Counter({self.top.name: 1})
        for index in self.layout.each_cell_top_down():
            name = self.names[index]
            if name in self.reachable:
                for child, number in self.children[name].items():
                    placements[child] += placements[name] * number
        return counts, placements


def compare(base_path, new_path, platform_dir):
    purposes, layer_names = read_layer_names(platform_dir)

    # Read both layouts
    start = time.time()
    base = Side(base_path, "base")
    new = Side(new_path, "new")
    print(f"Read {base_path} and {new_path} in {time.time() - start:.1f} s")
    if base.top.name != new.top.name:
        raise CheckError(f"the top cells differ: {base.top.name} and {new.top.name}")
    if abs(base.layout.dbu - new.layout.dbu) > 1e-12:
        raise CheckError(f"the database units differ: {base.layout.dbu} and {new.layout.dbu} um")
    for side in (base, new):
        for name in side.reachable:
            side.read_instances(name)
        print(f"  {side.path}: top cell {side.top.name}, {len(side.reachable)} cells in use, "
              f"{side.top.child_instances()} instances in the top cell")

    # Name every layer of either file from the kit
    layers = sorted(set(base.layers) | set(new.layers))
    problems = []
    names = {}
    for layer, datatype in layers:
        if (layer, datatype) in purposes:
            names[(layer, datatype)] = f"{purposes[(layer, datatype)]} {layer}/{datatype}"
        elif layer in layer_names:
            names[(layer, datatype)] = f"{layer_names[layer]}.datatype{datatype} {layer}/{datatype}"
        else:
            names[(layer, datatype)] = f"unknown {layer}/{datatype}"
            problems.append(f"layer {layer}/{datatype} is not in the kit's layer map")

    base_counts, base_placements = base.flat_counts()
    new_counts, new_placements = new.flat_counts()
    only_base = Counter()
    only_new = Counter()
    details = []

    # Compare the definitions of the cells that both tops use, shape by shape
    start = time.time()
    for name in sorted(base.reachable & new.reachable):
        base_cell = base.cell(name)
        new_cell = new.cell(name)
        for layer in layers:
            base_shapes = Counter()
            new_shapes = Counter()
            if layer in base.layers:
                base_shapes.update(shape_key(shape) for shape in base_cell.shapes(base.layers[layer]).each())
            if layer in new.layers:
                new_shapes.update(shape_key(shape) for shape in new_cell.shapes(new.layers[layer]).each())
            if base_shapes == new_shapes:
                continue
            lost = sum((base_shapes - new_shapes).values())
            gained = sum((new_shapes - base_shapes).values())
            only_base[layer] += lost * base_placements[name]
            only_new[layer] += gained * new_placements[name]
            details.append(f"  {name} (placed {base_placements[name]} times), {names[layer]}: "
                           f"only in the base {lost}, only in the new file {gained}")

        # Count every shape that a differing instance brings, on every layer it touches
        lost = base.instances[name] - new.instances[name]
        gained = new.instances[name] - base.instances[name]
        for differing, side, counts, placements, totals in ((lost, base, base_counts, base_placements, only_base),
                                                            (gained, new, new_counts, new_placements, only_new)):
            by_child = Counter()
            for key, number in differing.items():
                size = key[4] * key[5] if len(key) == 6 else 1
                by_child[key[0]] += number * size
            for child, number in sorted(by_child.items()):
                touched = sorted(counts[child])
                for layer in touched:
                    totals[layer] += number * counts[child][layer] * placements[name]
                where = "only in the base" if side is base else "only in the new file"
                details.append(f"  {name}, instances of {child} {where}: {number}, on "
                               f"{', '.join(names[layer] for layer in touched) or 'no layer'}")
    print(f"Compared the cell definitions and instances in {time.time() - start:.1f} s")

    # List the cells in use on one side alone, whose instances are counted above
    for side, other in ((base, new), (new, base)):
        for name in sorted(side.reachable - other.reachable):
            details.append(f"  {name} is in use only in the {'base' if side is base else 'new file'}")

    # Print one line per layer
    print(f"{'Layer':<32} {'base shapes':>12} {'new shapes':>12} {'only base':>10} {'only new':>10}  verdict")
    differing_layers = []
    for layer in layers:
        base_total = base_counts[base.top.name][layer]
        new_total = new_counts[new.top.name][layer]
        changed = only_base[layer] or only_new[layer]
        changeable = names[layer].split(".")[0] in CHANGEABLE
        if not changed:
            verdict = "identical"
        elif changeable:
            verdict = "differs, may change"
            differing_layers.append(names[layer])
        else:
            verdict = "differs, must not change"
            differing_layers.append(names[layer])
            problems.append(f"{names[layer]} differs: {only_base[layer]} shapes only in the base, "
                            f"{only_new[layer]} only in the new file")
        print(f"{names[layer]:<32} {base_total:>12} {new_total:>12} {only_base[layer]:>10} {only_new[layer]:>10}  {verdict}")

    if details:
        print("Differences by cell")
        for line in details:
            print(line)
    return layers, differing_layers, problems


def main():
    try:
        base_path = os.environ["BASE_GDS"]
        new_path = os.environ["NEW_GDS"]
        platform_dir = os.environ["PLATFORM_DIR"]
    except KeyError as missing:
        print(f"MASK CHECK FAIL: {missing} is not set")
        return 1
    print(f"Checking the masks of {new_path} against {base_path}")
    try:
        layers, differing_layers, problems = compare(base_path, new_path, platform_dir)
    except CheckError as error:
        print(f"MASK CHECK FAIL: {error}")
        return 1
    for problem in problems:
        print(f"  FAIL {problem}")
    if problems:
        print(f"MASK CHECK FAIL: {len(problems)} problems, {len(differing_layers)} of {len(layers)} layers differ "
              f"({', '.join(differing_layers) or 'none'})")
        return 1
    if differing_layers:
        print(f"MASK CHECK PASS: {len(layers)} layers checked, the {len(differing_layers)} that differ are all "
              f"Metal1 to Metal5 or Via1 to Via4 ({', '.join(differing_layers)})")
    else:
        print(f"MASK CHECK PASS: {len(layers)} layers checked, none differs")
    return 0


status = main()
sys.stdout.flush()
sys.exit(status)
