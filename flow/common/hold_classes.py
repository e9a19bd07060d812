#!/usr/bin/env python3
"""Hold buffers of a level by class, from the rows of hold_buffers.tcl.

Usage: hold_classes.py MARGIN_PS ROWS.tsv [ROWS.tsv ...]

Each file holds one mode and corner. A padded pin is demanded by a mode and
corner where its worst hold path, with the hold buffers' delay taken out,
reads a slack under the repair margin. A class is the unit of the endpoint,
the kind of startpoint, the endpoint pin, the launching and capturing
clocks, and the set of modes and corners that demand it. A summary by cause
comes first. Rows that could not be read fail the run.
"""
import collections
import csv
import re
import sys


def unit_of(endpoint):
    """Module instances of the endpoint, without generate scopes or indices."""
    if "/" not in endpoint:
        return "port"
    inst, _ = endpoint.rsplit("/", 1)
    parts = inst.split(".")[:-1] if "." in inst else [inst]
    units = [re.sub(r"\[\d+\]", "", p) for p in parts if not p.startswith("g_")]
    return ".".join(units) if units else "(top)"


def pin_kind(endpoint):
    if "/" not in endpoint:
        return "output port"
    inst, pin = endpoint.rsplit("/", 1)
    if "u_mem" in inst:
        return "memory " + re.sub(r"\[\d+\]", "", pin)
    if re.match(r"u_tile\d$", inst):
        return "tile pin"
    return pin


def start_kind(startpoint):
    if "/" not in startpoint:
        return "input port"
    inst = startpoint.rsplit("/", 1)[0]
    if "u_mem" in inst:
        return "memory"
    if re.match(r"u_tile\d$", inst):
        return "tile pin"
    if "lockup" in inst:
        return "lockup latch"
    return "register"


def cause_of(key):
    unit, start, pin, clocks, demanded = key
    if start == "-":
        return "no hold path"
    launch, capture = clocks.split(" to ")
    if pin == "SI":
        kind = "chain link"
    elif pin.startswith("memory"):
        kind = "memory input"
    elif pin == "output port":
        kind = "output port"
    elif start == "input port":
        kind = "input port to register"
    elif start == "tile pin":
        kind = "tile output to register"
    elif pin == "tile pin":
        kind = "register to tile input"
    elif launch != capture:
        kind = f"{launch} to {capture} register"
    else:
        kind = "register to register"
    if demanded.startswith("none"):
        return kind + ", demanded by no check"
    if "func" not in demanded:
        return kind + ", shift only"
    return kind


def main():
    margin = float(sys.argv[1])
    pins = collections.defaultdict(dict)
    sessions = []
    for path in sys.argv[2:]:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            sys.exit(f"hold classes: no rows in {path}")
        for row in rows:
            session = f"{row['mode']}/{row['corner']}"
            if session not in sessions:
                sessions.append(session)
            pins[row["pin"]][session] = row
    classes = collections.defaultdict(float)
    untimed = 0.0
    total = 0.0
    per_session = collections.defaultdict(float)
    for pin, by_session in pins.items():
        if set(by_session) != set(sessions):
            sys.exit(f"hold classes: {pin} is missing from some sessions")
        share = float(next(iter(by_session.values()))["buffers"])
        total += share
        demanding = []
        worst = None
        for session in sessions:
            row = by_session[session]
            if row["unpadded_ps"] == "untimed":
                continue
            unpadded = float(row["unpadded_ps"])
            if unpadded < margin:
                demanding.append(session)
                per_session[session] += share
            if worst is None or unpadded < float(worst["unpadded_ps"]):
                worst = row
        if worst is None:
            untimed += share
            key = ("-", "-", "-", "-", "no hold path in any mode")
        else:
            key = (unit_of(worst["endpoint"]), start_kind(worst["startpoint"]), pin_kind(worst["endpoint"]),
                   f"{worst['launch']} to {worst['capture']}",
                   " ".join(demanding) if demanding else "none (slack without them >= margin)")
        classes[key] += share
    print(f"hold buffers: {total:.0f} on {len(pins)} padded pins; repair margin {margin:g} ps")
    for session in sessions:
        print(f"demanded by {session}: {per_session[session]:.0f}")
    print(f"no hold path in any mode: {untimed:.0f}")
    causes = collections.defaultdict(float)
    for key, count in classes.items():
        causes[cause_of(key)] += count
    print("buffers\tcause")
    for cause, count in sorted(causes.items(), key=lambda item: -item[1]):
        print(f"{count:.0f}\t{cause}")
    print("buffers\tunit\tfrom\tendpoint pin\tclocks\tdemanded by")
    for key, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"{count:.0f}\t" + "\t".join(key))


if __name__ == "__main__":
    main()
