# Picture of release 1.6 with its root gate and always-on clock trunks

import os
import re

import pya

def_file = os.environ["DEF_FILE"]
image_file = os.environ["IMAGE_FILE"]
root_gate = os.environ.get("ROOT_GATE", "u_root_gate.u_cell")
width = int(os.environ.get("IMAGE_WIDTH", "1000"))
platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def view(kind, name):
    own = os.path.join(platform_dir, kind, name)
    return own if os.path.exists(own) else os.path.join(sram_dir, kind, name)


# Read the DEF on the cells' and macros' abstracts
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")] + \
                   [view("lef", macro + ".lef") for macro in macros]
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.set_config("cell-box-visible", "false")
layout_view.set_config("full-hierarchy-new-cell", "true")
layout_view.load_layout(def_file, options, True)
layout = layout_view.cellview(0).layout()

# Read the places of the cells and the pins and wires of every net from the DEF
units = None
places = {}
masters = {}
pins = {}
routes = {}
section = None
net = None
with open(def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS" and line.lstrip().startswith("- "):
            fields = line.split()
            name = fields[1].replace("\\", "")
            masters[name] = fields[2]
            if "(" in fields:
                at = fields.index("(")
                places[name] = (int(fields[at + 1]), int(fields[at + 2]))
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                net = line.split()[1].replace("\\", "")
                pins[net] = []
                routes[net] = []
                routed = False
            if net is None:
                continue
            if not routed:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\+ (ROUTED|USE|SOURCE)", line)[0]):
                    if inst != "PIN":
                        pins[net].append((inst.replace("\\", ""), pin))
                routed = bool(re.search(r"\+ (ROUTED|USE|SOURCE)", line))
            route = re.search(r"\b(ROUTED|NEW)\b(.*)", line)
            if route:
                last = None
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route.group(2)):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        routes[net].append((last, (x, y)))
                    last = (x, y)
            if line.rstrip().endswith(";"):
                net = None

# Follow clk from the port through buffers, short of the root gate
drives = {}
for name, connections in pins.items():
    for inst, pin in connections:
        if pin in ("X", "Y") and re.match(r"sg13g2_(buf|inv)_", masters.get(inst, "")):
            drives[inst] = name
trunks = []
sinks = []
pending = ["clk"]
while pending:
    name = pending.pop()
    trunks.append(name)
    for inst, pin in pins.get(name, []):
        if inst == root_gate or pin in ("X", "Y"):
            continue
        if inst in drives and pin == "A":
            pending.append(drives[inst])
        else:
            sinks.append(inst)
if root_gate not in places:
    raise SystemExit(f"no root gate {root_gate} in {def_file}")

# Draw the trunks as paths, the sinks as small squares and the root gate as a large one
marks = {"root": pya.LayerInfo(1001, 0), "trunks": pya.LayerInfo(1002, 0), "sinks": pya.LayerInfo(1003, 0)}
top = layout.top_cell()
segments = 0
for name in trunks:
    for start, end in routes[name]:
        path = pya.DPath([pya.DPoint(start[0] / units, start[1] / units), pya.DPoint(end[0] / units, end[1] / units)], 5.0)
        top.shapes(layout.layer(marks["trunks"])).insert(path.to_itype(layout.dbu))
        segments += 1
for kind, names, size in (("sinks", sinks, 10.0), ("root", [root_gate], 40.0)):
    for name in names:
        x, y = places[name]
        box = pya.DBox(x / units - size / 2, y / units - size / 2, x / units + size / 2, y / units + size / 2)
        top.shapes(layout.layer(marks[kind])).insert(box.to_itype(layout.dbu))

layers = [("8/2", 0xc8d4e0, 0), ("189/4", 0xd0d0d0, 1), ("1002/0", 0xe07000, 0), ("1003/0", 0xd00000, 0),
          ("1001/0", 0x000000, 0)]
layout_view.clear_layers()
for source, colour, pattern in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    layout_view.insert_layer(layout_view.end_layers(), properties)
print(f"Marked the root gate, {len(sinks)} always-on sinks and {len(trunks)} always-on clock nets "
      f"({segments} wire segments)")

layout_view.max_hier()
layout_view.zoom_fit()
box = top.bbox()
height = max(1, int(width * box.height() / box.width()))
layout_view.save_image(image_file, width, height)
print(f"Wrote {image_file}, {width} x {height}")
