#!/usr/bin/env python3
"""Search for the bank rotation g(k) of the owning-bank rule."""

# The owning bank of a bin is (bin[1:0] + g(bin[10:2])) mod 4. We search the
# weighted sums g(k) = sum of w[i] k[i] mod 4, every weight 0 to 3 on each of
# the nine bits of k, and score each by its worst window over every straight
# run of facets through the map. The reference model's g must reach the best
# score of the family.

import argparse
import os
import sys
import time
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsg_model as model

DELAY_BINS = 128
DOPPLER_BINS = 16
INDEX_BITS = 9
NO_BIN = 2048

# Rate window: 8 facets per cycle at 40% survivors offer 3.2 contributions
# per cycle, and every bank takes at most one per cycle. A window is one row
# pass of the 32-column workload grid, 16 cycles, which is about what a
# tile's 16-entry bank queue can hold back.
WINDOW = 32
OFFERED = 3.2

# Slopes m/q bins per facet on either axis
MAX_STEP = 8
MAX_DENOMINATOR = 4

# Four-bank rule: this many consecutive distinct bins reach every bank
RUN = 8

OLD_WEIGHTS = (0, 0, 0, 1, 2, 0, 0, 0, 0)


def rate(count, facets=WINDOW):
    """Rate of a window whose busiest bank takes count of its facets."""
    if count == 0:
        return 1.0
    return min(1.0, facets / (OFFERED * count))


def steps():
    values = {Fraction(m, q) for q in range(1, MAX_DENOMINATOR + 1) for m in range(MAX_STEP * q + 1)}
    return sorted(values | {-value for value in values})


def directions():
    # (a, b) and (-a, -b) trace the same lines backwards
    result = []
    for delay_step in steps():
        for doppler_step in steps():
            if (delay_step, doppler_step) == (0, 0):
                continue
            if (delay_step, doppler_step) < (-delay_step, -doppler_step):
                continue
            result.append((delay_step, doppler_step))
    return result


class Lines:
    """Every line of facets through the map, for one slope pair.

    Facet n of a line lies at delay (u + A n) / Qa and Doppler (v + B n) / Qb
    for slopes A / Qa and B / Qb, and its bin is the floor of each. Every
    phase u, v is taken. A line starts at its first facet on the map, so its
    facets on the map come first and the rest read NO_BIN.
    """

    def __init__(self, delay_step, doppler_step):
        self.delay_step = delay_step
        self.doppler_step = doppler_step
        a, qa = delay_step.numerator, delay_step.denominator
        b, qb = doppler_step.numerator, doppler_step.denominator
        u, v = np.meshgrid(np.arange(DELAY_BINS * qa), np.arange(DOPPLER_BINS * qb), indexing="ij")
        u = u.ravel()
        v = v.ravel()
        before_u = u - a
        before_v = v - b
        first = ~((before_u >= 0) & (before_u < DELAY_BINS * qa)
                  & (before_v >= 0) & (before_v < DOPPLER_BINS * qb))
        self.u = u[first]
        self.v = v[first]

        length = 1 << 30
        if a:
            length = min(length, DELAY_BINS * qa // abs(a) + 1)
        if b:
            length = min(length, DOPPLER_BINS * qb // abs(b) + 1)
        n = np.arange(length)
        along_u = self.u[:, None] + a * n[None, :]
        along_v = self.v[:, None] + b * n[None, :]
        inside = ((along_u >= 0) & (along_u < DELAY_BINS * qa)
                  & (along_v >= 0) & (along_v < DOPPLER_BINS * qb))
        bins = (along_u // qa) * DOPPLER_BINS + along_v // qb
        self.bins = np.where(inside, bins, NO_BIN).astype(np.int16)
        self.length = inside.sum(axis=1)
        self.runs = None

    def position(self, line, facet):
        """Delay and Doppler, in bins, of one facet."""
        return (Fraction(int(self.u[line]), self.delay_step.denominator) + self.delay_step * facet,
                Fraction(int(self.v[line]), self.doppler_step.denominator) + self.doppler_step * facet)

    def window_counts(self, lookup):
        """Facets per bank of every window, packed in 16-bit fields; zero
        where the window runs off the map."""
        if self.bins.shape[1] < WINDOW:
            return np.zeros((len(self.bins), 1), np.int64)
        total = np.cumsum(lookup[self.bins], axis=1)
        counts = total[:, WINDOW - 1:].copy()
        counts[:, 1:] -= total[:, :-WINDOW]
        starts = np.arange(counts.shape[1])
        return np.where(starts[None, :] + WINDOW <= self.length[:, None], counts, 0)

    def distinct_runs(self):
        """Each line's bins with repeats dropped, padded with NO_BIN."""
        if self.runs is None:
            previous = np.concatenate((np.full((len(self.bins), 1), -1, np.int16), self.bins[:, :-1]), axis=1)
            new = (self.bins != NO_BIN) & (self.bins != previous)
            order = np.argsort(~new, axis=1, kind="stable")
            runs = np.take_along_axis(self.bins, order, axis=1)
            self.runs = np.where(np.take_along_axis(new, order, axis=1), runs, NO_BIN)
        return self.runs


def rotation_table(weights):
    index = np.arange(1 << INDEX_BITS)
    table = np.zeros(1 << INDEX_BITS, np.int64)
    for bit, weight in enumerate(weights):
        table += weight * ((index >> bit) & 1)
    return (table & 3).astype(np.uint8)


def model_table():
    return np.array([model.bank_rotation(index) for index in range(1 << INDEX_BITS)], np.uint8)


def banks_of(table, bins):
    bins = np.asarray(bins, np.int64)
    return ((bins & 3) + table[bins >> 2]) & 3


def packed_lookup(table):
    lookup = np.zeros(NO_BIN + 1, np.int64)
    lookup[:NO_BIN] = np.left_shift(1, 16 * banks_of(table, np.arange(NO_BIN)))
    return lookup


def unpack(counts):
    return [(counts >> (16 * bank)) & 0xFFFF for bank in range(4)]


class Worst:
    """The window that loads one bank most, and where it lies."""

    def __init__(self, lines, line, start, per_bank):
        self.lines = lines
        self.line = line
        self.start = start
        self.per_bank = per_bank
        self.count = max(per_bank)
        self.rate = rate(self.count)

    def window(self):
        return self.lines.bins[self.line, self.start:self.start + WINDOW]

    def describe(self):
        delay, doppler = self.lines.position(self.line, self.start)
        return (f"delay {signed_text(self.lines.delay_step)}, Doppler {signed_text(self.lines.doppler_step)} "
                f"bin per facet, from delay {float(delay):g}, Doppler {float(doppler):g}: banks "
                + " ".join(str(count) for count in self.per_bank)
                + f" of {WINDOW} facets, rate {100 * self.rate:.1f}%")


def worst_window(table, all_lines, beyond=None, order=None):
    """Worst window of a mapping; with beyond, the first that has more than
    beyond facets in one bank."""
    lookup = packed_lookup(table)
    worst = None
    for number in order if order is not None else range(len(all_lines)):
        lines = all_lines[number]
        fields = unpack(lines.window_counts(lookup))
        largest = np.maximum(np.maximum(fields[0], fields[1]), np.maximum(fields[2], fields[3]))
        place = int(np.argmax(largest))
        if largest.flat[place] == 0:
            continue
        if worst is None or largest.flat[place] > worst.count:
            line, start = divmod(place, largest.shape[1])
            worst = Worst(lines, line, start, [int(field[line, start]) for field in fields])
            worst.number = number
            if beyond is not None and worst.count > beyond:
                return worst
    return worst


def mean_rate(table, rate_lines):
    """Mean over slope pairs of each pair's worst window."""
    return float(np.mean([worst_window(table, [lines]).rate for lines in rate_lines]))


def fewest_banks(table, all_lines):
    """Fewest banks reached by RUN consecutive distinct bins, and where."""
    fewest = (5, None, None)
    ones = np.array([bin(mask).count("1") for mask in range(16)])
    for lines in all_lines:
        runs = lines.distinct_runs()
        if runs.shape[1] < RUN:
            continue
        real = runs != NO_BIN
        masks = np.where(real, np.left_shift(1, banks_of(table, np.where(real, runs, 0))), 0)
        reached = masks[:, :1 - RUN].copy()
        for offset in range(1, RUN):
            reached |= masks[:, offset:masks.shape[1] - RUN + 1 + offset]
        banks = np.where(real[:, RUN - 1:], ones[reached], 5)
        place = int(np.argmin(banks))
        if banks.flat[place] < fewest[0]:
            line, start = divmod(place, banks.shape[1])
            fewest = (int(banks.flat[place]), lines, int(runs[line, start]))
    return fewest


def candidates():
    """Every weighting, less the mirror image of each along the delay axis.

    Reflecting the delay axis (delay -> 127 - delay) negates the delay
    weights and keeps the bank counts of every window, so a weighting and its
    mirror score the same.
    """
    digits = np.arange(4 ** INDEX_BITS)
    weights = np.stack([(digits >> (2 * bit)) & 3 for bit in range(INDEX_BITS)], axis=1)
    delay = weights[:, 2:]
    place = 4 ** np.arange(INDEX_BITS - 2)
    keep = delay @ place <= ((-delay) & 3) @ place
    return weights[keep]


def tables_of(weights):
    index = np.arange(1 << INDEX_BITS)
    bits = ((index[:, None] >> np.arange(INDEX_BITS)[None, :]) & 1).astype(np.int32)
    return ((weights.astype(np.int32) @ bits.T) & 3).astype(np.uint8)


def cost(weights):
    """Terms first, then odd weights (each needs a carry), then the top bit."""
    used = weights > 0
    top = np.where(used.any(axis=1), INDEX_BITS - 1 - np.argmax(used[:, ::-1], axis=1), -1)
    return used.sum(axis=1) * 100 + (weights & 1).sum(axis=1) * 10 + top


def four_bank_screen(tables, all_lines):
    """Candidates that send every RUN consecutive distinct bins to four banks.

    Integer slopes go first, and windows are taken in a shuffled order, so
    that most candidates fail early.
    """
    alive = np.arange(len(tables))
    shuffle = np.random.default_rng(1)
    for integer in (True, False):
        found = []
        for lines in all_lines:
            if (lines.delay_step.denominator * lines.doppler_step.denominator == 1) != integer:
                continue
            runs = lines.distinct_runs()
            if runs.shape[1] >= RUN:
                windows = np.lib.stride_tricks.sliding_window_view(runs, RUN, axis=1).reshape(-1, RUN)
                found.append(windows[(windows != NO_BIN).all(axis=1)])
        windows = np.unique(np.concatenate(found), axis=0).astype(np.int64)
        windows = windows[shuffle.permutation(len(windows))]
        first = 0
        while first < len(windows) and len(alive):
            size = max(4, 1_000_000 // (len(alive) * RUN))
            batch = windows[first:first + size]
            first += size
            banks = (tables[alive[:, None], (batch >> 2).ravel()[None, :]] + (batch & 3).ravel()) & 3
            reached = np.bitwise_or.reduce(np.left_shift(np.uint8(1), banks).reshape(len(alive), -1, RUN), axis=2)
            alive = alive[(reached == 15).all(axis=1)]
        if len(alive) == 0:
            break
    return alive


def window_bound(tables, window):
    """Largest bank count of one window, for every candidate."""
    bins, repeats = np.unique(window.astype(np.int64), return_counts=True)
    banks = (tables[:, bins >> 2] + (bins & 3).astype(np.uint8)) & 3
    packed = (np.left_shift(np.uint32(1), 8 * banks.astype(np.uint32))
              * repeats.astype(np.uint32)).sum(axis=1, dtype=np.uint32)
    fields = [(packed >> (8 * bank)) & 0xFF for bank in range(4)]
    return np.maximum(np.maximum(fields[0], fields[1]), np.maximum(fields[2], fields[3])).astype(np.int64)


def search(weights, tables, rate_lines):
    """Every candidate with the best worst window, found by cutting windows.

    Each candidate keeps a lower bound on its worst count, the largest count
    that it reaches on the windows collected so far. The candidate with the
    lowest bound is checked against every line. If its worst window does not
    beat its bound, the bound is exact; otherwise that window joins the
    collection and every bound rises. A candidate whose bound passes the
    best worst count found so far drops out.
    """
    bound = np.zeros(len(weights), np.int64)
    alive = np.arange(len(weights))
    best = WINDOW + 1
    proved = []
    cuts = 0
    while len(alive):
        chosen = int(alive[np.argmin(bound[alive])])
        if bound[chosen] > best:
            break
        worst = worst_window(tables[chosen], rate_lines)
        best = min(best, worst.count)
        if worst.count <= bound[chosen]:
            proved.append((worst.count, chosen))
            alive = alive[alive != chosen]
        else:
            bound[alive] = np.maximum(bound[alive], window_bound(tables[alive], worst.window()))
            cuts += 1
        alive = alive[bound[alive] <= best]
    return best, [index for count, index in proved if count == best], cuts


def formula(weights):
    terms = [f"{weight} k[{bit}]" if weight > 1 else f"k[{bit}]" for bit, weight in enumerate(weights) if weight]
    return ("g(k) = (" + " + ".join(terms) + ") mod 4") if terms else "g(k) = 0"


def signed_text(value):
    return f"{'+' if value > 0 else ''}{value}"


def finding_case(table, delay_step):
    """Banks of one 64-facet row: dl0 = 64 bins, dpx = +1/4 bin per facet."""
    tile = model.Tile(0)
    descriptor = model.Descriptor(dl0=64 * 256, dlx=int(delay_step * 1024), dpx=256)
    per_bank = [0] * 4
    for x in range(64):
        bin_index, _ = tile.facet(descriptor, 0, x, 0)
        per_bank[int(banks_of(table, [bin_index])[0])] += 1
    return per_bank


def report(name, text, table, all_lines, rate_lines):
    worst = worst_window(table, rate_lines)
    print(f"{name}: {text}")
    print(f"  worst window: {worst.describe()}")
    print(f"  mean over slope pairs of the worst window: {100 * mean_rate(table, rate_lines):.1f}%")
    gentle = [lines for lines in all_lines if abs(lines.delay_step) <= 1 and abs(lines.doppler_step) <= 1]
    for limit, group in ((1, gentle), (MAX_STEP, all_lines)):
        fewest, lines, start = fewest_banks(table, group)
        print(f"  fewest banks in {RUN} consecutive distinct bins, slopes up to {limit}: {fewest}, delay "
              f"{signed_text(lines.delay_step)}, Doppler {signed_text(lines.doppler_step)} bin per facet "
              f"from bin {start} (delay {start >> 4}, Doppler {start & 15})")
    for delay_step in (Fraction(-1, 2), Fraction(1, 2)):
        per_bank = finding_case(table, delay_step)
        print(f"  64 x 64 grid, dl0 64 bins, dlx {signed_text(delay_step)}, dpx +1/4 bin per facet, row 0: banks "
              + " ".join(str(count) for count in per_bank) + f", rate {100 * rate(max(per_bank), 64):.1f}%")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--weights", help="check this weighting of k[0] to k[8] instead of the model's g, "
                                          "for example 3,2,2,0,0,1,0,0,0")
    parser.add_argument("--old", action="store_true", help="check the former rule g(k) = k[4:3] instead")
    arguments = parser.parse_args()
    started = time.time()

    if arguments.old or arguments.weights:
        weights = OLD_WEIGHTS if arguments.old else tuple(int(word) for word in arguments.weights.split(","))
        if len(weights) != INDEX_BITS or not all(0 <= weight <= 3 for weight in weights):
            parser.error(f"--weights takes {INDEX_BITS} weights from 0 to 3")
        checked = ("candidate", formula(weights), rotation_table(weights))
    else:
        checked = ("model", "bank_rotation() of the reference model", model_table())

    all_lines = [Lines(delay_step, doppler_step) for delay_step, doppler_step in directions()]
    rate_lines = [lines for lines in all_lines if lines.length.max() >= WINDOW]
    facets = sum(int(lines.length.sum()) for lines in all_lines)
    print(f"directions: {len(all_lines)} slope pairs m/q bin per facet, q <= {MAX_DENOMINATOR} and "
          f"|m/q| <= {MAX_STEP} on each axis, every phase: {facets} facets on the map")
    print(f"rate of a window: min(1, 1 / ({OFFERED} x largest bank share)) over {WINDOW} consecutive facets "
          f"on the map; {len(rate_lines)} slope pairs have such windows")

    weights_all = candidates()
    tables = tables_of(weights_all)
    print(f"family: g(k) = sum of w[i] k[i] mod 4, w[i] in 0..3, k = bin[10:2]; "
          f"{4 ** INDEX_BITS} candidates, {len(weights_all)} after the delay mirror")
    four_bank = four_bank_screen(tables, all_lines)
    print(f"candidates that give every {RUN} consecutive distinct bins four banks: {len(four_bank)}")

    best, ties, cuts = search(weights_all, tables, rate_lines)
    means = [mean_rate(tables[index], rate_lines) for index in ties]
    costs = cost(weights_all[ties])
    chosen = ties[min(range(len(ties)), key=lambda place: (-means[place], costs[place]))]
    weights = tuple(int(weight) for weight in weights_all[chosen])
    print(f"search: {cuts} cutting windows; best worst window {best} of {WINDOW} facets in one bank "
          f"({100 * rate(best):.1f}%), reached by {len(ties)} candidates; the highest mean, then the "
          f"fewest terms, decides")

    report("chosen", formula(weights), rotation_table(weights), all_lines, rate_lines)
    report("former", formula(OLD_WEIGHTS), rotation_table(OLD_WEIGHTS), all_lines, rate_lines)
    if np.array_equal(checked[2], rotation_table(weights)):
        print(f"{checked[0]}: {checked[1]}, the chosen g")
        worst = worst_window(checked[2], rate_lines)
    else:
        worst = report(checked[0], checked[1], checked[2], all_lines, rate_lines)

    print(f"run time {time.time() - started:.1f} s")
    if worst.count > best:
        print(f"FAIL: the {checked[0]}'s worst window has {worst.count} of {WINDOW} facets in one bank, "
              f"the best g has {best}")
        return 1
    print(f"PASS: the {checked[0]}'s worst window reaches the best of the family")
    return 0


if __name__ == "__main__":
    sys.exit(main())
