import sys

MAPPED = ['*%d' % digit for digit in range(10)]


def totals(path):
    """Total capacitance of each net in a SPEF file, in fF, by net name."""
    names = {}
    caps = {}
    unit = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                words = line.split()
                unit = float(words[1]) * {'PF': 1000.0, 'FF': 1.0}[words[2].upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'names'
            elif line.startswith('*D_NET'):
                section = None
                words = line.split()
                if len(words) != 3:
                    raise ValueError('%s: cannot read %s' % (path, line.strip()))
                net = names.get(words[1], words[1])
                caps[net] = float(words[2])
            elif section == 'names' and line[:2] in MAPPED:
                words = line.split()
                if len(words) != 2:
                    raise ValueError('%s: cannot read %s' % (path, line.strip()))
                names[words[0]] = words[1]
            elif section == 'names' and line.strip():
                section = None
    if unit is None or not caps:
        raise ValueError('%s: no C_UNIT or no net' % path)
    return {net: cap * unit for net, cap in caps.items()}


def main():
    before_path, after_path, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    before = totals(before_path)
    after = totals(after_path)
    if set(before) != set(after):
        print('fill caps: the two files hold different nets (%d and %d)' % (len(before), len(after)))
        return 1

    grown = sorted(before, key=lambda net: after[net] - before[net], reverse=True)
    total_before = sum(before.values())
    total_after = sum(after.values())
    print('nets %d, total %.1f fF without fill, %.1f fF with (%+.2f%%)'
          % (len(before), total_before, total_after, 100 * (total_after - total_before) / total_before))
    print('nets that grew by over 1 fF: %d, over 10%%: %d'
          % (sum(after[net] - before[net] > 1.0 for net in before),
             sum(after[net] > 1.1 * before[net] for net in before if before[net] > 0)))
    print('%-60s %10s %10s %10s %8s' % ('net', 'without', 'with', 'growth', 'growth'))
    print('%-60s %10s %10s %10s %8s' % ('', '(fF)', '(fF)', '(fF)', '(%)'))
    for net in grown[:count]:
        growth = after[net] - before[net]
        share = 100 * growth / before[net] if before[net] else 0.0
        print('%-60s %10.2f %10.2f %10.2f %8.1f' % (net, before[net], after[net], growth, share))
    return 0


if __name__ == '__main__':
    sys.exit(main())
