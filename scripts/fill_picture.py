import os
import tempfile

import pya

# one layer and its fill in a box of the GDS
# usage: PIC_GDS=... PIC_OUT=... PIC_BOX=x,y,width,height PIC_LAYER=10 klayout -b -r scripts/fill_picture.py
gds = os.environ['PIC_GDS']
out = os.environ['PIC_OUT']
x, y, width, height = (float(value) for value in os.environ['PIC_BOX'].split(','))
layer = int(os.environ['PIC_LAYER'])

# Fill on the drawing datatype (Metal5) is told from the wires by PIC_BEFORE, the GDS
# before fill: what the layer has beyond it is moved to the filler datatype for its colour.
before = os.environ.get('PIC_BEFORE')
if before:
    shapes = []
    for path in (gds, before):
        source = pya.Layout()
        source.read(path)
        source_top = source.top_cell()
        box = pya.DBox(x - 5, y - 5, x + width + 5, y + height + 5).to_itype(source.dbu)
        index = source.find_layer(layer, 0)
        shapes.append(pya.Region(source_top.begin_shapes_rec_touching(index, box)) & pya.Region(box))
    part = pya.Layout()
    part.dbu = source.dbu
    part_top = part.create_cell(source_top.name)
    part_top.shapes(part.layer(layer, 0)).insert(shapes[1])
    part_top.shapes(part.layer(layer, 22)).insert(shapes[0] - shapes[1])
    gds = os.path.join(tempfile.mkdtemp(prefix='fill_picture.'), 'part.gds')
    part.write(gds)

view = pya.LayoutView()
view.load_layout(gds, 0)
if before:
    os.remove(gds)
    os.rmdir(os.path.dirname(gds))
view.max_hier()
view.load_layer_props(os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.tech', 'klayout', 'tech', 'sg13g2.lyp'))

# drawn shapes in blue, fill in red, every other layer hidden
colours = {(layer, 0): (0x9db4d0, 0x6080a0), (layer, 22): (0xc03020, 0x801010)}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in colours
    if key in colours:
        props.fill_color, props.frame_color = colours[key]
        props.dither_pattern = 0
    node.next()

view.set_config('background-color', '#ffffff')
view.zoom_box(pya.DBox(x, y, x + width, y + height))
view.save_image(out, 1200, 800)
print('picture: %s' % out)
