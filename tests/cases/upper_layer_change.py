# A copy of a layout with one Metal4 shape added to its top cell, for the layer comparison

import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal4 = layout.layer(50, 0)
box = top.bbox()
centre = box.center()
top.shapes(metal4).insert(pya.Box(centre.x, centre.y, centre.x + 400, centre.y + 400))
layout.write(out)
print(f"upper_layer_change: added a 0.4 um Metal4 square at the centre of {top.name}, wrote {out}")
