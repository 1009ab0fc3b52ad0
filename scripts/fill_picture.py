import os

import pya

# one layer and its fill in a box of the GDS
# usage: PIC_GDS=... PIC_OUT=... PIC_BOX=x,y,width,height PIC_LAYER=10 klayout -b -r scripts/fill_picture.py
gds = os.environ['PIC_GDS']
out = os.environ['PIC_OUT']
x, y, width, height = (float(value) for value in os.environ['PIC_BOX'].split(','))
layer = int(os.environ['PIC_LAYER'])

view = pya.LayoutView()
view.load_layout(gds, 0)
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
