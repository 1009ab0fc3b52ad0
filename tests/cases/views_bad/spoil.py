#!/usr/bin/env python3
"""usage: spoil.py lef|liberty IN OUT

Writes a spoiled copy of a view, which the view checks must fail. Each edit prints
the item that it spoiled.
"""
import re
import sys

SHIFT_NS = 0.1


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count('{') - lines[index].count('}')
        if depth == 0 and index > start:
            return index
    raise ValueError(f'no end to the group at line {start + 1}')


def find_pin(lines, name):
    for index, line in enumerate(lines):
        if line.strip() == f'pin("{name}") {{':
            return index, block_end(lines, index)
    raise ValueError(f'no pin {name}')


def timing_groups(lines, pin, kind):
    start, end = find_pin(lines, pin)
    groups = []
    index = start + 1
    while index < end:
        if lines[index].strip() == 'timing() {':
            last = block_end(lines, index)
            body = lines[index:last + 1]
            if any(line.strip() == f'timing_type : {kind};' for line in body):
                groups.append((index, last))
            index = last
        index += 1
    if not groups:
        raise ValueError(f'pin {pin} has no {kind} arc')
    return groups


def shift_values(lines, first, last, delta):
    for index in range(first, last + 1):
        if 'values(' in lines[index] or lines[index].lstrip().startswith('"'):
            lines[index] = re.sub(r'-?\d+\.\d+(?:e-?\d+)?',
                                  lambda found: f'{float(found.group()) + delta:.5f}', lines[index])


def spoil_liberty(lines):
    # setup and hold of hsel late by 0.1 ns
    for kind in ('setup_rising', 'hold_rising'):
        for first, last in timing_groups(lines, 'hsel', kind):
            shift_values(lines, first, last, SHIFT_NS)
        print(f'spoiled hsel hclk {kind}')
    # clock to output of hresp late by 0.1 ns
    for first, last in timing_groups(lines, 'hresp', 'rising_edge'):
        shift_values(lines, first, last, SHIFT_NS)
    print('spoiled hresp hclk rising_edge')
    # the hold arc of hwrite dropped
    first, last = timing_groups(lines, 'hwrite', 'hold_rising')[0]
    del lines[first:last + 1]
    print('spoiled hwrite hclk hold_rising')
    return lines


def spoil_lef(lines):
    # die 1 um taller
    for index, line in enumerate(lines):
        found = re.match(r'(\s*SIZE \S+ BY )(\S+)( ;)', line)
        if found:
            lines[index] = f'{found.group(1)}{float(found.group(2)) + 1:g}{found.group(3)}'
            print('spoiled SIZE')
            break
    # pin hsel one Metal3 track north
    start = lines.index('  PIN hsel')
    for index in range(start, len(lines)):
        found = re.match(r'(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)', lines[index])
        if found:
            x1, y1, x2, y2 = (float(value) for value in found.groups()[1:5])
            lines[index] = f'{found.group(1)}{x1:g} {y1 + 0.42:.3f} {x2:g} {y2 + 0.42:.3f}{found.group(6)}'
            print('spoiled pin hsel')
            break
    # a 10 um Metal5 obstruction on the reserved track at y 1000.86 um, Metal3 left open and a
    # gap between TopMetal1 straps left open
    obs = lines.index('  OBS')
    metal5 = lines.index('    LAYER Metal5 ;', obs)
    lines.insert(metal5 + 1, '     RECT  1600 1000.78 1610 1000.94 ;')
    print('spoiled reserved track 1000.86')
    metal3 = lines.index('    LAYER Metal3 ;', obs)
    metal4 = lines.index('    LAYER Metal4 ;', obs)
    del lines[metal3:metal4]
    print('spoiled Metal3 obstruction')
    # the first gap between two TopMetal1 straps left open
    top = lines.index('    LAYER TopMetal1 ;', obs)
    del lines[top + 1]
    print('spoiled TopMetal1 obstruction')
    return lines


def main(kind, source, target):
    with open(source) as handle:
        lines = handle.read().splitlines()
    lines = {'lef': spoil_lef, 'liberty': spoil_liberty}[kind](lines)
    with open(target, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    if len(sys.argv) != 4 or sys.argv[1] not in ('lef', 'liberty'):
        sys.exit(__doc__.strip())
    main(*sys.argv[1:])
