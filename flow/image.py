# Picture of a layout

import os

import pya

def_file = os.environ["DEF_FILE"]
image_file = os.environ["IMAGE_FILE"]
width = int(os.environ.get("IMAGE_WIDTH", "800"))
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

# Draw the cells' pins, the macros and the die, without wires or supplies
# Fill cells have no pins, so the pins show where the logic stands. A routed
# layout is filled, so its picture shows the signal wires of Metal2 and
# Metal3 instead.
layers = [("8/2", 0x1f5fa0, 0), ("50/4", 0xb0603a, 0), ("189/4", 0xd0d0d0, 1)]
if os.environ.get("IMAGE_WIRES") == "1":
    layers = [("10/0", 0x4f8fd0, 0), ("30/0", 0x60b060, 0), ("50/4", 0xb0603a, 0)]
layout_view.clear_layers()
for source, colour, pattern in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    layout_view.insert_layer(layout_view.end_layers(), properties)

# Frame the groups of cells whose names start with IMAGE_MARK (the spare clusters)
# The DEF reader keeps no instance names, so the groups are read from the DEF itself.
mark = os.environ.get("IMAGE_MARK", "")
if mark:
    layout = layout_view.cellview(0).layout()
    units = None
    groups = {}
    in_components = False
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- " + mark):
                fields = line.split()
                group = fields[1][len(mark):].split("_")[0]
                x, y = int(fields[fields.index("(") + 1]), int(fields[fields.index("(") + 2])
                groups.setdefault(group, []).append((x, y))
    frame = pya.LayerInfo(1000, 0)
    frame_layer = layout.layer(frame)
    margin = 12 * units
    for points in groups.values():
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        outer = pya.DBox(min(xs) / units - margin / units, min(ys) / units - margin / units,
                         max(xs) / units + 2 * margin / units, max(ys) / units + 2 * margin / units)
        inner = outer.enlarged(-3.0, -3.0)
        ring = pya.Region(pya.Box(outer.to_itype(layout.dbu))) - pya.Region(pya.Box(inner.to_itype(layout.dbu)))
        layout.top_cell().shapes(frame_layer).insert(ring)
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0"
    properties.fill_color = 0xe00000
    properties.frame_color = 0xe00000
    properties.dither_pattern = 0
    layout_view.insert_layer(layout_view.end_layers(), properties)
    print(f"Framed {len(groups)} groups of {mark}* cells")

layout_view.max_hier()
layout_view.zoom_fit()
layout = layout_view.cellview(0).layout()
box = layout.top_cell().bbox()
height = max(1, int(width * box.height() / box.width()))
layout_view.save_image(image_file, width, height)
print(f"Wrote {image_file}, {width} x {height}")
