# Bad case of the mask check: one Activ shape of a standard cell moved

import os

import pya

cell_name = "sg13g2_nand2_1"
activ = pya.LayerInfo(1, 0)

layout = pya.Layout()
layout.read(os.environ["BASE_GDS"])
cell = layout.cell(cell_name)
if cell is None:
    raise RuntimeError(f"no {cell_name} in {os.environ['BASE_GDS']}")

# Move the cell's first Activ shape by 0.1 um to the east, in every placement
shapes = cell.shapes(layout.layer(activ))
shape = next(iter(shapes.each()), None)
if shape is None:
    raise RuntimeError(f"{cell_name} has no Activ shape")
before = str(shape)
shape.transform(pya.Trans(pya.Vector(int(round(0.1 / layout.dbu)), 0)))
print(f"Moved one Activ {activ} shape of {cell_name} by 0.1 um: {before} to {shape}")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["BAD_GDS"], options)
print(f"Wrote {os.environ['BAD_GDS']}")
