import os
import re
import sys
import tempfile
import time

import pya

# Squares go first. On Metal1 to Metal4 the narrow channels between wires that they leave
# are then filled as they lie, in pieces cut to 5.0 um, and a piece that breaks the
# filler's width or spacing is dropped.
FILLER = 22
EDGE_MARGIN = 2.0

# TopMetal2 is left to the chip. Metal5 gets no filler, see metal5_fill below.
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
                  'Metal4': 0.35, 'Metal5': 0.35, 'TopMetal1': 0.25}

# Between two reserved Metal5 tracks there is no room for a filler (1.0 um wide, 0.42 um
# from other Metal5), so Metal5 is filled with floating lines on the drawing datatype,
# one along the middle of each band between two tracks. A line is wide metal (over
# 0.39 um), so it keeps the wide spacing of 0.24 um from the chip's wire, from every
# shape of the block and from the SRAMs' Metal5. Its width keeps the layer under the
# kit's 60% maximum once the chip's wires (11.9%) are added.
METAL5 = 67
METAL5_PIN = 2
METAL5_CUTS = [(66, 0), (125, 0)]
METAL5_LINE = 0.80
METAL5_SPACING = 0.24
METAL5_WIDE_SPACING = 0.60
METAL5_WIDE = 10.0
METAL5_MIN_WIDTH = 0.20
METAL5_MIN_AREA = 0.144
CHIP_WIRE = 0.20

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


def reserved_tracks():
    """Offset, period and clearance of the reserved Metal5 tracks, as the layout flow sets them."""
    values = {}
    with open(os.environ.get('FILL_TRACKS', 'rules/reserved_tracks.tcl')) as handle:
        for line in handle:
            match = re.match(r'\s*set ::reserved_m5_(\w+) ([0-9.]+)\s*$', line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values['offset'], values['period'], values['clearance']


def window_densities(region, size=800.0, step=400.0):
    """Lowest and highest density over the windows of one size, stepped across the die."""
    box = die.bbox()
    lowest, highest = 1.0, 0.0
    xs = list(range(box.left, max(box.right - um(size), box.left) + 1, um(step)))
    ys = list(range(box.bottom, max(box.top - um(size), box.bottom) + 1, um(step)))
    # the last row and column reach the die's top and right edges
    xs.append(max(box.right - um(size), box.left))
    ys.append(max(box.bottom, box.top - um(size)))
    for x in sorted(set(xs)):
        for y in sorted(set(ys)):
            window = pya.Box(x, y, min(x + um(size), box.right), min(y + um(size), box.top))
            inside = region & pya.Region(window)
            ratio = inside.area() / window.area()
            lowest, highest = min(lowest, ratio), max(highest, ratio)
    return lowest, highest


def metal5_fill(path):
    """Metal5 lines between the reserved tracks, written to path; prints the densities."""
    offset, period, clearance = reserved_tracks()
    if METAL5_LINE / 2 > period / 2 - CHIP_WIRE / 2 - METAL5_SPACING:
        raise ValueError('a %.2f um line leaves under %.2f um to the chip\'s wires'
                         % (METAL5_LINE, METAL5_SPACING))
    box = die.bbox()

    # the block's own metal5, its cuts and the srams' metal5
    drawn = merged(METAL5, 0)
    own = drawn + merged(METAL5, METAL5_PIN)
    for layer, datatype in METAL5_CUTS:
        own += merged(layer, datatype)
    own.merge()
    wide = own.sized(-um(METAL5_WIDE / 2)).sized(um(METAL5_WIDE / 2))
    keepout = own.sized(um(METAL5_SPACING)) + wide.sized(um(METAL5_WIDE_SPACING))

    # one line in the middle of each band, from the die's south edge up
    lines = pya.Region()
    chip = pya.Region()
    half = METAL5_LINE / 2
    centre = offset - period
    while centre * um(1) < box.top:
        chip.insert(pya.Box(box.left, um(centre - CHIP_WIRE / 2), box.right, um(centre + CHIP_WIRE / 2)))
        middle = centre + period / 2
        lines.insert(pya.Box(box.left, um(middle - half), box.right, um(middle + half)))
        centre += period
    pieces = (lines & inner) - keepout
    pieces = pieces.sized(-um(METAL5_MIN_WIDTH / 2)).sized(um(METAL5_MIN_WIDTH / 2)).merged()
    pieces = pieces.with_area(um(METAL5_MIN_AREA) * um(1), None, False)

    # pieces too narrow, too small or too close to metal of the block are dropped
    faults = (pieces.width_check(um(METAL5_MIN_WIDTH)).polygons(1)
              + pieces.space_check(um(METAL5_SPACING)).polygons(1)
              + pieces.separation_check(own, um(METAL5_SPACING)).polygons(1)
              + pieces.separation_check(wide, um(METAL5_WIDE_SPACING)).polygons(1))
    pieces = pieces.not_interacting(faults)

    # the reserved tracks' clearance and the chip's wires
    strips = pya.Region()
    centre = offset - period
    while centre * um(1) < box.top:
        strips.insert(pya.Box(box.left, um(centre - clearance), box.right, um(centre + clearance)))
        centre += period
    if not (pieces & strips).is_empty() or not pieces.separation_check(chip, um(METAL5_SPACING)).is_empty():
        raise ValueError('metal5 lines reach into a reserved track\'s clearance')
    if not (drawn & strips).is_empty():
        raise ValueError('the block\'s metal5 reaches into a reserved track\'s clearance')

    out = pya.Layout()
    out.dbu = dbu
    out_top = out.create_cell(top.name)
    out_top.shapes(out.layer(METAL5, 0)).insert(pieces)
    out.write(path)

    total = drawn + pieces
    lowest, highest = window_densities(total)
    with_chip = total + (chip & die)
    chip_lowest, chip_highest = window_densities(with_chip)
    density = total.area() / die_area
    print('Metal5     drawn %5.1f%%  fill %5.1f%%  total %5.1f%%  fill shapes %d  %.0f s'
          % (100 * drawn.area() / die_area, 100 * pieces.area() / die_area, 100 * density,
             pieces.count(), time.time() - started))
    print('Metal5     800 um windows %.1f%% to %.1f%%; with the chip\'s wires %.1f%% global, '
          'windows %.1f%% to %.1f%%' % (100 * lowest, 100 * highest, 100 * with_chip.area() / die_area,
                                        100 * chip_lowest, 100 * chip_highest))
    sys.stdout.flush()
    return density >= GLOBAL_MINIMUM['Metal5']


# one process a layer
work = tempfile.mkdtemp(prefix='fill.', dir=os.path.dirname(os.path.abspath(os.environ['FILL_OUT'])))
children = {}
for name in list(LAYERS) + ['Metal5']:
    path = os.path.join(work, name + '.gds')
    pid = os.fork()
    if pid == 0:
        try:
            done = metal5_fill(path) if name == 'Metal5' else fill_layer(name, path)
            status = 0 if done else 3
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
for name in list(LAYERS) + ['Metal5']:
    path = os.path.join(work, name + '.gds')
    layout.read(path)
    os.remove(path)
os.rmdir(work)
layout.write(os.environ['FILL_OUT'])
print('fill: %s in %.0f s' % (os.environ['FILL_OUT'], time.time() - started))
