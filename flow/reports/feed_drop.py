#!/usr/bin/env python3
"""Static drop at the top's SRAM clock feeds, gates and buffers, against the worst.

Usage: feed_drop.py SIGNOFF_IR_DIR SUPPLY_VOLTS

Reads sign-off's NET.voltage.csv for VDD and VSS and prints, for every
instance whose name ends in _feed, or that is an SRAM clock gate or buffer,
its drop in percent of the supply, beside the net's worst drop.
"""
import csv
import os
import re
import sys

WATCHED = re.compile(r'(_feed$|^sram_clock_buffer\d+$|u_desc_sram\.u_gate\.u_icg$|u_map_sram\d\.u_gate\.u_icg$)')


def main():
    folder, supply = sys.argv[1], float(sys.argv[2])
    for net in ('VDD', 'VSS'):
        path = os.path.join(folder, f'{net}.voltage.csv')
        worst = (0.0, '')
        watched = {}
        with open(path) as handle:
            for row in csv.DictReader(handle):
                volts = float(row['Voltage'])
                drop = supply - volts if net == 'VDD' else volts
                if drop > worst[0]:
                    worst = (drop, row['Instance'])
                name = row['Instance']
                if WATCHED.search(name):
                    watched[name] = max(drop, watched.get(name, 0.0))
        if not watched:
            sys.exit(f'feed drop: no SRAM clock feed in {path}')
        print(f'{net}: worst {100 * worst[0] / supply:.3f}% at {worst[1]}')
        for name, drop in sorted(watched.items()):
            print(f'  {name}: {100 * drop / supply:.3f}%')


if __name__ == '__main__':
    main()
