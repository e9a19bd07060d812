"""Bit-exact reference model of the diffuse-scatter generator."""

import argparse
import sys

MASK32 = 0xFFFFFFFF
BINS = 2048
BIN_MAX = MASK32
NODE_TOP = 0
NODE_ALL_TILES = 7

TOP_ID = 0x05C47001

# tile register addresses
GRID = 0x000
DELAY_BIN = 0x001
DOPPLER_BIN = 0x002
FLOOR = 0x003
SLOPE_SHIFT = 0x004
SEED0 = 0x005
SEED1 = 0x006
TILE_STATUS = 0x007
WEIGHT_BASE = 0x100
SLOPE0_BASE = 0x200
SLOPE1_BASE = 0x300

# top register addresses
TOP_ID_ADDR = 0x000
TOP_STATUS = 0x001
TOP_MAPS = 0x002
TOP_SCRATCH = 0x003

SEED_RESET = (0x00000001, 0x00000002)

# STATUS bits 2:0 (busy, tile_done, bank clear or drain) depend on timing
STATUS_TIMED_BITS = 0x7
STATUS_SATURATED = 0x8


def signed(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def bank_rotation(index):
    """g(k) = (3 k[0] + 2 k[1] + 2 k[2] + k[5]) mod 4 of the local index k = bin[10:2]."""
    bit = [(index >> position) & 1 for position in range(9)]
    return (3 * bit[0] + 2 * bit[1] + 2 * bit[2] + bit[5]) & 3


def owning_bank(bin_index):
    return ((bin_index & 3) + bank_rotation(bin_index >> 2)) & 3


def drain_bin(bank, step):
    """Bin that bank gives at drain step k."""
    return 4 * step + ((bank - bank_rotation(step)) & 3)


class Descriptor:
    FIELDS = ("dl0", "dlx", "dly", "dlq", "dp0", "dpx", "dpy", "dpq",
              "rx0", "rxx", "ry0", "ryy", "g0", "gx", "gy")

    def __init__(self, period_end=False, reserved=0, **fields):
        for name in self.FIELDS:
            value = fields.pop(name, 0)
            if not -32768 <= value <= 32767:
                raise ValueError(f"{name} = {value} does not fit 16 signed bits")
            setattr(self, name, value)
        if fields:
            raise ValueError(f"unknown fields {sorted(fields)}")
        self.period_end = bool(period_end)
        self.reserved = reserved & 0x7FFF

    def beats(self):
        def pack(values):
            word = 0
            for position, value in enumerate(values):
                word |= (value & 0xFFFF) << (16 * position)
            return word
        beat3 = pack((self.g0, self.gx, self.gy, 0))
        beat3 |= int(self.period_end) << 48
        beat3 |= self.reserved << 49
        return [pack((self.dl0, self.dlx, self.dly, self.dlq)),
                pack((self.dp0, self.dpx, self.dpy, self.dpq)),
                pack((self.rx0, self.rxx, self.ry0, self.ryy)),
                beat3]

    @classmethod
    def from_beats(cls, beats):
        def unpack(word):
            return [signed(word >> (16 * position), 16) for position in range(4)]
        values = unpack(beats[0]) + unpack(beats[1]) + unpack(beats[2]) + unpack(beats[3])[:3]
        fields = dict(zip(cls.FIELDS, values))
        return cls(period_end=(beats[3] >> 48) & 1, reserved=beats[3] >> 49, **fields)


class Tile:
    def __init__(self, index, pipes=2):
        self.index = index
        self.pipes = pipes
        self.slope = [[0] * 256 for _ in range(2)]
        self.reset_core()

    def reset_core(self):
        self.saturated = False
        self.grid = 0
        self.delay_bin = 0
        self.doppler_bin = 0
        self.floor = 0
        self.slope_shift = 0
        self.seed = list(SEED_RESET)
        self.weight = [0] * 64
        self.state = list(self.seed)

    @property
    def cols(self):
        return (self.grid & 0x3F) + 1

    @property
    def rows(self):
        return ((self.grid >> 8) & 0x3F) + 1

    def write(self, address, data):
        data &= MASK32
        if address == GRID:
            self.grid = data & 0x3F3F
        elif address == DELAY_BIN:
            self.delay_bin = data & 0x7FFFF
        elif address == DOPPLER_BIN:
            self.doppler_bin = data & 0x7FFFF
        elif address == FLOOR:
            self.floor = data & 0xFFFFFF
        elif address == SLOPE_SHIFT:
            self.slope_shift = data & 0x1F
        elif address in (SEED0, SEED1):
            pipe = address - SEED0
            if pipe < self.pipes:
                self.seed[pipe] = data
                self.state[pipe] = data
        elif WEIGHT_BASE <= address < WEIGHT_BASE + 64:
            self.weight[address - WEIGHT_BASE] = data & 0xFF
        elif SLOPE0_BASE <= address < SLOPE0_BASE + 256:
            self.slope[0][address - SLOPE0_BASE] = data
        elif SLOPE1_BASE <= address < SLOPE1_BASE + 256 and self.pipes == 2:
            self.slope[1][address - SLOPE1_BASE] = data
        elif address == TILE_STATUS:
            self.flag_cycle(cleared=bool(data & STATUS_SATURATED))

    def flag_cycle(self, clamped=False, cleared=False):
        """One core cycle of the saturation flag: a clamp in the cycle of a clear wins."""
        self.saturated = clamped or (self.saturated and not cleared)

    def read(self, address):
        """Value read back. Of STATUS only bit 3 is known; bits 2:0 read 0 here."""
        if address == GRID:
            return self.grid
        if address == DELAY_BIN:
            return self.delay_bin
        if address == DOPPLER_BIN:
            return self.doppler_bin
        if address == FLOOR:
            return self.floor
        if address == SLOPE_SHIFT:
            return self.slope_shift
        if address in (SEED0, SEED1):
            pipe = address - SEED0
            return self.seed[pipe] if pipe < self.pipes else 0
        if address == TILE_STATUS:
            return STATUS_SATURATED if self.saturated else 0
        if WEIGHT_BASE <= address < WEIGHT_BASE + 64:
            return self.weight[address - WEIGHT_BASE]
        if SLOPE0_BASE <= address < SLOPE0_BASE + 256:
            return self.slope[0][address - SLOPE0_BASE]
        if SLOPE1_BASE <= address < SLOPE1_BASE + 256:
            return self.slope[1][address - SLOPE1_BASE] if self.pipes == 2 else 0
        return 0

    def facet_order(self):
        """(pipe, x, y) in the order that the tile evaluates them."""
        cols = self.cols
        npairs = (cols + 1) // 2
        start = (5 * self.index) % npairs
        for y in range(self.index, self.rows, 4):
            for step in range(npairs):
                pair = (start + step) % npairs
                for column in (2 * pair, 2 * pair + 1):
                    if column < cols:
                        pipe = column & 1 if self.pipes == 2 else 0
                        yield pipe, column, y

    def facet(self, descriptor, pipe, x, y):
        """Advance the pipeline's PRNG and return (bin, power) or None."""
        self.state[pipe] = xorshift32(self.state[pipe])
        entry = self.slope[pipe][self.state[pipe] & 0xFF]
        d = descriptor

        q = x * x + y * y
        delay = (d.dl0 << 8) + ((d.dlx * x + d.dly * y) << 6) + d.dlq * q
        delay_origin = signed(self.delay_bin, 16)
        delay_shift = (self.delay_bin >> 16) & 7
        delay_bin = (delay - (delay_origin << 8)) >> (16 + delay_shift)
        doppler = (d.dp0 << 8) + ((d.dpx * x + d.dpy * y) << 6) + d.dpq * q
        doppler_origin = signed(self.doppler_bin, 16)
        doppler_shift = (self.doppler_bin >> 16) & 7
        doppler_bin = (doppler - (doppler_origin << 8)) >> (16 + doppler_shift)
        if not (0 <= delay_bin <= 127 and 0 <= doppler_bin <= 15):
            return None

        slope_x = signed(entry, 16)
        slope_y = signed(entry >> 16, 16)
        diff_x = (slope_x << 6) - ((d.rx0 << 6) + d.rxx * x)
        diff_y = (slope_y << 6) - ((d.ry0 << 6) + d.ryy * y)
        qx = min(7, abs(diff_x) >> self.slope_shift)
        qy = min(7, abs(diff_y) >> self.slope_shift)
        weight = self.weight[(qy << 3) | qx]

        gain_raw = (d.g0 << 4) + d.gx * x + d.gy * y
        gain = min(65535, max(0, gain_raw >> 4))
        power = gain * weight
        if power < self.floor:
            return None
        return (delay_bin << 4) | doppler_bin, power


class Outcome:
    """What one descriptor did: the finished map at period end, and the
    contributions of any tiles that the caller keeps apart from the bins."""

    def __init__(self):
        self.map = None
        self.apart = []
        self.apart_draws = []


class Engine:
    """The whole block as seen at its ports."""

    def __init__(self, pipes=2):
        self.tiles = [Tile(index, pipes) for index in range(4)]
        self.bins = [0] * BINS
        self.scratch = 0
        self.maps = 0
        self.facets = 0
        self.survivors = 0

    def reset_core(self):
        for tile in self.tiles:
            tile.reset_core()
        self.bins = [0] * BINS
        self.maps = 0

    def reset_ring(self):
        pass

    def nodes(self, node):
        if node == NODE_ALL_TILES:
            return list(range(1, 5))
        if 0 <= node <= 4:
            return [node]
        return []

    def write(self, node, address, data):
        for target in self.nodes(node):
            if target == NODE_TOP:
                if address == TOP_SCRATCH:
                    self.scratch = data & MASK32
            else:
                self.tiles[target - 1].write(address, data)

    @staticmethod
    def timed_bits(node, address):
        """Bits of a register whose value depends on timing, which a check must mask."""
        if 1 <= node <= 4 and address == TILE_STATUS:
            return STATUS_TIMED_BITS
        return 0

    def read(self, node, address):
        if node == NODE_TOP:
            return {TOP_ID_ADDR: TOP_ID, TOP_STATUS: None,
                    TOP_MAPS: self.maps & 0xFFFF, TOP_SCRATCH: self.scratch}.get(address, 0)
        return self.tiles[node - 1].read(address)

    def add(self, bin_index, power):
        """One add of a bank; a sum above 2^32 - 1 clamps and sets the owning tile's flag."""
        total = self.bins[bin_index] + power
        if total > BIN_MAX:
            self.tiles[owning_bank(bin_index)].flag_cycle(clamped=True)
        self.bins[bin_index] = min(BIN_MAX, total)

    def descriptor(self, descriptor, apart=()):
        """Evaluate one descriptor; the tiles listed in apart add nothing to the bins
        and so set no saturation flag."""
        if isinstance(descriptor, (list, tuple)):
            descriptor = Descriptor.from_beats(descriptor)
        outcome = Outcome()
        for tile in self.tiles:
            for pipe, x, y in tile.facet_order():
                self.facets += 1
                result = tile.facet(descriptor, pipe, x, y)
                if tile.index in apart:
                    outcome.apart_draws.append((pipe, tile.state[pipe] & 0xFF, result))
                if result is None:
                    continue
                self.survivors += 1
                if tile.index in apart:
                    outcome.apart.append(result)
                    continue
                self.add(*result)
        if descriptor.period_end:
            outcome.map = self.bins
            self.bins = [0] * BINS
            self.maps += 1
        return outcome


def summary(bins):
    nonzero = [value for value in bins if value]
    saturated = sum(1 for value in bins if value == BIN_MAX)
    per_bank = [0] * 4
    for index, value in enumerate(bins):
        if value:
            per_bank[owning_bank(index)] += 1
    lines = [f"bins set {len(nonzero)} of {BINS}, saturated {saturated}",
             f"total {sum(bins)}, largest {max(bins)}",
             "bins set per bank " + " ".join(str(count) for count in per_bank)]
    rows = {}
    for index, value in enumerate(bins):
        if value:
            rows.setdefault(index >> 4, []).append(index & 15)
    if rows:
        lines.append(f"delay bins {min(rows)} to {max(rows)}")
    return "\n".join(lines)


def run_script(lines, pipes=2):
    """Run a text script of writes, resets and descriptors; yield (period, map)."""
    engine = Engine(pipes)
    period = 0
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command = words[0]
        try:
            if command == "write":
                engine.write(int(words[1], 0), int(words[2], 0), int(words[3], 0))
            elif command == "reset":
                if words[1] in ("core", "both"):
                    engine.reset_core()
                if words[1] in ("ring", "both"):
                    engine.reset_ring()
            elif command == "desc":
                beats = [int(word, 16) for word in words[1:5]]
                outcome = engine.descriptor(beats)
                if outcome.map is not None:
                    yield period, outcome.map, engine
                    period += 1
            else:
                raise ValueError(f"unknown command {command}")
        except (IndexError, ValueError) as error:
            raise SystemExit(f"line {number}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("script", nargs="?",
                        help="lines 'write NODE ADDR DATA', 'reset core|ring|both', "
                             "'desc BEAT0 BEAT1 BEAT2 BEAT3' (hex); default: standard input")
    parser.add_argument("--pipes", type=int, default=2, choices=(1, 2))
    parser.add_argument("--bins", action="store_true", help="also list every bin that is set")
    arguments = parser.parse_args()
    source = open(arguments.script) if arguments.script else sys.stdin
    with source:
        lines = source.readlines()
    for period, bins, engine in run_script(lines, arguments.pipes):
        print(f"map {period}")
        print(summary(bins))
        if arguments.bins:
            for index, value in enumerate(bins):
                if value:
                    print(f"  bin {index:4d} (delay {index >> 4:3d}, Doppler {index & 15:2d}) {value}")
        print(f"facets {engine.facets}, survivors {engine.survivors}")
        print("saturated flags of tiles 0 to 3: " + " ".join(str(int(tile.saturated)) for tile in engine.tiles))


if __name__ == "__main__":
    main()
