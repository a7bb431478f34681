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

layout_view.max_hier()
layout_view.zoom_fit()
layout = layout_view.cellview(0).layout()
box = layout.top_cell().bbox()
height = max(1, int(width * box.height() / box.width()))
layout_view.save_image(image_file, width, height)
print(f"Wrote {image_file}, {width} x {height}")
