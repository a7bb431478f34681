# Picture of release 1.4's change over release 1.3's layout

import os
import re

import pya

def_file = os.environ["DEF_FILE"]
image_file = os.environ["IMAGE_FILE"]
used_file = os.environ["USED_SPARES"]
rerouted_file = os.environ["REROUTED_NETS"]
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

# Read the used spares' places and the changed nets' wires from the DEF
used = set()
with open(used_file) as source:
    for line in source:
        if line.strip() and not line.startswith("#"):
            used.add(line.split()[0])
new_nets = set()
old_nets = set()
with open(rerouted_file) as source:
    for line in source:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "new":
            new_nets.add(fields[1])
        elif len(fields) == 2 and fields[0] == "1.3":
            old_nets.add(fields[1])

units = None
places = {}
wires = {"new": [], "old": []}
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
            if name in used and "(" in fields:
                at = fields.index("(")
                places[name] = (int(fields[at + 1]), int(fields[at + 2]))
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                net = "new" if name in new_nets else "old" if name in old_nets else None
            route = re.search(r"\b(ROUTED|NEW)\b(.*)", line)
            if net and route:
                last = None
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route.group(2)):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        wires[net].append((last, (x, y)))
                    last = (x, y)
            if line.rstrip().endswith(";"):
                net = None

# Draw the spares as squares and the wires as thick paths on layers of their own
marks = {"spares": pya.LayerInfo(1001, 0), "new": pya.LayerInfo(1002, 0), "old": pya.LayerInfo(1003, 0)}
top = layout.top_cell()
size = 14.0
for name, (x, y) in places.items():
    box = pya.DBox(x / units - size / 2, y / units - size / 2, x / units + size / 2, y / units + size / 2)
    top.shapes(layout.layer(marks["spares"])).insert(box.to_itype(layout.dbu))
for kind in ("new", "old"):
    for start, end in wires[kind]:
        path = pya.DPath([pya.DPoint(start[0] / units, start[1] / units), pya.DPoint(end[0] / units, end[1] / units)],
                         4.0 if kind == "new" else 2.5)
        top.shapes(layout.layer(marks[kind])).insert(path.to_itype(layout.dbu))

layers = [("8/2", 0xc8d4e0, 0), ("189/4", 0xd0d0d0, 1), ("1003/0", 0x3070c0, 0), ("1002/0", 0xe07000, 0),
          ("1001/0", 0xd00000, 0)]
layout_view.clear_layers()
for source, colour, pattern in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    layout_view.insert_layer(layout_view.end_layers(), properties)
print(f"Marked {len(places)} used spares, {len(wires['new'])} segments of new nets "
      f"and {len(wires['old'])} of release 1.3's nets routed anew")

layout_view.max_hier()
layout_view.zoom_fit()
box = top.bbox()
height = max(1, int(width * box.height() / box.width()))
layout_view.save_image(image_file, width, height)
print(f"Wrote {image_file}, {width} x {height}")
