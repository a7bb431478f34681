# Gate on a long Metal1 wire

import os

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vicuna_sma")


def draw(layer, datatype, left, bottom, right, top_edge):
    top.shapes(layout.layer(layer, datatype)).insert(pya.DBox(left, bottom, right, top_edge))


# Draw one transistor gate of 0.13 x 1.0 um
draw(1, 0, 0.0, 0.0, 1.0, 1.0)
draw(5, 0, 0.435, -0.3, 0.565, 1.6)

# Draw a poly landing, its contact and a Metal1 wire of 200 um2, about 1,500 times the gate area
draw(5, 0, 0.35, 1.6, 0.65, 1.9)
draw(6, 0, 0.41, 1.66, 0.59, 1.84)
draw(8, 0, 0.3, 1.55, 200.3, 2.55)

layout.write(os.environ["GDS_FILE"])
print(f"wrote {os.environ['GDS_FILE']}: one gate of 0.13 um2 on a Metal1 wire of 200 um2")
