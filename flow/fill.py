import os
import sys
import tempfile
import time

import pya

# Squares go first. On Metal1 to Metal4 the narrow channels between wires that they leave
# are then filled as they lie, in pieces cut to 5.0 um, and a piece that breaks the
# filler's width or spacing is dropped.
FILLER = 22
EDGE_MARGIN = 2.0

# Metal5 stays empty: between two reserved tracks there is 0.64 um of room once the
# chip's 0.20 um wire and the 0.42 um filler spacing are kept, and a filler must be
# 1.0 um wide. TopMetal2 is left to the chip.
LAYERS = {
    # layer, square fillers of each pass, spacing between fillers, keep-out from drawn
    # shapes (um), routing direction for the fill that follows the free space
    'Activ': (1, [4.0, 1.5], 0.6, None, None),
    'Metal1': (8, [3.0], 0.45, 0.45, 'horizontal'),
    'Metal2': (10, [3.0], 0.45, 0.45, 'vertical'),
    'Metal3': (30, [3.0], 0.45, 0.45, 'horizontal'),
    'Metal4': (50, [3.0], 0.45, 0.45, 'vertical'),
    'TopMetal1': (126, [8.0], 3.0, 3.0, None),
}
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0

# minimum global densities of the kit's density rules
GLOBAL_MINIMUM = {'Activ': 0.35, 'Metal1': 0.35, 'Metal2': 0.35, 'Metal3': 0.35,
                  'Metal4': 0.35, 'TopMetal1': 0.25}

# Activ filler stays 1.1 um off every cell, which keeps it clear of their Activ, GatPoly
# and Cont, and 1.0 um off NWell, which may reach past a cell's outline
ACTIV_CELL_KEEPOUT = 1.1
NWELL_KEEPOUT = 1.0

started = time.time()
layout = pya.Layout()
layout.read(os.environ['FILL_IN'])
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def merged(layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


die = pya.Region(top.bbox())
die_area = die.area()
inner = die.sized(-um(EDGE_MARGIN))

# cell outlines: no device layer is drawn over a cell
cells = pya.Region()
srams = pya.Region()
for inst in top.each_inst():
    cells.insert(inst.bbox())
    if inst.cell.name.startswith('RM_IHPSG13'):
        srams.insert(inst.bbox())
cells.merge()
srams.merge()


def opened(region):
    """The region without its parts under the minimum width."""
    half = um(MIN_WIDTH / 2)
    return region.sized(-half).sized(half).merged()


def cuts(box, across, spacing):
    """Lines of one spacing's width, one maximum width apart, across the die."""
    lines = pya.Region()
    step = um(MAX_WIDTH + spacing)
    if across == 'x':
        for x in range(box.left, box.right, step):
            lines.insert(pya.Box(x, box.bottom, x + um(spacing), box.top))
    else:
        for y in range(box.bottom, box.top, step):
            lines.insert(pya.Box(box.left, y, box.right, y + um(spacing)))
    return lines


def free_space_fill(space, direction, spacing):
    """Pieces of the free space, at most MAX_WIDTH each way and at least MIN_WIDTH wide."""
    box = die.bbox()
    # channels run along the routing direction, so they are cut across it first
    along, other = ('y', 'x') if direction == 'vertical' else ('x', 'y')
    pieces = opened(opened(space) - cuts(box, along, spacing))
    # with two arguments the filters select exactly one size, so the range takes three
    if along == 'y':
        wide = pieces.with_bbox_width(um(MAX_WIDTH) + 1, None, False)
    else:
        wide = pieces.with_bbox_height(um(MAX_WIDTH) + 1, None, False)
    pieces = (pieces - wide) + opened(wide - cuts(box, other, spacing))
    pieces.merge()

    # pieces that an opening leaves too narrow or too close are dropped
    faults = pieces.width_check(um(MIN_WIDTH)).polygons(1) + pieces.space_check(um(spacing)).polygons(1)
    pieces = pieces.not_interacting(faults)
    return pieces - pieces.with_bbox_max(um(MAX_WIDTH) + 1, None, False)


def fill_layer(name, path):
    """Fills one layer into a layout of its own, written to path; prints its densities."""
    layer, squares, spacing, keepout, direction = LAYERS[name]
    drawn = merged(layer, 0)
    free = inner.dup()
    if name == 'Activ':
        free -= cells.sized(um(ACTIV_CELL_KEEPOUT))
        free -= merged(31, 0).sized(um(NWELL_KEEPOUT))
    else:
        free -= drawn.sized(um(keepout))
        if name != 'TopMetal1':
            # the SRAMs' own Metal1 to Metal4
            free -= srams.sized(um(keepout))

    out = pya.Layout()
    out.dbu = dbu
    out_top = out.create_cell(top.name)
    target = out.layer(layer, FILLER)
    filled = pya.Region()
    for number, square in enumerate(squares):
        # a pass places its squares inside the free region, each in a box of one pitch
        margin = um(spacing / 2)
        cell = out.create_cell('vtu_fill_%s_%d' % (name.lower(), number))
        cell.shapes(target).insert(pya.Box(margin, margin, margin + um(square), margin + um(square)))
        region = free.sized(margin)
        if not filled.is_empty():
            region -= filled.sized(um(spacing) - margin)
        pitch = um(square) + 2 * margin
        out_top.fill_region(region, cell.cell_index(), pya.Box(0, 0, pitch, pitch), None)
        filled = pya.Region(out_top.begin_shapes_rec(target))
        print('%s pass %d: %d fillers after %.1f um squares, %.0f s'
              % (name, number, filled.count(), square, time.time() - started))
        sys.stdout.flush()

    if direction:
        pieces = free_space_fill(free - filled.sized(um(spacing)), direction, spacing)
        out_top.shapes(target).insert(pieces)
        filled = pya.Region(out_top.begin_shapes_rec(target))
        print('%s free space: %d pieces, %.0f s' % (name, pieces.count(), time.time() - started))
        sys.stdout.flush()

    # fillers overlap neither each other nor the drawn shapes, so their areas add
    filled.merged_semantics = False
    density = (drawn.area() + filled.area()) / die_area
    print('%-10s drawn %5.1f%%  fill %5.1f%%  total %5.1f%%  fill shapes %d  %.0f s'
          % (name, 100 * drawn.area() / die_area, 100 * filled.area() / die_area,
             100 * density, filled.count(), time.time() - started))
    sys.stdout.flush()
    out.write(path)
    return density >= GLOBAL_MINIMUM[name]


# one process a layer
work = tempfile.mkdtemp(prefix='fill.', dir=os.path.dirname(os.path.abspath(os.environ['FILL_OUT'])))
children = {}
for name in LAYERS:
    path = os.path.join(work, name + '.gds')
    pid = os.fork()
    if pid == 0:
        try:
            status = 0 if fill_layer(name, path) else 3
        except Exception as error:
            print('fill: %s failed: %s' % (name, error))
            status = 1
        sys.stdout.flush()
        os._exit(status)
    children[pid] = (name, path)

failed = []
for _ in range(len(children)):
    pid, status = os.wait()
    name, path = children[pid]
    code = os.waitstatus_to_exitcode(status)
    if code == 3:
        failed.append('%s under its minimum global density' % name)
    elif code != 0 or not os.path.exists(path):
        failed.append('%s ended with %d' % (name, code))

if failed:
    print('fill: ' + ', '.join(failed))
    sys.exit(1)

# the fill cells join the top cell
for name in LAYERS:
    path = os.path.join(work, name + '.gds')
    layout.read(path)
    os.remove(path)
os.rmdir(work)
layout.write(os.environ['FILL_OUT'])
print('fill: %s in %.0f s' % (os.environ['FILL_OUT'], time.time() - started))
