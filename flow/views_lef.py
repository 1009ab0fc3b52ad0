#!/usr/bin/env python3
"""usage: views_lef.py RAW_LEF TRACKS OUT_LEF COMMIT

Takes the abstract with every used layer closed over the die, keeps Metal1 to Metal5
closed, opens each reserved track on its layer, and closes TopMetal1 between its supply
straps (the VDD and VSS pins), where the block's fill stands.
"""
import sys

CLOSED_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
STRAP_LAYER = 'TopMetal1'


def number(value):
    text = f'{value:.3f}'.rstrip('0').rstrip('.')
    return '0' if text == '-0' else text


def read_tracks(path):
    layer, clearance, centres = None, None, []
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            if key == 'layer':
                layer = value
            elif key == 'clearance':
                clearance = float(value)
            elif key == 'centre':
                centres.append(float(value))
            else:
                raise ValueError(f'views_lef: unknown line in {path}: {line.strip()}')
    if layer is None or clearance is None or not centres:
        raise ValueError(f'views_lef: {path} lacks the layer, the clearance or the centres')
    return layer, clearance, sorted(centres)


def open_bands(rect, bands):
    """The parts of rect outside every band, cut across in y."""
    x_min, y_min, x_max, y_max = rect
    pieces = []
    bottom = y_min
    for low, high in bands:
        if high <= bottom or low >= y_max:
            continue
        if low > bottom:
            pieces.append((x_min, bottom, x_max, low))
        bottom = max(bottom, high)
    if bottom < y_max:
        pieces.append((x_min, bottom, x_max, y_max))
    return pieces


def strap_gaps(lines, start):
    """The die between the straps of STRAP_LAYER, which must each run from edge to edge."""
    width = height = None
    straps = []
    layer = None
    in_supply = False
    for line in lines[:start]:
        words = line.split()
        if not words:
            continue
        if words[0] == 'SIZE':
            width, height = float(words[1]), float(words[3])
        elif words[0] == 'PIN':
            in_supply = words[1] in ('VDD', 'VSS')
            layer = None
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT' and in_supply and layer == STRAP_LAYER:
            straps.append(tuple(float(word) for word in words[1:5]))
    if width is None or not straps:
        raise ValueError(f'views_lef: the abstract has no SIZE or no {STRAP_LAYER} straps')
    # the strap ends that the abstract lists beside the whole straps are inside them
    whole = sorted((x_min, x_max) for x_min, y_min, x_max, y_max in straps if y_min <= 0 and y_max >= height)
    for x_min, y_min, x_max, y_max in straps:
        if not any(low <= x_min and x_max <= high for low, high in whole):
            raise ValueError(f'views_lef: {STRAP_LAYER} strap at x {x_min} does not run across the die')
    gaps = []
    left = 0.0
    for low, high in whole:
        if low > left:
            gaps.append((left, 0.0, low, height))
        left = max(left, high)
    if left < width:
        gaps.append((left, 0.0, width, height))
    return gaps


def main(raw_path, tracks_path, out_path, commit):
    layer, clearance, centres = read_tracks(tracks_path)
    bands = [(round(centre - clearance, 3), round(centre + clearance, 3)) for centre in centres]
    with open(raw_path) as handle:
        lines = handle.read().splitlines()
    while lines and lines[0].startswith('#'):
        lines.pop(0)

    start = lines.index('  OBS')
    end = lines.index('  END', start)
    obstructions = {}
    current = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[0] == 'LAYER':
            current = words[1]
            obstructions.setdefault(current, [])
        elif words[0] == 'RECT' and current and words[-1] == ';':
            obstructions[current].append(tuple(float(word) for word in words[1:5]))
        else:
            raise ValueError(f'views_lef: unread line in the obstructions: {line.strip()}')
    missing = [name for name in CLOSED_LAYERS if name not in obstructions]
    if missing:
        raise ValueError(f'views_lef: the abstract has no obstruction on {" ".join(missing)}')

    written = ['  OBS']
    for name in CLOSED_LAYERS:
        rects = obstructions[name]
        if name == layer:
            rects = [piece for rect in rects for piece in open_bands(rect, bands)]
        written.append(f'    LAYER {name} ;')
        written.extend(f'     RECT  {" ".join(number(value) for value in rect)} ;' for rect in rects)
    written.append(f'    LAYER {STRAP_LAYER} ;')
    written.extend(f'     RECT  {" ".join(number(value) for value in rect)} ;' for rect in strap_gaps(lines, start))

    header = [
        f'# Made by make views from commit {commit}.',
        f'# {len(centres)} reserved {layer} tracks are left open, {number(clearance)} um each side of their centres.',
    ]
    with open(out_path, 'w') as handle:
        handle.write('\n'.join(header + lines[:start] + written + lines[end:]) + '\n')


if __name__ == '__main__':
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    main(*sys.argv[1:])
