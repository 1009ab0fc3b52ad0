#!/usr/bin/env python3
"""usage:
check_views.py lef LEF DEF RESERVED_TRACKS_TCL
check_views.py liberty LIBERTY TIMING_TSV CORNER SLEW_NS LOAD_PF TOLERANCE_NS [EXCEPT_PORT ...]
"""
import bisect
import re
import sys

CLOSED_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
STRAP_LAYER = 'TopMetal1'
failures = 0


def result(name, passed, detail):
    global failures
    print(f'{"PASS" if passed else "FAIL"} {name}: {detail}')
    if not passed:
        failures += 1


def check(name, body):
    try:
        body()
    except Exception as error:  # a check that can't run fails
        result(name, False, f'could not be evaluated: {error}')


def listed(items, count=5):
    shown = '; '.join(str(item) for item in items[:count])
    return shown + (f'; and {len(items) - count} more' if len(items) > count else '')


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith('/*') or token == '\\\n':
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ':':
            value = tokens[position + 1].strip('"')
            position += 2
            if tokens[position] == ';':
                position += 1
            return 'attribute', name, value
        if tokens[position] != '(':
            raise ValueError(f'liberty: unexpected {tokens[position]!r} after {name}')
        position += 1
        args = []
        while tokens[position] != ')':
            if tokens[position] != ',':
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == '{':
            position += 1
            group = Group(name, args)
            while tokens[position] != '}':
                kind, key, value = statement()
                if kind == 'attribute':
                    group.attributes[key] = value
                elif kind == 'complex':
                    group.complex[key] = value
                else:
                    group.groups.append(value)
            position += 1
            return 'group', name, group
        if tokens[position] == ';':
            position += 1
        return 'complex', name, args

    kind, _, library = statement()
    if kind != 'group' or library.kind != 'library':
        raise ValueError('liberty: no library group')
    return library


def numbers(args):
    return [float(value) for arg in args for value in arg.split(',') if value.strip()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates, variables):
    template = templates[table.args[0]]
    names = [template.attributes[key] for key in ('variable_1', 'variable_2') if key in template.attributes]
    axes = [numbers(table.complex.get(f'index_{n + 1}', template.complex.get(f'index_{n + 1}', [])))
            for n in range(len(names))]
    values = numbers(table.complex['values'])
    if len(names) == 1:
        low, high, share = interpolate(axes[0], variables[names[0]])
        return values[low] + share * (values[high] - values[low])
    columns = len(axes[1])
    low_1, high_1, share_1 = interpolate(axes[0], variables[names[0]])
    low_2, high_2, share_2 = interpolate(axes[1], variables[names[1]])

    def at(row, column):
        return values[row * columns + column]
    first = at(low_1, low_2) + share_2 * (at(low_1, high_2) - at(low_1, low_2))
    second = at(high_1, low_2) + share_2 * (at(high_1, high_2) - at(high_1, low_2))
    return first + share_1 * (second - first)


def liberty_figures(library, slew, load):
    """Setup, hold and clock to output of each pin, with the timer's load on each output:
    the given load and the pin's own capacitance."""
    templates = {group.args[0]: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError(f'liberty: {len(cells)} cells, expected one')
    figures = {}
    pins = cells[0].find('pin') + [pin for bus in cells[0].find('bus') for pin in bus.find('pin')]
    for pin in pins:
        variables = {
            'related_pin_transition': slew,
            'constrained_pin_transition': slew,
            'input_net_transition': slew,
            'total_output_net_capacitance': load + float(pin.attributes.get('capacitance', 0)),
        }
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', '')
            clock = timing.attributes.get('related_pin', '')
            if kind in ('setup_rising', 'hold_rising'):
                tables = [table for table in timing.groups if table.kind in ('rise_constraint', 'fall_constraint')]
                side = 'setup' if kind == 'setup_rising' else 'hold'
                pick = max
            elif kind == 'rising_edge':
                tables = [table for table in timing.groups if table.kind in ('cell_rise', 'cell_fall')]
                early = 'sdf_cond' in timing.attributes
                side = 'output_min' if early else 'output_max'
                pick = min if early else max
            else:
                continue
            if not tables:
                raise ValueError(f'liberty: {pin.args[0]} {kind} has no tables')
            key = (pin.args[0], clock, side)
            if key in figures:
                raise ValueError(f'liberty: {key} twice')
            figures[key] = pick(table_value(table, templates, variables) for table in tables)
    return figures


# lef and def

def parse_lef(path):
    macro = {'size': None, 'pins': {}, 'obstructions': {}}
    with open(path) as handle:
        lines = [line.split() for line in handle]
    pin = None
    in_obs = False
    layer = None
    for number, words in enumerate(lines, 1):
        if not words or words[0].startswith('#'):
            continue
        head = words[0]
        if head == 'SIZE':
            macro['size'] = (float(words[1]), float(words[3]))
        elif head == 'PIN':
            pin = {'direction': None, 'use': None, 'shapes': set()}
            macro['pins'][words[1]] = pin
            layer = None
        elif head == 'END' and pin is not None and len(words) == 2 and words[1] in macro['pins']:
            pin = None
        elif head == 'OBS':
            in_obs = True
            layer = None
        elif head == 'END' and in_obs and len(words) == 1:
            in_obs = False
        elif head == 'LAYER':
            layer = words[1]
        elif head == 'RECT':
            if words[-1] != ';' or len(words) != 6 or layer is None:
                raise ValueError(f'{path}:{number}: unread RECT')
            rect = tuple(round(float(word), 3) for word in words[1:5])
            if in_obs:
                macro['obstructions'].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin['shapes'].add((layer, rect))
            else:
                raise ValueError(f'{path}:{number}: RECT outside a pin or the obstructions')
        elif head == 'DIRECTION' and pin is not None:
            pin['direction'] = words[1]
        elif head == 'USE' and pin is not None:
            pin['use'] = words[1]
        elif head in ('POLYGON', 'VIA', 'PATH'):
            raise ValueError(f'{path}:{number}: {head} is not read by this check')
    if macro['size'] is None:
        raise ValueError(f'{path}: no SIZE')
    return macro


def parse_def(path):
    design = {'die': None, 'units': None, 'tracks': {}, 'pins': {}}
    with open(path) as handle:
        text = []
        for line in handle:
            if line.startswith('PINS'):
                text.append(line)
                for line in handle:
                    text.append(line)
                    if line.startswith('END PINS'):
                        break
                break
            if line.startswith(('UNITS', 'DIEAREA', 'TRACKS')):
                text.append(line)
    statements = ' '.join(text).split(';')
    pin = None
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            design['units'] = int(words[3])
        elif words[0] == 'DIEAREA':
            design['die'] = tuple(int(word) for word in words if word.lstrip('-').isdigit())
        elif words[0] == 'TRACKS':
            design['tracks'][(words[-1], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
        elif words[0] == 'PINS':
            words = words[2:]
        if words and words[0] == '-':
            shapes = []
            pin = {'direction': None, 'use': None, 'shapes': set()}
            name = words[1]
            place = None
            index = 2
            while index < len(words):
                word = words[index]
                if word == 'DIRECTION':
                    pin['direction'] = words[index + 1]
                elif word == 'USE':
                    pin['use'] = words[index + 1]
                elif word == 'LAYER':
                    values = [int(value) for value in words[index + 2:index + 12] if value.lstrip('-').isdigit()][:4]
                    shapes.append((words[index + 1], values))
                elif word in ('FIXED', 'PLACED'):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                elif word in ('POLYGON', 'VIA'):
                    raise ValueError(f'{path}: pin {name} has a {word}, which this check does not read')
                index += 1
            if place is None or place[2] != 'N':
                raise ValueError(f'{path}: pin {name} is not placed with orientation N')
            scale = design['units']
            for layer, (x1, y1, x2, y2) in shapes:
                rect = tuple(round(value / scale, 3) for value in
                             (place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2))
                pin['shapes'].add((layer, rect))
            design['pins'][name] = pin
    if design['die'] is None or design['units'] is None:
        raise ValueError(f'{path}: no DIEAREA or UNITS')
    return design


def reserved_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*set ::reserved_m5_(layer|offset|period|clearance)\s+(\S+)', line)
            if found:
                settings[found.group(1)] = found.group(2)
    if len(settings) != 4:
        raise ValueError(f'{path}: found only {sorted(settings)} of layer, offset, period, clearance')
    return settings


def reserved_centres(design, settings):
    scale = design['units']
    offset = round(float(settings['offset']) * scale)
    period = round(float(settings['period']) * scale)
    if (settings['layer'], 'Y') not in design['tracks']:
        raise ValueError(f'no {settings["layer"]} Y tracks in the layout')
    start, count, step = design['tracks'][(settings['layer'], 'Y')]
    centres = [start + index * step for index in range(count)]
    centres = [value / scale for value in centres if value >= offset and (value - offset) % period == 0]
    if not centres:
        raise ValueError(f'no reserved track on the {settings["layer"]} grid')
    return centres


def area(rects):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)


def check_lef(lef_path, def_path, rules_path):
    lef = parse_lef(lef_path)
    design = parse_def(def_path)
    scale = design['units']
    x_min, y_min, x_max, y_max = (value / scale for value in design['die'])

    def size():
        width, height = round(x_max - x_min, 3), round(y_max - y_min, 3)
        passed = (x_min, y_min) == (0, 0) and lef['size'] == (width, height)
        result('size', passed, f'abstract {lef["size"][0]:g} x {lef["size"][1]:g} um, die {width:g} x {height:g} um')

    def pins():
        faults = []
        for name in sorted(set(design['pins']) | set(lef['pins'])):
            if name not in lef['pins']:
                faults.append(f'{name} missing from the abstract')
                continue
            if name not in design['pins']:
                faults.append(f'{name} is not a pin of the layout')
                continue
            ours, theirs = lef['pins'][name], design['pins'][name]
            for key in ('direction', 'use'):
                if ours[key] != theirs[key]:
                    faults.append(f'{name} {key} {ours[key]}, layout {theirs[key]}')
            if ours['shapes'] != theirs['shapes']:
                extra = sorted(ours['shapes'] - theirs['shapes'])
                lacking = sorted(theirs['shapes'] - ours['shapes'])
                faults.append(f'{name} shapes differ, abstract only {extra[:2]}, layout only {lacking[:2]}')
        signal = sum(1 for pin in design['pins'].values() if pin['use'] == 'SIGNAL')
        result('pins', not faults and signal > 0,
               f'{len(design["pins"])} pins of the layout, {signal} of them signal pins, '
               f'{len(faults)} differ' + (f': {listed(faults)}' if faults else ''))

    def reserved_tracks():
        settings = reserved_settings(rules_path)
        layer = settings['layer']
        clearance = float(settings['clearance'])
        centres = reserved_centres(design, settings)
        shapes = list(lef['obstructions'].get(layer, []))
        shapes += [rect for pin in lef['pins'].values() for on, rect in pin['shapes'] if on == layer]
        blocked = []
        for centre in centres:
            for rect in shapes:
                if rect[3] > centre - clearance + 1e-6 and rect[1] < centre + clearance - 1e-6:
                    blocked.append(f'y {centre:.2f} um under {rect}')
                    break
        result('reserved_tracks', not blocked,
               f'{len(centres)} reserved {layer} tracks from y {centres[0]:.2f} um every {settings["period"]} um, '
               f'clearance {clearance} um, {len(blocked)} blocked' + (f': {listed(blocked)}' if blocked else ''))

    def obstructions():
        settings = reserved_settings(rules_path)
        die_area = (x_max - x_min) * (y_max - y_min)
        faults = []
        for layer in CLOSED_LAYERS:
            covered = area(lef['obstructions'].get(layer, []))
            if layer == settings['layer']:
                clearance = float(settings['clearance'])
                bands = sum(min(centre + clearance, y_max) - max(centre - clearance, y_min)
                            for centre in reserved_centres(design, settings))
                expected = die_area - (x_max - x_min) * bands
                if abs(covered - expected) > 1e-3 * die_area:
                    faults.append(f'{layer} covers {covered / die_area:.2%} of the die, '
                                  f'{expected / die_area:.2%} outside the reserved tracks')
            elif abs(covered - die_area) > 1e-3 * die_area:
                faults.append(f'{layer} covers {covered / die_area:.1%} of the die')
        # the top metal is closed between its supply straps, over the block's fill
        straps = [rect for name in ('VDD', 'VSS') for on, rect in lef['pins'].get(name, {'shapes': ()})['shapes']
                  if on == STRAP_LAYER and rect[1] <= y_min and rect[3] >= y_max]
        closed = lef['obstructions'].get(STRAP_LAYER, [])
        if not straps:
            faults.append(f'no {STRAP_LAYER} straps across the die')
        expected = die_area - sum((rect[2] - rect[0]) * (y_max - y_min) for rect in straps)
        if abs(area(closed) - expected) > 1e-3 * die_area:
            faults.append(f'{STRAP_LAYER} covers {area(closed) / die_area:.2%} of the die, '
                          f'{expected / die_area:.2%} between its straps')
        over = [rect for rect in closed for strap in straps if rect[0] < strap[2] and rect[2] > strap[0]]
        if over:
            faults.append(f'{STRAP_LAYER} obstruction over a strap: {over[0]}')
        others = sorted(set(lef['obstructions']) - set(CLOSED_LAYERS) - {STRAP_LAYER})
        if others:
            faults.append(f'obstructions on {" ".join(others)}')
        top = sorted(name for name, pin in lef['pins'].items() for layer, _ in pin['shapes'] if layer == 'TopMetal2')
        if top:
            faults.append(f'pins on TopMetal2: {" ".join(top[:5])}')
        result('obstructions', not faults,
               'Metal1 to Metal5 closed over the die but the reserved tracks, '
               f'{STRAP_LAYER} closed between its {len(straps)} straps, nothing on TopMetal2'
               if not faults else listed(faults))

    for name, body in (('size', size), ('pins', pins), ('reserved_tracks', reserved_tracks),
                       ('obstructions', obstructions)):
        check(name, body)


# liberty against the block's own timing

def read_timing(path):
    figures = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ['port', 'clock', 'kind', 'ns']:
            raise ValueError(f'{path}: unexpected header {header}')
        for line in handle:
            port, clock, kind, value = line.rstrip('\n').split('\t')
            figures[(port, clock, kind)] = float(value)
    if not figures:
        raise ValueError(f'{path}: no figures')
    return figures


def check_liberty(lib_path, timing_path, corner, slew, load, tolerance, excepted):
    slew, load, tolerance = float(slew), float(load), float(tolerance)
    figures = liberty_figures(parse_liberty(lib_path), slew, load)
    timing = read_timing(timing_path)
    kept = lambda keys: {key for key in keys if key[0] not in excepted}

    def arcs():
        missing = sorted(kept(timing) - set(figures))
        extra = sorted(kept(figures) - set(timing))
        faults = [f'{port} {clock} {kind} not in the view' for port, clock, kind in missing]
        faults += [f'{port} {clock} {kind} not in the layout' for port, clock, kind in extra]
        result('arcs', not faults, f'{corner}, {len(kept(figures))} arcs of the view, {len(kept(timing))} '
               f'of the layout, excepted {" ".join(excepted) or "none"}' + (f': {listed(faults)}' if faults else ''))

    def compare(name, kinds):
        keys = sorted(key for key in kept(timing) & set(figures) if key[2] in kinds)
        if not keys:
            raise ValueError('nothing to compare')
        off = sorted(((abs(figures[key] - timing[key]), key) for key in keys), reverse=True)
        faults = [f'{port} {clock} {kind} view {figures[(port, clock, kind)]:.4f} layout '
                  f'{timing[(port, clock, kind)]:.4f}' for gap, (port, clock, kind) in off if gap > tolerance]
        result(name, not faults, f'{corner}, {len(keys)} figures, worst difference {off[0][0] * 1000:.1f} ps '
               f'({" ".join(off[0][1])}), tolerance {tolerance * 1000:.0f} ps' + (f': {listed(faults)}' if faults else ''))

    check('arcs', arcs)
    check('setup', lambda: compare('setup', {'setup'}))
    check('hold', lambda: compare('hold', {'hold'}))
    check('clock_to_output', lambda: compare('clock_to_output', {'output_max', 'output_min'}))


def main(argv):
    if len(argv) >= 4 and argv[0] == 'lef':
        name = 'check_views_lef'
        check('lef', lambda: check_lef(*argv[1:4]))
    elif len(argv) >= 7 and argv[0] == 'liberty':
        name = 'check_views_liberty'
        check('liberty', lambda: check_liberty(*argv[1:7], argv[7:]))
    else:
        sys.exit(__doc__.strip())
    print(f'{name}: {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
