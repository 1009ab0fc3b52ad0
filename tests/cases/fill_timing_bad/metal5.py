import os

import pya

layout = pya.Layout()
layout.read(os.environ['SPOIL_IN'])
top = layout.top_cell()
drawn = layout.layer(67, 0)
filler = layout.layer(67, 22)

# one filler on each Metal5 datatype, clear of every wire near the die's corner
top.shapes(drawn).insert(pya.Box(500, 500, 1500, 1500))
top.shapes(filler).insert(pya.Box(500, 2000, 1500, 3000))

# a drawn piece on a Via4 is wire, not fill
vias = top.begin_shapes_rec(layout.find_layer(66, 0))
box = vias.shape().bbox().transformed(vias.trans()).enlarged(200, 200)
del vias
top.shapes(drawn).insert(box)

layout.write(os.environ['SPOIL_OUT'])
