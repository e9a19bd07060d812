#!/usr/bin/env python3
"""Power of a level at the sign-off corner, by group.

Usage: power_groups.py REPORT_JSON INSTANCES_TSV [TILE_REPORT_JSON COUNT]

REPORT_JSON and INSTANCES_TSV are what the sign-off power check leaves: its
figures by group, and each instance's power on the workload's activity.
The clock tree, register and combinational groups are the check's own.
Hold buffers (instances named hold*) are taken out of the combinational
group. Memories are split into what their timing views give on the
activity and the allowance that the limits add for each one. At the top,
the tiles' share is COUNT times the tile's own figure. Anything that does
not add up to the check's total fails the run.
"""
import json
import sys


def figures(path):
    with open(path) as handle:
        return json.load(handle)["figures"]


def main():
    report = figures(sys.argv[1])
    hold = 0.0
    macro_views = 0.0
    with open(sys.argv[2]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power groups: unexpected columns in {sys.argv[2]}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            leaf = fields[0].split("/")[-1]
            total = float(fields[5]) * 1e3
            if leaf.startswith("hold"):
                hold += total
            if fields[1].startswith("fake"):
                macro_views += total
    tiles = 0.0
    if len(sys.argv) > 3:
        tiles = figures(sys.argv[3])["power_mw"] * int(sys.argv[4])
    rows = [
        ("clock tree", report["clock_power_mw"]),
        ("registers", report["sequential_power_mw"]),
        ("combinational logic", report["combinational_power_mw"] - hold),
        ("hold buffers", hold),
        ("memories, by their views", macro_views),
        ("memories, allowance", report["macro_power_mw"] - tiles - macro_views),
    ]
    if tiles:
        rows.append((f"tiles ({sys.argv[4]})", tiles))
    total = sum(value for _, value in rows)
    if abs(total - report["power_mw"]) > 0.01:
        sys.exit(f"power groups: groups add to {total:.3f} mW, the check gives {report['power_mw']:.3f} mW")
    for name, value in rows:
        print(f"{name}\t{value:.2f}")
    print(f"total\t{report['power_mw']:.2f}")


if __name__ == "__main__":
    main()
