# Small layout for the mask check's bad case in CI

import os

import pya

platform_dir = os.environ["PLATFORM_DIR"]
base_file = os.environ["BASE_GDS"]
metal_file = os.environ["METAL_GDS"]

# Place two of the kit's cells with a Metal2 and a TopMetal1 shape over them
library = pya.Layout()
library.read(os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds"))
layout = pya.Layout()
layout.dbu = library.dbu
top = layout.create_cell("vicuna_sma")
for index, name in enumerate(["sg13g2_nand2_1", "sg13g2_inv_1"]):
    cell = layout.create_cell(name)
    cell.copy_tree(library.cell(name))
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(pya.Vector(int(index * 5.0 / layout.dbu), 0))))
metal2 = layout.layer(pya.LayerInfo(10, 0))
top_metal = layout.layer(pya.LayerInfo(126, 0))
wire = pya.DBox(0.5, 1.0, 8.0, 1.2)
top.shapes(metal2).insert(wire.to_itype(layout.dbu))
top.shapes(top_metal).insert(pya.DBox(0.0, 0.0, 10.0, 3.0).to_itype(layout.dbu))

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(base_file, options)
print(f"Wrote {base_file}: sg13g2_nand2_1 and sg13g2_inv_1 with a Metal2 and a TopMetal1 shape")

# Move the Metal2 shape by 0.48 um, a change that the masks allow
top.shapes(metal2).clear()
top.shapes(metal2).insert(wire.moved(0.0, 0.48).to_itype(layout.dbu))
layout.write(metal_file, options)
print(f"Wrote {metal_file}: the Metal2 shape moved by 0.48 um")
