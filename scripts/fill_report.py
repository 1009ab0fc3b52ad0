import os
import re
import sys

from fill_caps import totals

CORNERS = ['slow_1p08V_125C', 'fast_1p32V_m40C']
VARIANTS = ['without', 'with']
CHECKS = ['setup', 'hold']
REPORTS = ['setup.rpt', 'hold.rpt', 'setup_ends.rpt', 'hold_ends.rpt']

SUMMARY = re.compile(r'^fill timing: (\S+) (\S+) (setup|hold) worst (-?[\d.]+) ns '
                     r'total (-?[\d.]+) ns failing (\d+)$')
UNANNOTATED = re.compile(r'^Found (\d+) (unannotated|partially unannotated) drivers\.$')
SHAPES = re.compile(r'^fill shapes: \w+ +rectangles +\d+ +area +[\d.]+ um2 +on drawing datatype \d+$')
ERROR = re.compile(r'^(\[ERROR|Error|ERROR)')


def read_run(folder, corner, variant):
    """Worst slack, total negative slack and failing endpoints of one timing run."""
    run = os.path.join(folder, '%s_%s' % (variant, corner))
    path = os.path.join(run, 'sta.log')
    figures = {}
    unannotated = {}
    with open(path) as log:
        for line in log:
            line = line.rstrip('\n')
            if ERROR.match(line):
                raise ValueError('%s: %s' % (path, line))
            if line.startswith('fill timing:'):
                match = SUMMARY.match(line)
                if not match or match.group(1) != corner or match.group(2) != variant:
                    raise ValueError('%s: cannot read "%s"' % (path, line))
                check = match.group(3)
                if check in figures:
                    raise ValueError('%s: %s given twice' % (path, check))
                figures[check] = (float(match.group(4)), float(match.group(5)), int(match.group(6)))
            match = UNANNOTATED.match(line.strip())
            if match:
                unannotated[match.group(2)] = int(match.group(1))
    for check in CHECKS:
        if check not in figures:
            raise ValueError('%s: no %s summary' % (path, check))
    if len(unannotated) != 2:
        raise ValueError('%s: no parasitic annotation summary' % path)
    for report in REPORTS:
        report_path = os.path.join(run, report)
        if not os.path.isfile(report_path) or os.path.getsize(report_path) == 0:
            raise ValueError('%s: missing or empty' % report_path)
    return figures, unannotated


def read_shapes(folder):
    """The fill shapes' summary lines, one a metal and one of the layers left out."""
    path = os.path.join(folder, 'logs', 'fill_shapes.log')
    layers = []
    ignored = []
    with open(path) as log:
        for line in log:
            line = line.rstrip('\n')
            if SHAPES.match(line):
                layers.append(line)
            elif line.startswith('fill shapes: not modelled: '):
                ignored.append(line)
    if len(layers) != 7 or len(ignored) != 1:
        raise ValueError('%s: %d layer lines and %d of layers left out' % (path, len(layers), len(ignored)))
    return layers + ignored


def failing_ends(path):
    """Endpoints with negative slack in an end report."""
    ends = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if words and words[-1] == '(VIOLATED)':
                ends.append((words[0], float(words[-2])))
    return ends


def main():
    folder, count = sys.argv[1], int(sys.argv[2])
    runs = {}
    for corner in CORNERS:
        for variant in VARIANTS:
            runs[corner, variant] = read_run(folder, corner, variant)

    print('Timing with the fill of the GDS as grounded wires (VSS), against the same layout')
    print('without fill, both extracted and timed by the same scripts, mode func.')
    print()
    for line in read_shapes(folder):
        print(line)
    print()
    print('%-16s %-6s %12s %12s %10s %8s %7s' % ('corner', 'check', 'without', 'with', 'change', 'failing', 'failing'))
    print('%-16s %-6s %12s %12s %10s %8s %7s' % ('', '', '(ns)', '(ns)', '(ns)', 'without', 'with'))
    passed = True
    for corner in CORNERS:
        for check in CHECKS:
            without = runs[corner, 'without'][0][check]
            with_fill = runs[corner, 'with'][0][check]
            print('%-16s %-6s %12.4f %12.4f %10.4f %8d %7d'
                  % (corner, check, without[0], with_fill[0], with_fill[0] - without[0], without[2], with_fill[2]))
            passed = passed and with_fill[0] >= 0 and with_fill[2] == 0
    print()
    for corner in CORNERS:
        for variant in VARIANTS:
            unannotated = runs[corner, variant][1]
            print('%s %s: %d unannotated and %d partially unannotated drivers'
                  % (corner, variant, unannotated['unannotated'], unannotated['partially unannotated']))

    print()
    for corner in CORNERS:
        for check in CHECKS:
            ends = failing_ends(os.path.join(folder, 'with_%s' % corner, '%s_ends.rpt' % check))
            for end, slack in ends:
                print('failing with fill: %s %s %s %.4f ns' % (corner, check, end, slack))

    print()
    print('Total capacitance of the nets, extracted at unit scale')
    before = totals(os.path.join(folder, 'without.spef'))
    after = totals(os.path.join(folder, 'with.spef'))
    if set(before) != set(after):
        raise ValueError('the two extractions hold different nets (%d and %d)' % (len(before), len(after)))
    total_before = sum(before.values())
    total_after = sum(after.values())
    print('nets %d, %.1f pF without fill, %.1f pF with (%+.2f%%)'
          % (len(before), total_before / 1000, total_after / 1000,
             100 * (total_after - total_before) / total_before))
    print('nets grown by over 10%%: %d, by over 5 fF: %d'
          % (sum(after[net] > 1.1 * before[net] for net in before if before[net] > 0),
             sum(after[net] - before[net] > 5.0 for net in before)))
    print()
    print('%-56s %10s %10s %10s %7s' % ('net', 'without', 'with', 'growth', 'growth'))
    print('%-56s %10s %10s %10s %7s' % ('', '(fF)', '(fF)', '(fF)', '(%)'))
    for net in sorted(before, key=lambda net: after[net] - before[net], reverse=True)[:count]:
        growth = after[net] - before[net]
        share = 100 * growth / before[net] if before[net] else 0.0
        print('%-56s %10.2f %10.2f %10.2f %7.1f' % (net.replace('\\', ''), before[net], after[net], growth, share))

    print()
    print('fill-timing: %s' % ('PASS' if passed else 'FAIL, a path fails with the fill'))
    return 0 if passed else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print('fill-timing: FAIL, %s' % error)
        sys.exit(1)
