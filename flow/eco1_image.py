# Pictures of the cells that an ECO added

import os
import re

import pya

def_file = os.environ["DEF_FILE"]
image_file = os.environ["IMAGE_FILE"]
width = int(os.environ.get("IMAGE_WIDTH", "600"))
platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
added = os.environ.get("ADDED_CELLS", r"^(eco1_|u_apb_regs\.window|u_sequencer\.(interval|record)_window)")
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Areas to draw, in um: name, x, y, width, height
areas = []
for area in os.environ["IMAGE_AREAS"].split(";"):
    name, x, y, dx, dy = area.split(",")
    areas.append((name, float(x), float(y), float(dx), float(dy)))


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
top = layout.top_cell()

# Mark each added cell with a box on a layer of its own
# The DEF reader keeps no instance names, so take the places from the DEF.
marker = layout.layer(1000, 0)
marked = 0
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = 1000.0
in_components = False
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = pattern.match(line)
        if not match or not re.search(added, match.group(1).replace("\\", "")):
            continue
        cell = layout.cell(match.group(2))
        if cell is None:
            raise SystemExit(f"no abstract for {match.group(2)}")
        x = int(match.group(3)) / units / layout.dbu
        y = int(match.group(4)) / units / layout.dbu
        top.shapes(marker).insert(cell.bbox().moved(int(x), int(y)))
        marked += 1
print(f"Marked {marked} added cells")
if marked == 0:
    raise SystemExit("no added cell found")

# Draw the signal wires of Metal2 and Metal3, the macros and the added cells
layers = [("10/0", 0x9fc0e0, 0), ("30/0", 0xa8d8a8, 0), ("50/4", 0xb0603a, 0), ("1000/0", 0xd01010, 0)]
layout_view.clear_layers()
for source, colour, pattern in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    layout_view.insert_layer(layout_view.end_layers(), properties)
layout_view.max_hier()

# Save one picture of each area
stem, extension = os.path.splitext(image_file)
for name, x, y, dx, dy in areas:
    layout_view.zoom_box(pya.DBox(x, y, x + dx, y + dy))
    size = min(width, int(width * dx / dy))
    height = max(1, int(size * dy / dx))
    target = f"{stem}_{name}{extension}"
    layout_view.save_image(target, size, height)
    print(f"Wrote {target}, {size} x {height}")
