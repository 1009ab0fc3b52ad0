import os
import sys
import time

import pya

# layers of the kit's GDS map that carry wires, by their LEF names
METALS = {
    'Metal1': 8,
    'Metal2': 10,
    'Metal3': 30,
    'Metal4': 50,
    'Metal5': 67,
    'TopMetal1': 126,
    'TopMetal2': 134,
}
FILLER = 22
PIN = 2

# vias below and above each metal, for telling a drawn wire from a filler on its
# drawing datatype
VIAS = {
    'Metal5': (66, 125),
}

started = time.time()
layout = pya.Layout()
layout.read(os.environ['FILL_GDS'])
top = layout.top_cell()
scale = float(os.environ.get('FILL_DBU', '1000')) * layout.dbu
if abs(scale - round(scale)) > 1e-9:
    print('fill shapes: database unit does not divide the GDS unit')
    sys.exit(1)
scale = int(round(scale))

# Filler shapes are read from the top cell and the fill's own cells only, so a kit cell that
# happens to carry a filler datatype is not mistaken for block fill.
fill_cells = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() == top.cell_index() or cell.name.startswith('vtu_fill_')]


def filler_region(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(fill_cells)
    return pya.Region(shapes)


def top_region(number, datatype):
    index = layout.find_layer(number, datatype)
    return pya.Region() if index is None else pya.Region(top.shapes(index))


def all_region(number, datatype):
    index = layout.find_layer(number, datatype)
    return pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))


out = open(os.environ['FILL_OUT'], 'w')
summary = []
for name, number in METALS.items():
    region = filler_region(number, FILLER)

    # Shapes on the drawing datatype of the top cell that reach no via and no pin are
    # fill drawn there, since every routed wire ends on a via or a pin.
    drawn_fill = pya.Region()
    if name in VIAS:
        below, above = VIAS[name]
        drawn = top_region(number, 0).merged()
        tied = all_region(below, 0) + all_region(above, 0) + top_region(number, PIN)
        drawn_fill = drawn.not_interacting(tied)
        region += drawn_fill

    region.merge()
    boxes = region.decompose_trapezoids_to_region(pya.Polygon.TD_simple)
    count = 0
    area = 0
    for polygon in boxes.each():
        box = polygon.bbox()
        if polygon.area() != box.area():
            print('fill shapes: %s piece at %s is not a rectangle' % (name, box))
            sys.exit(1)
        out.write('%s %d %d %d %d\n' % (name, box.left * scale, box.bottom * scale,
                                        box.right * scale, box.top * scale))
        count += 1
        area += box.area()
    summary.append('%-10s rectangles %7d  area %12.1f um2  on drawing datatype %d'
                   % (name, count, area * layout.dbu ** 2, drawn_fill.count()))
out.close()

# filler shapes on layers that the extraction cannot see
ignored = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == FILLER and info.layer not in METALS.values():
        shapes = filler_region(info.layer, info.datatype)
        if not shapes.is_empty():
            ignored.append('%d/%d %d shapes' % (info.layer, info.datatype, shapes.count()))

for line in summary:
    print('fill shapes: ' + line)
print('fill shapes: not modelled: %s' % (', '.join(ignored) if ignored else 'none'))
print('fill shapes: %s in %.0f s' % (os.environ['FILL_OUT'], time.time() - started))
