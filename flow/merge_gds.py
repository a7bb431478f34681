# GDS of the routed layout

import os
import re

import pya

def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# The SRAM layouts hold placeholder cells of the bit cell kit with no shapes
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def view(kind, name):
    own = os.path.join(platform_dir, kind, name)
    return own if os.path.exists(own) else os.path.join(sram_dir, kind, name)


# Read the DEF with the platform's layer map, and the LEFs and GDS by full path
# The technology file's paths would otherwise count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")] + \
                   [view("lef", macro + ".lef") for macro in macros]
config.macro_layout_files = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")] + \
                            [view("gds", macro + ".gds") for macro in macros]
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.macro_resolution_mode = 2
config.read_lef_with_def = False
options.lefdef_config = config

print(f"Reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# Check that every placed cell has a layout
# Raise rather than exit: KLayout ends a script's sys.exit with status 0.
missing = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        missing.add(cell.name)
for cell in layout.each_cell():
    if cell.is_empty() and cell.name != top.name and not empty_allowed.fullmatch(cell.name) \
            and not cell.name.startswith("VIA_"):
        missing.add(cell.name)
if missing:
    raise RuntimeError(f"cells without a layout: {', '.join(sorted(missing))}")

print(f"Writing {gds_file}: {top.name}, {len(list(top.each_child_cell()))} masters, "
      f"{layout.cells()} cells in all")
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
