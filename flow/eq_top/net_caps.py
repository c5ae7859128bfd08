#!/usr/bin/env python3
"""Total capacitance of the clock-select nets in two SPEF files, side by side."""

import argparse
import fnmatch
import sys


def net_caps(path, patterns):
    """Total capacitance in fF of each net whose name matches a pattern."""
    names = {}
    caps = {}
    unit = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, scale = line.split()[1:3]
                unit = float(value) * {'PF': 1000.0, 'FF': 1.0}[scale.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                section = None
                name, total = line.split()[1:3]
                name = names.get(name, name).replace('\\', '')
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    caps[name] = float(total) * unit
            elif section == 'map' and line.startswith('*'):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if unit is None:
        sys.exit('net_caps: no *C_UNIT in %s' % path)
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--net', action='append', required=True, help='net name pattern, with * allowed')
    args = parser.parse_args()
    before = net_caps(args.before, args.net)
    after = net_caps(args.after, args.net)
    if not before and not after:
        sys.exit('net_caps: no net matches %s' % ' '.join(args.net))

    # One row per net, in fF
    print('%-48s %9s %9s %9s' % ('net', 'before', 'after', 'change'))
    largest = 0.0
    for name in sorted(set(before) | set(after)):
        if name in before and name in after:
            change = after[name] - before[name]
            largest = max(largest, abs(change))
            print('%-48s %9.3f %9.3f %+9.3f' % (name[-48:], before[name], after[name], change))
        else:
            print('%-48s %9s %9s %9s' % (name[-48:], '%.3f' % before[name] if name in before else 'none',
                                           '%.3f' % after[name] if name in after else 'none', 'new' if name in after
                                           else 'gone'))
    print('largest change on a net in both: %.3f fF' % largest)


if __name__ == '__main__':
    main()
