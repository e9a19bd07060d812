#!/usr/bin/env python3
"""Hold buffers that the extracted layout does not need, by cause and by the repair that added them.

Usage: hold_surplus.py MARGIN_PS STAGES_DIR ROWS.tsv [ROWS.tsv ...]

ROWS come from hold_stage_delays.tcl, one file for each mode and corner:
the worst hold path to each padded pin and the delay that each hold buffer
on it adds. A buffer is surplus where taking it out, with the other surplus
buffers of the same pin, leaves every mode and corner at or above the
margin. Buffers go smallest first, so the count is the most that can go.
Taking a buffer out also changes its driver's load, which is left out.
STAGES_DIR holds STAGE.tsv from stage_hold_buffers.tcl for the stages
after the tree, after global routing and after detailed routing, which tell
the repair that added each buffer.
"""
import collections
import sys

STAGES = [('4_cts', 'after the tree'), ('5_1_grt', 'at global routing'), ('5_2_route', 'after detailed routing')]


def cause_of(endpoint, startpoint):
    if endpoint.endswith('/SI'):
        return 'chain link, crossbar queues' if '.u_queue.' in endpoint and endpoint.startswith('u_xbar') else 'chain link, other'
    if 'u_mem/' in endpoint:
        return 'memory input, descriptor SRAM' if 'u_desc_sram' in endpoint else 'memory input, map SRAMs'
    if '/' not in startpoint:
        return 'input port ' + startpoint.split('[')[0]
    return 'register to register'


def main():
    margin = float(sys.argv[1])
    seen = {}
    for stage, _ in STAGES:
        with open(f'{sys.argv[2]}/{stage}.tsv') as handle:
            for line in handle:
                seen.setdefault(line.split('\t')[1], stage)

    pins = collections.defaultdict(dict)
    for path in sys.argv[3:]:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip('\n').split('\t')
                mode, corner, pin, endpoint, startpoint, slack = fields[:6]
                if slack == 'untimed':
                    continue
                delays = dict((name, float(delay)) for name, delay in (item.split('=') for item in fields[6:]))
                pins[pin][f'{mode}/{corner}'] = (float(slack), delays, endpoint, startpoint)
    if not pins:
        sys.exit('hold surplus: no rows')

    # A buffer in front of several pins counts once, under the pin with the
    # worst slack, and is surplus only where every one of them can lose it.
    label_of = {}
    worst_of = {}
    kept = set()
    for pin, sessions in pins.items():
        worst = min(sessions.values(), key=lambda item: item[0])
        label = cause_of(worst[2], worst[3])
        names = set()
        for _, delays, _, _ in sessions.values():
            names.update(delays)
        largest = {name: max(item[1].get(name, 0.0) for item in sessions.values()) for name in names}
        removed = []
        for name in sorted(names, key=lambda n: largest[n]):
            trial = removed + [name]
            if all(slack - sum(delays.get(n, 0.0) for n in trial) >= margin for slack, delays, _, _ in sessions.values()):
                removed = trial
        for name in names:
            if name not in worst_of or worst[0] < worst_of[name]:
                worst_of[name] = worst[0]
                label_of[name] = label
            if name not in removed:
                kept.add(name)

    total = collections.Counter()
    surplus = collections.Counter()
    by_stage = collections.Counter()
    for name, label in label_of.items():
        stage = seen.get(name, '?')
        total[label] += 1
        by_stage[(label, 'all ' + stage)] += 1
        if name not in kept:
            surplus[label] += 1
            by_stage[(label, stage)] += 1

    print(f'margin {margin:g} ps; hold buffers on timed paths {sum(total.values())}, surplus {sum(surplus.values())}')
    print('cause\tbuffers\tsurplus\t' + '\t'.join(f'added {label} (surplus)' for _, label in STAGES))
    for label in sorted(total, key=lambda k: -total[k]):
        cells = [f"{by_stage[(label, 'all ' + stage)]} ({by_stage[(label, stage)]})" for stage, _ in STAGES]
        print('\t'.join([label, str(total[label]), str(surplus[label])] + cells))


if __name__ == '__main__':
    main()
