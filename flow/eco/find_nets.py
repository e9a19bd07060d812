"""Nets of a routed netlist that carry the terms of a change.

With --check CHANGES, every net that the change list joins, new nets and
clock leaves aside, must be named on a '# term NET [!]TERM' line of the
list, and each such net must carry its term, judged by simulating the net's
cone over random register values. A term d:INSTANCE is the net on that
register's D pin. Without --check, every net of the
netlist's cones is searched and the nets that carry each term are printed.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

VECTORS = 2048


def read_functions(lib_dir):
    functions, directions = {}, {}
    for path in glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_RVT_SS_nldm_*")):
        if "FAKE" in path:
            continue
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_R"?\s*\)', text):
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            funcs, dirs = {}, {}
            for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin = pin_match.group(1)
                group = body[pin_match.end():pin_match.end() + 3000].split("\n    pin")[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', group)
                if direction:
                    dirs[pin] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', group)
                if function and dirs.get(pin) == "output":
                    funcs[pin] = compile(function.group(1).replace("!", " not ").replace("*", " and ")
                                         .replace("+", " or ").replace("^", " != ").strip(), pin, "eval")
            functions[cell_match.group(1)] = funcs
            directions[cell_match.group(1)] = dirs
    if not functions:
        sys.exit(f"find_nets: no Liberty read from {lib_dir}")
    return functions, directions


class Netlist:
    def __init__(self, path, lib_dir):
        self.functions, self.directions = read_functions(lib_dir)
        self.cells, self.driver, self.loads = {}, {}, {}
        text = open(path).read()
        for match in re.finditer(r'\n\s*(\w+)_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
            cell, name = match.group(1), match.group(2).lstrip("\\")
            pins = {p.group(1): p.group(2).strip().lstrip("\\")
                    for p in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', match.group(3))}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if self.directions.get(cell, {}).get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            sys.exit(f"find_nets: no cell read from {path}")

    def gate(self, net):
        """Combinational cell and pin that drive a net, or None for a leaf."""
        driver = self.driver.get(net)
        if driver is None:
            return None
        cell = self.cells[driver[0]][0]
        if re.match(r"(SDF|DFF|DHL|DLL|ICG|TIE)", cell) or driver[1] not in self.functions.get(cell, {}):
            return None
        return driver

    def cone(self, nets):
        leaves, inner, todo = set(), set(), list(nets)
        while todo:
            net = todo.pop()
            if net in leaves or net in inner:
                continue
            driver = self.gate(net)
            if driver is None:
                leaves.add(net)
                continue
            inner.add(net)
            cell, pins = self.cells[driver[0]]
            todo.extend(n for p, n in pins.items() if self.directions[cell].get(p) == "input")
        return leaves, inner

    def evaluate(self, net, values):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell, pins = self.cells[name]
            code = self.functions[cell][pin]
            missing = [pins[p] for p in code.co_names if pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = bool(eval(code, {}, {p: values[pins[p]] for p in code.co_names}))
            stack.pop()
        return values[net]

    register_nets = set()

    def register_output(self, pattern):
        """QN net of each register bit whose instance matches, by bit index."""
        found = {}
        for name, (cell, pins) in self.cells.items():
            match = re.match(pattern, name)
            if match and "QN" in pins:
                found[int(match.group(1)) if match.groups() and match.group(1) else 0] = pins["QN"]
        if not found:
            sys.exit(f"find_nets: no register matches {pattern}")
        self.register_nets |= set(found.values())
        return found


def terms(netlist):
    """Each term: the registers it reads, a function of their values and a
    generator of values that exercises it."""
    reg = netlist.register_output
    row = reg(r"u_bank\.sum_row\[(\d+)\]\$")
    low = reg(r"u_bank\.sum_power_low\[(\d+)\]\$")
    high = reg(r"u_bank\.sum_power_high\[(\d+)\]\$")
    address = reg(r"u_regs\.request_address\[(\d+)\]\$")
    single = {key: reg(pattern)[0] for key, pattern in {
        "sum_valid": r"u_bank\.sum_valid()\$", "request": r"u_regs\.request()\$",
        "request_write": r"u_regs\.request_write()\$", "slope_pending": r"u_regs\.slope_pending()\$",
        "core_rst_n": r"(?:core_rst_n)()\$", "request_data3": r"u_regs\.request_data\[3\]()\$"}.items()}

    def word(values, bits, base=0, width=None):
        width = width or len(bits)
        return sum(int(not values[bits[i + base]]) << i for i in range(width))

    def adder(half, power):
        base = 32 * half

        def function(values):
            return word(values, row, base, 32) + word(values, power) >= 1 << 32

        def generate(rng, values):
            add = rng.randrange(1 << 24) if rng.random() < 0.8 else rng.randrange(4)
            pick = rng.random()
            if pick < 0.4:
                total = ((1 << 32) - add + rng.randrange(-3, 4)) % (1 << 32)
            elif pick < 0.7:
                total = rng.randrange(1 << 32)
            else:
                total = (1 << 32) - 1 - rng.randrange(1 << 25)
            for i in range(32):
                values[row[base + i]] = not (total >> i) & 1
            for i in range(24):
                values[power[i]] = not (add >> i) & 1
        return function, generate

    def bit(key):
        return lambda values: not values[single[key]]

    def pick_address(rng, values):
        value = 7 if rng.random() < 0.3 else (rng.randrange(16) if rng.random() < 0.5 else rng.randrange(4096))
        for i in range(12):
            values[address[i]] = not (value >> i) & 1

    def status_read(values):
        return (bit("request")(values) and word(values, address) == 7
                and not bit("slope_pending")(values) and bit("core_rst_n")(values))

    return {
        "carry_low": adder(0, low),
        "carry_high": adder(1, high),
        "sum_valid": (bit("sum_valid"), None),
        "request": (bit("request"), None),
        "request_write": (bit("request_write"), None),
        "request_data3": (bit("request_data3"), None),
        "core_rst_n": (bit("core_rst_n"), None),
        "address_low_7": (lambda values: word(values, address, 0, 4) == 7, pick_address),
        "address_high_0": (lambda values: word(values, address, 4, 8) == 0, pick_address),
        "status_read": (status_read, pick_address),
    }


def signature(netlist, net, function, generate, seed):
    rng = random.Random(seed)
    leaves, _ = netlist.cone([net])
    registers = set(netlist.register_nets)
    same = opposite = 0
    for _ in range(VECTORS):
        values = {leaf: rng.random() < 0.5 for leaf in leaves | registers}
        if generate:
            generate(rng, values)
        expected = function(values)
        actual = netlist.evaluate(net, {leaf: values[leaf] for leaf in leaves})
        same += actual == expected
        opposite += actual != expected
    return same, opposite


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--check", metavar="CHANGES")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()
    netlist = Netlist(args.netlist, args.lib_dir)
    known = terms(netlist)

    if not args.check:
        for name, (function, generate) in known.items():
            roots = [n for n in netlist.driver if netlist.gate(n)]
            print(f"{name}:")
            for net in sorted(roots):
                leaves, _ = netlist.cone([net])
                if len(leaves) > 80:
                    continue
                same, opposite = signature(netlist, net, function, generate, 1)
                if same == VECTORS or opposite == VECTORS:
                    print(f"    {'' if same == VECTORS else '!'}{net}")
        return

    claimed, joined, failures = {}, set(), 0
    for line in open(args.check):
        match = re.match(r"#\s*term\s+(\S+)\s+(!?)(\S+)\s*$", line)
        if match:
            claimed[match.group(1)] = (match.group(2) == "!", match.group(3))
            continue
        words = line.split("#")[0].split()
        if words and words[0] == "cell":
            for word in words[3:]:
                if "=" in word and not word.startswith("near="):
                    joined.add(word.split("=", 1)[1])
    joined = {net for net in joined if net in netlist.driver or net in netlist.loads}
    for net in sorted(joined - set(claimed)):
        print(f"FAIL {net}: joined by the change but named on no '# term' line")
        failures += 1
    for net, (inverted, name) in sorted(claimed.items()):
        if net not in netlist.driver:
            print(f"FAIL {net}: no driven net of that name in the netlist")
            failures += 1
            continue
        if name.startswith("d:"):
            register = netlist.cells.get(name[2:])
            good = register is not None and register[1].get("D") == net and not inverted
            print(f"{'PASS' if good else 'FAIL'} {net} is the D net of {name[2:]}")
            failures += not good
            continue
        if name not in known:
            print(f"FAIL {net}: no term {name} ({', '.join(known)})")
            failures += 1
            continue
        function, generate = known[name]
        same, opposite = signature(netlist, net, function, generate, 1)
        agree = opposite if inverted else same
        good = agree == VECTORS
        print(f"{'PASS' if good else 'FAIL'} {net} carries {'!' if inverted else ''}{name} "
              f"({agree} of {VECTORS} random cycles agree)")
        failures += not good
    print(f"{failures} nets failed" if failures else f"NETS PASS: {len(claimed)} nets carry their terms")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
