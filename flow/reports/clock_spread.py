#!/usr/bin/env python3
"""Spread of the registers' clock arrival, and the registers below named clock nets.

Usage: clock_spread.py ANCESTRY.tsv NET[,NET...] ARRIVALS.tsv [ARRIVALS.tsv ...]

ARRIVALS come from register_arrivals.tcl and ANCESTRY from clock_ancestry.tcl.
For each file the mean, the spread (latest less earliest), the earliest and
latest register, and for each named net the offset from the mean of the
registers below it.
"""
import collections
import sys


def main():
    below = collections.defaultdict(set)
    with open(sys.argv[1]) as handle:
        for line in handle:
            register, nets = line.rstrip('\n').split('\t')
            for net in nets.split(','):
                below[net].add(register.replace('\\', ''))
    watched = [net for net in sys.argv[2].split(',') if net]
    for path in sys.argv[3:]:
        rows = []
        with open(path) as handle:
            for line in handle:
                arrival, pin = line.rstrip('\n').split('\t')
                rows.append((float(arrival), pin.rsplit('/', 1)[0].replace('\\', '')))
        if not rows:
            sys.exit(f'clock spread: no registers in {path}')
        mean = sum(arrival for arrival, _ in rows) / len(rows)
        earliest, latest = min(rows), max(rows)
        print(f'{path}: {len(rows)} registers, mean {mean:.1f} ps, spread {latest[0] - earliest[0]:.1f} ps, '
              f'earliest {earliest[1]} {earliest[0] - mean:+.1f}, latest {latest[1]} {latest[0] - mean:+.1f}')
        for net in watched:
            offsets = [arrival - mean for arrival, register in rows if register in below[net]]
            if not offsets:
                sys.exit(f'clock spread: no register below {net}')
            print(f'  below {net}: {len(offsets)} registers, {min(offsets):+.1f} to {max(offsets):+.1f} ps')


if __name__ == '__main__':
    main()
