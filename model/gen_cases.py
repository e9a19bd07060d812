"""Writes the testbench programs tests/cases/NAME.hex from the reference model."""

import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsg_model as model
from dsg_model import Descriptor

# program opcodes, as read by tb/dsg_tb.sv
OP_END = 0x00
OP_WATCHDOG = 0x01
OP_WAIT_CLK = 0x02
OP_WAIT_RING = 0x03
OP_DESC = 0x04
OP_DESC_SYNC = 0x05
OP_DESC_GAPS = 0x06
OP_RING_WRITE = 0x07
OP_RING_READ = 0x08
OP_RING_READ_ALT = 0x09
OP_RING_ONCE = 0x0A
OP_RING_SYNC = 0x0B
OP_RING_GAP = 0x0C
OP_WAIT_FRAME_SENT = 0x0D
OP_RESET_BEGIN = 0x0E
OP_RESET_END = 0x0F
OP_MAP_EXPECT = 0x10
OP_MAP_SYNC = 0x12
OP_MAP_READY = 0x13
OP_FIGURE_RATE = 0x14
OP_SURVIVORS = 0x15
OP_NOTE = 0x16
OP_RING_CUT = 0x17
OP_WAIT_IDLE = 0x18
OP_CLK_PERIOD = 0x19

CORE_RESET_PS = 24000
RING_RESET_CYCLES = 2
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def command(opcode, low=0):
    return (opcode << 56) | low


def ring_fields(node, address, data=0):
    return ((node & 7) << 48) | ((address & 0xFFF) << 32) | (data & model.MASK32)


def saturating_add(bins, index, value):
    bins[index] = min(model.BIN_MAX, bins.get(index, 0) + value)


class Program:
    """A bench program and the model state that it leads to."""

    def __init__(self, name, watchdog):
        self.name = name
        self.words = [command(OP_WATCHDOG, watchdog)]
        self.engine = model.Engine()
        self.slots = 0
        self.unsynced_tile_writes = False
        self.extra_parts = []
        self.map_count = 0
        self.facets_at_map = []
        self.survivors_at_map = []
        self.slope_written = False
        self.open_descriptors = 0
        self.unfinished = False

    # housekeeping

    @staticmethod
    def text_words(text):
        data = text.encode("ascii")
        chunks = [data[offset:offset + 8].ljust(8, b"\0") for offset in range(0, len(data), 8)]
        return [int.from_bytes(chunk, "big") for chunk in chunks]

    def note(self, text):
        words = self.text_words(text)
        self.words.append(command(OP_NOTE, len(words)))
        self.words.extend(words)

    def new_slot(self):
        self.slots += 1
        if self.slots > 256:
            raise ValueError("more than 256 outcome slots")
        return self.slots - 1

    def wait_clk(self, cycles):
        self.words.append(command(OP_WAIT_CLK, cycles))

    def wait_ring(self, cycles):
        self.words.append(command(OP_WAIT_RING, cycles))

    def clk_period(self, period_ps=0):
        self.words.append(command(OP_CLK_PERIOD, period_ps))

    # ring

    def write(self, node, address, data, first=None, slot=None, apply=True, while_busy=False):
        """A write, sent again until taken. first = (expected, mask) of the first accept bits.

        A tile that is idle takes a write before its next facet, even one of a
        descriptor that was sent earlier but has not reached it, so a write
        that belongs after earlier descriptors first waits for the engine to
        be idle.
        """
        if node != model.NODE_TOP and apply and self.unfinished and not while_busy:
            self.wait_idle()
        extra = 0
        if first is not None:
            extra |= (1 << 32) | (first[0] & 0x1F) | ((first[1] & 0x1F) << 8)
        if slot is not None:
            extra |= (1 << 33) | (slot << 16)
        self.words.append(command(OP_RING_WRITE, ring_fields(node, address, data) | ((extra != 0) << 52)))
        if extra:
            self.words.append(extra)
        if apply:
            self.engine.write(node, address, data)
        if node != model.NODE_TOP:
            self.unsynced_tile_writes = True

    def read(self, node, address, expect=None, mask=model.MASK32):
        if expect is None:
            expect = self.engine.read(node, address)
            mask &= ~self.engine.timed_bits(node, address)
        if expect is None:
            expect, mask = 0, 0
        self.words.append(command(OP_RING_READ, ring_fields(node, address)))
        self.words.append(((mask & model.MASK32) << 32) | (expect & model.MASK32))

    def read_alternatives(self, node, address, old, new):
        slot = self.new_slot()
        self.words.append(command(OP_RING_READ_ALT, ring_fields(node, address, slot)))
        self.words.append(((new & model.MASK32) << 32) | (old & model.MASK32))
        return slot

    def once(self, node, address, read, data, accept):
        self.words.append(command(OP_RING_ONCE, ring_fields(node, address, data) | (int(read) << 51)))
        self.words.append(accept)

    def cut(self, node, address, data, length):
        self.words.append(command(OP_RING_CUT, ring_fields(node, address, data) | (length << 52)))

    def ring_sync(self):
        self.words.append(command(OP_RING_SYNC))
        self.unsynced_tile_writes = False

    def ring_gap(self, cycles):
        self.words.append(command(OP_RING_GAP, cycles))

    def wait_frame_sent(self):
        self.words.append(command(OP_WAIT_FRAME_SENT))

    def configure(self, config, node=model.NODE_ALL_TILES, force=False):
        """Write every register of config that differs from the model, then wait."""
        tiles = self.engine.nodes(node)
        for address, value in sorted(config.items()):
            current = [self.engine.read(tile, address) for tile in tiles]
            if force or any(value != known for known in current):
                self.write(node, address, value)
        self.ring_sync()

    def load_slopes(self, tables, node=model.NODE_ALL_TILES):
        """Full slope tables at the ring's line rate."""
        self.ring_gap(1)
        for pipe, base in ((0, model.SLOPE0_BASE), (1, model.SLOPE1_BASE)):
            for entry in range(256):
                self.write(node, base + entry, tables[pipe][entry])
        self.ring_sync()
        self.slope_written = True

    # descriptors and maps

    def descriptor(self, descriptor, may_cut=False, timed=False, apart=()):
        if self.unsynced_tile_writes and not timed:
            raise ValueError(f"{self.name}: a descriptor follows tile writes without a ring sync")
        if not self.slope_written:
            raise ValueError(f"{self.name}: the slope tables are not loaded")
        self.words.append(command(OP_DESC))
        self.words.extend(descriptor.beats())
        self.unfinished = True
        self.open_descriptors = 0 if descriptor.period_end else self.open_descriptors + 1
        result = self.engine.descriptor(descriptor, apart=apart)
        if result.map is not None:
            self.expect_map(result.map, may_cut)
        return result

    def expect_map(self, bins, may_cut=False):
        parts = [(None, {index: value for index, value in enumerate(bins) if value})]
        parts.extend(self.extra_parts)
        self.extra_parts = []
        self.words.append(command(OP_MAP_EXPECT, (int(may_cut) << 52) | len(parts)))
        for condition, entries in parts:
            header = len(entries)
            if condition is not None:
                slot, value = condition
                header |= (1 << 63) | (value << 62) | (slot << 40)
            self.words.append(header)
            self.words.extend((index << 32) | entries[index] for index in sorted(entries))
        self.map_count += 1
        self.facets_at_map.append(self.engine.facets)
        self.survivors_at_map.append(self.engine.survivors)

    def add_part(self, condition, contributions):
        """Contributions added to the next map, always or when slot has value."""
        entries = {}
        for index, power in contributions:
            saturating_add(entries, index, power)
        if entries:
            self.extra_parts.append((condition, entries))

    def desc_sync(self):
        self.words.append(command(OP_DESC_SYNC))

    def wait_idle(self):
        self.words.append(command(OP_WAIT_IDLE))
        self.unfinished = False

    def desc_gaps(self, percent):
        self.words.append(command(OP_DESC_GAPS, percent))

    def map_sync(self):
        self.words.append(command(OP_MAP_SYNC))
        if self.open_descriptors == 0:
            self.unfinished = False

    def map_ready(self, mode, percent=100, high=0, low=0):
        self.words.append(command(OP_MAP_READY, mode | (percent << 8) | (high << 16) | (low << 32)))

    # resets

    def reset_begin(self, core, ring, hold=True, delay_ps=0):
        self.words.append(command(OP_RESET_BEGIN, int(core) | (int(ring) << 1) | (int(hold) << 2) | (delay_ps << 8)))
        if core:
            self.engine.reset_core()
            self.extra_parts = []
            self.open_descriptors = 0
            self.unfinished = False
        if ring:
            self.engine.reset_ring()

    def reset_end(self, core, ring, core_ps=CORE_RESET_PS, ring_cycles=RING_RESET_CYCLES):
        self.words.append(command(OP_RESET_END, int(core) | (int(ring) << 1) | (ring_cycles << 8) | (core_ps << 24)))

    # figures

    def figure_rate(self, first_map, last_map, name="sustained_rate_pct"):
        """The rate between two maps, as a FIGURE line if it has a name."""
        facets = self.facets_at_map[last_map] - self.facets_at_map[first_map]
        words = self.text_words(name) if name else []
        self.words.append(command(OP_FIGURE_RATE, (first_map << 48) | (last_map << 40) | (len(words) << 32) | facets))
        self.words.extend(words)
        return facets

    def survivor_share(self, first_map, last_map):
        facets = self.facets_at_map[last_map] - self.facets_at_map[first_map]
        survivors = self.survivors_at_map[last_map] - self.survivors_at_map[first_map]
        self.words.append(command(OP_SURVIVORS))
        self.words.append((facets << 32) | survivors)
        return survivors / facets

    def end(self):
        self.words.append(command(OP_END))

    def write_file(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by model/gen_cases.py; do not edit.\n")
            for word in self.words:
                handle.write(f"{word:016x}\n")
        return path


# configurations

def sea_slopes(rng, sigma=400):
    tables = []
    for _ in range(2):
        table = []
        for _ in range(256):
            slope_x = max(-32768, min(32767, round(rng.gauss(0, sigma))))
            slope_y = max(-32768, min(32767, round(rng.gauss(0, sigma))))
            table.append(((slope_y & 0xFFFF) << 16) | (slope_x & 0xFFFF))
        tables.append(table)
    return tables


def gaussian_weights(width=10.0):
    return [round(255 * math.exp(-((index & 7) ** 2 + (index >> 3) ** 2) / width)) for index in range(64)]


def grid(cols, rows):
    return ((rows - 1) << 8) | (cols - 1)


def bin_register(origin_bins=0.0, shift=0):
    return (shift << 16) | (round(origin_bins * 256) & 0xFFFF)


def standard_config(cols=32, rows=32, floor=20000, slope_shift=13, seeds=(0x2545F491, 0x9E3779B9),
                    weights=None):
    config = {
        model.GRID: grid(cols, rows),
        model.DELAY_BIN: bin_register(),
        model.DOPPLER_BIN: bin_register(),
        model.FLOOR: floor,
        model.SLOPE_SHIFT: slope_shift,
        model.SEED0: seeds[0],
        model.SEED1: seeds[1],
    }
    for index, weight in enumerate(weights or gaussian_weights()):
        config[model.WEIGHT_BASE + index] = weight
    return config


def bins_to_units(bins, scale):
    return max(-32768, min(32767, round(bins * scale)))


def glistening(direction, delay_bins, doppler_bins, gain, clustered=False, delay_rate=1.0,
               doppler_rate=0.45, curvature=48, period_end=False, cols=32, rows=32):
    """A descriptor whose bins move along rows, columns or the diagonal.

    Rates are bins per facet step along the direction: the delay moves by
    about one bin and the Doppler by about half a bin per step, which is how
    the delay-Doppler lines cross a glistening zone of this size.
    """
    fields = dict(dl0=bins_to_units(delay_bins, 256), dp0=bins_to_units(doppler_bins, 256),
                  dlq=curvature, g0=gain, gx=-3, gy=2)
    if direction == "rows":
        fields.update(dlx=bins_to_units(delay_rate, 1024), dpx=bins_to_units(doppler_rate, 1024))
    elif direction == "columns":
        fields.update(dly=bins_to_units(delay_rate * 1.5, 1024), dpy=bins_to_units(doppler_rate, 1024))
    else:
        fields.update(dlx=bins_to_units(delay_rate * 0.75, 1024), dly=bins_to_units(delay_rate * 0.75, 1024),
                      dpx=bins_to_units(doppler_rate / 2, 1024), dpy=bins_to_units(doppler_rate / 2, 1024))
    if clustered:
        fields.update(clustered_slopes(cols, rows))
    return Descriptor(period_end=period_end, **fields)


def clustered_slopes(cols, rows):
    """Required slope linear in position and zero at the grid centre."""
    return dict(rxx=4096, rx0=-(4096 * (cols - 1)) // 128, ryy=4096, ry0=-(4096 * (rows - 1)) // 128)


def sloped(axis, delay_bins, doppler_bins, gain, delay_step, doppler_step, delay_curvature=0,
           doppler_curvature=0, clustered=False, period_end=False, cols=32, rows=32):
    """A descriptor whose bins move by fixed steps (bins per facet) along rows or columns."""
    fields = dict(dl0=bins_to_units(delay_bins, 256), dp0=bins_to_units(doppler_bins, 256),
                  dlq=delay_curvature, dpq=doppler_curvature, g0=gain, gx=-3, gy=2)
    if axis == "rows":
        fields.update(dlx=bins_to_units(delay_step, 1024), dpx=bins_to_units(doppler_step, 1024))
    else:
        fields.update(dly=bins_to_units(delay_step, 1024), dpy=bins_to_units(doppler_step, 1024))
    if clustered:
        fields.update(clustered_slopes(cols, rows))
    return Descriptor(period_end=period_end, **fields)


def random_descriptor(rng, period_end=False):
    return Descriptor(
        dl0=rng.randint(-2000, 127 * 256), dlx=rng.randint(-2500, 2500), dly=rng.randint(-2500, 2500),
        dlq=rng.randint(-80, 80),
        dp0=rng.randint(-500, 16 * 256), dpx=rng.randint(-1200, 1200), dpy=rng.randint(-1200, 1200),
        dpq=rng.randint(-40, 40),
        rx0=rng.randint(-3000, 3000), rxx=rng.randint(-5000, 5000),
        ry0=rng.randint(-3000, 3000), ryy=rng.randint(-5000, 5000),
        g0=rng.randint(-200, 32767), gx=rng.randint(-3000, 3000), gy=rng.randint(-3000, 3000),
        period_end=period_end, reserved=rng.getrandbits(15))


def random_tile_config(rng):
    cols = rng.choice((rng.randint(1, 64), rng.randint(24, 64)))
    rows = rng.choice((rng.randint(1, 64), rng.randint(24, 64)))
    while cols * rows > 3000:
        rows = max(1, rows // 2)
    config = {
        model.GRID: grid(cols, rows),
        model.DELAY_BIN: (rng.randint(0, 2) << 16) | (rng.randint(-1500, 1500) & 0xFFFF),
        model.DOPPLER_BIN: (rng.randint(0, 1) << 16) | (rng.randint(-300, 300) & 0xFFFF),
        model.FLOOR: rng.choice((0, rng.randint(0, 1 << 20), rng.randint(0, 1 << 23))),
        model.SLOPE_SHIFT: rng.randint(9, 16),
        model.SEED0: rng.getrandbits(32) | 1,
        model.SEED1: rng.getrandbits(32) | 1,
    }
    for index in range(64):
        config[model.WEIGHT_BASE + index] = rng.choice((0, rng.randint(0, 255), rng.randint(0, 255), 255))
    return config


# runs

def build_smoke():
    rng = random.Random(101)
    program = Program("smoke", watchdog=250000)
    program.note("ring identity and scratch")
    program.read(model.NODE_TOP, model.TOP_ID_ADDR)
    program.read(model.NODE_TOP, model.TOP_MAPS)
    program.write(model.NODE_TOP, model.TOP_SCRATCH, 0xA5C3E10F)
    program.ring_sync()
    program.read(model.NODE_TOP, model.TOP_SCRATCH)
    program.read(2, model.SEED1)

    program.note("configuration")
    program.configure(standard_config(cols=16, rows=16, floor=15000))
    program.load_slopes(sea_slopes(rng))
    for node in range(1, 5):
        program.read(node, model.GRID)
    program.read(3, model.WEIGHT_BASE + 9)
    program.read(2, model.SLOPE0_BASE + 17)
    program.read(4, model.SLOPE1_BASE + 200)
    program.read(1, model.SEED0)
    program.read(1, 0x0FF)
    program.ring_sync()

    # Each unused address differs from a register in one high address bit.
    program.note("writes to unused addresses")
    for address in (0x403, 0x505, 0x603, 0x805, 0xF00):
        program.write(model.NODE_ALL_TILES, address, 0x0F0F0F0F)
    for address in (0x403, 0x803, 0xF03):
        program.write(model.NODE_TOP, address, 0x0F0F0F0F)
    program.ring_sync()
    for node in range(1, 5):
        for address in (model.FLOOR, model.WEIGHT_BASE + 5, model.SLOPE0_BASE + 3, model.SEED0, model.GRID,
                        0x403, 0x805):
            program.read(node, address)
    for address in (model.TOP_SCRATCH, 0x403, 0x803):
        program.read(model.NODE_TOP, address)
    program.ring_sync()

    program.note("weight tables read back")
    program.ring_gap(1)
    for index in range(64):
        for node in range(1, 5):
            program.read(node, model.WEIGHT_BASE + index)
    program.ring_sync()

    program.note("two periods")
    program.descriptor(glistening("rows", 20, 2, 3000))
    program.descriptor(glistening("diagonal", 40, 3, 2500, clustered=True, cols=16, rows=16, period_end=True))
    program.map_sync()
    program.configure({model.GRID: grid(8, 8)})
    program.descriptor(glistening("columns", 60, 1, 4000, period_end=True))
    program.map_sync()
    program.read(model.NODE_TOP, model.TOP_MAPS)
    program.ring_sync()
    program.end()
    return program


def build_random():
    rng = random.Random(202)
    program = Program("random", watchdog=400000)
    program.desc_gaps(30)
    program.ring_gap(3)
    program.map_ready(1, percent=80)
    program.note("random tile configurations")
    program.configure(random_tile_config(rng))
    program.load_slopes(sea_slopes(rng, sigma=rng.choice((200, 600, 3000))))
    program.ring_gap(3)
    for node in range(1, 5):
        program.configure(random_tile_config(rng), node=node)
        for _ in range(8):
            program.write(node, rng.choice((model.SLOPE0_BASE, model.SLOPE1_BASE)) + rng.randrange(256),
                          rng.getrandbits(32))
    program.ring_sync()
    for period in range(5):
        program.note(f"period {period}")
        count = rng.randint(2, 5)
        for index in range(count):
            if rng.random() < 0.5:
                descriptor = random_descriptor(rng, period_end=index == count - 1)
            else:
                descriptor = glistening(rng.choice(("rows", "columns", "diagonal")), rng.uniform(0, 90),
                                        rng.uniform(-1, 8), rng.randint(500, 32767),
                                        clustered=rng.random() < 0.5, delay_rate=rng.uniform(0.5, 2),
                                        doppler_rate=rng.uniform(-0.5, 0.5), curvature=rng.randint(-60, 60),
                                        period_end=index == count - 1)
            program.descriptor(descriptor)
        if rng.random() < 0.5:
            program.map_sync()
        node = rng.choice((1, 2, 3, 4, model.NODE_ALL_TILES))
        changes = random_tile_config(rng)
        chosen = rng.sample(sorted(changes), 6)
        for address in chosen:
            program.write(node, address, changes[address])
        for _ in range(3):
            node = rng.randint(1, 4)
            address = rng.choice(chosen)
            program.read(node, address)
        program.ring_sync()
    program.map_sync()
    program.read(model.NODE_TOP, model.TOP_MAPS)
    program.end()
    return program


def build_bank():
    rng = random.Random(303)
    program = Program("bank", watchdog=400000)
    program.note("one hot bin")
    weights = [255] * 64
    program.configure(standard_config(cols=32, rows=32, floor=0, weights=weights))
    program.load_slopes(sea_slopes(rng))
    program.descriptor(Descriptor(dl0=17 * 256 + 100, dp0=5 * 256 + 10, g0=1000, period_end=True))
    program.configure({model.GRID: grid(64, 64)})
    program.descriptor(Descriptor(dl0=90 * 256, dp0=12 * 256, g0=32767, period_end=True))

    # Every facet lands in one bin, so the crossbar works off a backlog of
    # about 4,000 contributions at one per cycle after the broadcast is over.
    # 4,096 facets of power 4000 * 255 stay just below saturation.
    program.note("top busy while the crossbar holds work")
    program.map_sync()
    program.descriptor(Descriptor(dl0=61 * 256 + 64, dp0=2 * 256 + 64, g0=4000))
    program.desc_sync()
    for cycles in (300, 600):
        program.wait_clk(cycles)
        program.read(model.NODE_TOP, model.TOP_STATUS, expect=0x0001, mask=0x7F07)
        program.ring_sync()
    program.configure({model.GRID: grid(1, 1)})
    result = program.descriptor(Descriptor(dl0=61 * 256 + 64, dp0=2 * 256 + 64, g0=4000, period_end=True))
    assert result.map[61 * 16 + 2] == 4097 * 4000 * 255

    # 514 facets of gain 32767 and one of gain 771 (770, 772) give exactly
    # 2^32 - 1 at weight 255, and one below and one over it.
    for last_gain in (771, 770, 772):
        program.note(f"saturation edge {last_gain}")
        program.configure({model.GRID: grid(64, 8)})
        program.descriptor(Descriptor(dl0=33 * 256 + 128, dp0=9 * 256 + 128, g0=32767))
        program.configure({model.GRID: grid(2, 1)})
        program.descriptor(Descriptor(dl0=33 * 256 + 128, dp0=9 * 256 + 128, g0=32767))
        program.configure({model.GRID: grid(1, 1)})
        result = program.descriptor(Descriptor(dl0=33 * 256 + 128, dp0=9 * 256 + 128, g0=last_gain,
                                               period_end=True))
        expected = {771: model.BIN_MAX, 770: model.BIN_MAX - 255, 772: model.BIN_MAX}[last_gain]
        assert result.map[33 * 16 + 9] == expected, (last_gain, result.map[33 * 16 + 9])

    # The two bins of a macro row are Doppler d and d + 8 at one delay: the
    # first column pair gives both, every later pair falls off the map, and
    # random weights drop about half of them, so the bank sees same-row and
    # same-bin sums at every spacing.
    program.note("two bins of one row")
    weights = [rng.choice((0, rng.randint(1, 255), rng.randint(1, 255), 255)) for _ in range(64)]
    config = standard_config(floor=3000, slope_shift=13, weights=weights)
    for cols in (2, 4, 6, 8, 12, 16, 32):
        config[model.GRID] = grid(cols, rng.choice((8, 16, 31)))
        program.configure(config)
        for repeat in range(2):
            doppler = rng.randrange(8)
            delay = rng.randrange(120)
            program.descriptor(Descriptor(dl0=delay * 256 + 40, dly=rng.choice((0, 0, 300)),
                                          dp0=doppler * 256 + 16, dpx=8192,
                                          g0=rng.randint(3000, 30000), gy=rng.randint(-200, 200),
                                          rx0=rng.randint(-300, 300), ry0=rng.randint(-300, 300),
                                          period_end=repeat == 1 and cols % 4 == 0))
    program.note("same row, saturating")
    program.configure({model.GRID: grid(2, 64), model.FLOOR: 0})
    program.configure({model.WEIGHT_BASE + index: 255 for index in range(64)})
    for repeat in range(9):
        program.descriptor(Descriptor(dl0=70 * 256 + 40, dp0=3 * 256 + 16, dpx=8192, g0=32767,
                                      period_end=repeat == 8))
    program.map_sync()
    program.end()
    return program


def build_period():
    rng = random.Random(404)
    program = Program("period", watchdog=400000)
    program.configure(standard_config(cols=1, rows=1, floor=5000))
    program.load_slopes(sea_slopes(rng))
    for cols, rows in ((1, 1), (64, 64)):
        program.note(f"one-descriptor period {cols}x{rows}")
        program.configure({model.GRID: grid(cols, rows)})
        program.wait_clk(600)
        program.descriptor(glistening("diagonal", 30, 0.5, 9000, period_end=True, cols=cols, rows=rows))
        program.map_sync()

        program.note(f"supply gap before the end {cols}x{rows}")
        for index in range(3):
            program.descriptor(glistening(rng.choice(("rows", "columns")), 10 + 20 * index, 1, 6000))
        program.desc_sync()
        program.wait_clk(1500)
        program.descriptor(glistening("rows", 80, 0.5, 8000, period_end=True, delay_rate=0.5))
        program.map_sync()

        program.note(f"end into an empty queue {cols}x{rows}")
        program.wait_clk(900)
        program.descriptor(Descriptor(dl0=5 * 256, dp0=4 * 256, dpx=300, g0=12000, period_end=True))
        program.map_sync()

    program.note("periods back to back")
    for cols, rows in ((64, 64), (1, 1), (63, 5), (2, 64)):
        program.configure({model.GRID: grid(cols, rows)})
        program.descriptor(glistening("columns", 20, 0.3, 7000, period_end=True, delay_rate=0.5))
    program.configure({model.GRID: grid(17, 9)})
    for index in range(4):
        program.descriptor(glistening("diagonal", 10 + 3 * index, 2, 7000, period_end=True))
    program.map_sync()
    program.read(model.NODE_TOP, model.TOP_MAPS)
    program.end()
    return program


def descriptor_write_trials(program, rng, config):
    """A ring write against a descriptor that starts the engine, at many offsets.

    Every trial has its own band of delay bins. A tile that took the write on
    its first attempt must use the new origin for the descriptor; one that
    refused it takes the write later and uses the old one. The descriptor
    keeps the tile busy for about 150 cycles, longer than the latest frame
    takes to arrive, so a write taken on the first attempt was taken idle.
    """
    program.configure({**config, model.GRID: grid(32, 32), model.DELAY_BIN: bin_register(0)})
    offsets = list(range(-92, 20, 4))
    for trial, offset in enumerate(offsets):
        node = 1 + trial % 4
        band = 4 + 4 * trial
        old = program.engine.read(node, model.DELAY_BIN)
        new = bin_register(-2)
        descriptor = Descriptor(dl0=band * 256 + 128, dp0=128, dpx=600, dpy=300, g0=1500)
        slot = program.new_slot()
        program.wait_idle()
        program.ring_sync()
        before = copy.deepcopy(program.engine)
        if offset < 0:
            program.write(node, model.DELAY_BIN, new, slot=slot, apply=False)
            program.wait_clk(-offset)
            old_result = program.descriptor(descriptor, timed=True, apart=(node - 1,))
        else:
            old_result = program.descriptor(descriptor, timed=True, apart=(node - 1,))
            program.wait_clk(offset)
            program.write(node, model.DELAY_BIN, new, slot=slot, apply=False)
        before.write(node, model.DELAY_BIN, new)
        new_result = before.descriptor(descriptor, apart=(node - 1,))
        program.add_part((slot, 0), old_result.apart)
        program.add_part((slot, 1), new_result.apart)
        program.engine.write(node, model.DELAY_BIN, new)
        program.ring_sync()
        program.write(node, model.DELAY_BIN, old)
        program.ring_sync()
    program.descriptor(Descriptor(dl0=127 * 256, g0=100, period_end=True))
    program.map_sync()


def resent_tile_writes(program):
    """All-tiles GRID and SEED0 writes that tile 0 refuses while busy.

    Tiles 1 to 3 are idle and take both writes on the first pass. Tile 0
    stays busy through two long descriptors and a third one sent after that
    pass, so it evaluates the third under its old values and takes the
    writes from a resend after it. The resends carry the accept bits of
    tiles 1 to 3, which must not take the writes again: a second SEED0 load
    there would make the period-end descriptor repeat the slope draws of the
    third one.
    """
    program.note("resent all-tiles writes, tile 0 busy")
    program.configure({model.GRID: grid(64, 64)}, node=1)
    for node in (2, 3, 4):
        program.configure({model.GRID: grid(16, 16)}, node=node)
    program.descriptor(glistening("rows", 10, 1, 4000, cols=64, rows=64, delay_rate=1.5))
    program.descriptor(glistening("columns", 40, 1, 4000, cols=64, rows=64, delay_rate=0.5))
    program.desc_sync()
    program.wait_clk(400)
    program.ring_gap(1)
    writes = ((model.GRID, grid(32, 32)), (model.SEED0, 0x6A09E667))
    for address, value in writes:
        program.write(model.NODE_ALL_TILES, address, value, first=(0x1C, 0x1F), apply=False, while_busy=True)
    program.wait_ring(30)
    for tile in program.engine.tiles[1:]:
        for address, value in writes:
            tile.write(address, value)
    program.descriptor(glistening("diagonal", 70, 1, 4000, cols=64, rows=64), timed=True)
    for address, value in writes:
        program.engine.tiles[0].write(address, value)
    program.ring_sync()
    program.read(1, model.SEED0)
    program.read(4, model.GRID)
    program.ring_sync()
    program.descriptor(glistening("rows", 90, 1, 4000, cols=32, rows=32, delay_rate=0.5, period_end=True))
    program.map_sync()


def slow_core_writes(program):
    """Two writes to one register, the second sent 0 to 30 ring cycles after the first.

    With clk at 9.7 ns the handshake lasts several frames, so the second
    write meets the holding register at every stage of the handshake, also
    after the request has fallen and before the acknowledge has. It must be
    refused until the acknowledge has fallen too, or the core never sees a
    new request and the write is lost.
    """
    program.note("back-to-back writes at a slow core clock")
    program.wait_idle()
    program.ring_sync()
    program.clk_period(9700)
    program.ring_gap(1)
    floor = program.engine.read(2, model.FLOOR)
    for gap in range(0, 32, 2):
        for node, address in ((model.NODE_TOP, model.TOP_SCRATCH), (2, model.FLOOR)):
            program.write(node, address, 0x00C0FFEE + gap)
            program.wait_frame_sent()
            program.wait_ring(gap)
            program.write(node, address, 0x00BEEF00 + gap)
            program.ring_sync()
            program.read(node, address)
            program.ring_sync()
    program.clk_period()
    program.write(2, model.FLOOR, floor)
    program.ring_sync()


def build_ring():
    rng = random.Random(505)
    program = Program("ring", watchdog=600000)
    program.note("frames that no node takes")
    program.once(5, 0x003, False, 0x11111111, 0)
    program.once(6, 0x003, True, 0, 0)
    program.once(model.NODE_ALL_TILES, model.GRID, True, 0, 0)
    program.read(model.NODE_TOP, model.TOP_ID_ADDR)
    program.read(model.NODE_TOP, 0x0FF)
    program.ring_sync()

    program.note("slope tables at line rate, read back")
    tables = sea_slopes(rng)
    program.load_slopes(tables)
    for entry in range(256):
        program.read(2, model.SLOPE0_BASE + entry)
    for entry in range(256):
        program.read(3, model.SLOPE1_BASE + entry)
    for node in (1, 4):
        for entry in rng.sample(range(256), 16):
            program.read(node, model.SLOPE0_BASE + entry)
            program.read(node, model.SLOPE1_BASE + entry)
    program.ring_sync()

    config = standard_config(cols=64, rows=64, floor=8000)
    program.configure(config)

    program.note("a cut frame is dropped")
    program.cut(1, model.FLOOR, 0x123456, 4)
    program.cut(model.NODE_ALL_TILES, model.GRID, 0, 6)
    program.ring_sync()
    program.read(1, model.FLOOR)
    program.read(3, model.GRID)
    program.ring_sync()

    program.note("writes while busy are refused")
    program.descriptor(glistening("rows", 10, 1, 4000, cols=64, rows=64, delay_rate=1.5))
    program.descriptor(glistening("columns", 20, 1, 4000, cols=64, rows=64, period_end=True, delay_rate=0.5))
    program.desc_sync()
    program.wait_clk(40)
    program.ring_gap(1)
    refused = (0, 0x1E)
    program.write(model.NODE_ALL_TILES, model.FLOOR, 6000, first=refused, while_busy=True)
    program.write(2, model.WEIGHT_BASE + 1, 99, first=refused, while_busy=True)
    program.write(3, model.SLOPE0_BASE + 7, 0x00400040, first=refused, while_busy=True)
    program.write(4, model.SLOPE_SHIFT, 12, first=refused, while_busy=True)
    program.write(model.NODE_TOP, model.TOP_SCRATCH, 0x600DF00D, first=(1, 0x1F))
    program.write(model.NODE_ALL_TILES, model.GRID, grid(32, 32), first=refused, while_busy=True)
    program.write(1, model.SEED1, 0x76543210, first=refused, while_busy=True)
    program.write(model.NODE_ALL_TILES, model.WEIGHT_BASE + 9, 123, first=refused, while_busy=True)
    program.read(4, model.SLOPE1_BASE + 3)
    program.ring_sync()
    program.read(1, model.FLOOR)
    program.read(2, model.WEIGHT_BASE + 1)
    program.read(3, model.SLOPE0_BASE + 7)
    program.read(4, model.SLOPE_SHIFT)
    program.read(model.NODE_TOP, model.TOP_SCRATCH)
    program.read(1, model.SEED1)
    program.ring_sync()
    program.descriptor(glistening("diagonal", 30, 1, 4000, period_end=True))
    program.map_sync()

    program.note("all-tiles write, tile 0 busy")
    program.configure({model.GRID: grid(64, 64)}, node=1)
    for node in (2, 3, 4):
        program.configure({model.GRID: grid(1, 1)}, node=node)
    program.descriptor(glistening("rows", 10, 1, 4000, cols=64, rows=64, delay_rate=1.5, period_end=True))
    program.desc_sync()
    program.wait_clk(200)
    program.write(model.NODE_ALL_TILES, model.FLOOR, 7000, first=(0x1C, 0x1E), while_busy=True)
    program.ring_sync()
    program.configure({model.GRID: grid(16, 16)})
    program.descriptor(glistening("columns", 50, 1, 3000, period_end=True))
    program.map_sync()

    resent_tile_writes(program)
    slow_core_writes(program)

    program.note("ring reset in mid-frame")
    program.write(2, model.FLOOR, 6500)
    program.wait_ring(3)
    program.reset_begin(core=False, ring=True)
    program.write(model.NODE_TOP, model.TOP_SCRATCH, 0x0BADCAFE)
    program.reset_end(core=False, ring=True)
    program.ring_sync()
    program.read(2, model.FLOOR)
    program.read(model.NODE_TOP, model.TOP_SCRATCH)
    program.ring_sync()

    program.note("ring reset, frame on the first edge")
    program.reset_begin(core=False, ring=True)
    program.write(model.NODE_ALL_TILES, model.SLOPE_SHIFT, 14)
    program.reset_end(core=False, ring=True)
    program.ring_sync()
    program.read(4, model.SLOPE_SHIFT)
    program.ring_sync()

    # The reads complete before the reset, and the bench sends them again
    # after it, so the first frame to each node must bring zero.
    program.note("read results after a ring reset")
    for node in range(5):
        program.read(node, model.GRID if node else model.TOP_ID_ADDR)
    program.wait_frame_sent()
    program.wait_ring(24)
    program.reset_begin(core=False, ring=True)
    program.reset_end(core=False, ring=True)
    program.ring_sync()

    program.note("writes against a starting descriptor")
    descriptor_write_trials(program, rng, config)
    program.read(model.NODE_TOP, model.TOP_MAPS)
    program.end()
    return program


def traffic(program, rng, count, config):
    """Ring frames that leave the map alone: scratch, unchecked reads, rewrites of held values."""
    for _ in range(count):
        choice = rng.randrange(4)
        if choice == 0:
            program.write(model.NODE_TOP, model.TOP_SCRATCH, rng.getrandbits(32))
        elif choice == 1:
            program.read(rng.randint(0, 4), rng.choice((0, 1, 2, 3, 7)), expect=0, mask=0)
        else:
            address = rng.choice(sorted(config))
            program.write(model.NODE_ALL_TILES, address, config[address], while_busy=True)


def build_reset():
    rng = random.Random(606)
    program = Program("reset", watchdog=600000)
    config = standard_config(cols=32, rows=32, floor=15000)
    early = {address: value for address, value in config.items()
             if address < model.WEIGHT_BASE and address not in (model.SEED0, model.SEED1)}
    late = {address: value for address, value in config.items() if address not in early}
    program.configure(config)
    program.load_slopes(sea_slopes(rng))
    program.descriptor(glistening("rows", 12, 1, 5000, period_end=True))
    program.map_sync()

    for which in ("core", "both"):
        core, ring = True, which == "both"
        program.note(f"reset {which} in mid-traffic")
        program.configure({model.GRID: grid(64, 64)})
        program.map_ready(2, high=60, low=300)
        program.descriptor(glistening("columns", 30, 1, 5000, cols=64, rows=64, delay_rate=0.5))
        program.descriptor(glistening("diagonal", 40, 1, 5000, cols=64, rows=64, delay_rate=0.5,
                                      period_end=True), may_cut=True)
        for index in range(5):
            program.descriptor(glistening("rows", 20 + index, 1, 5000, cols=64, rows=64, delay_rate=1.2),
                               may_cut=True)
        traffic(program, rng, 12, {address: early[address] for address in
                                   (model.DELAY_BIN, model.DOPPLER_BIN, model.FLOOR, model.SLOPE_SHIFT)})
        program.wait_clk(1100)
        program.reset_begin(core=core, ring=ring, delay_ps=rng.randrange(880))
        for address, value in early.items():
            program.write(model.NODE_ALL_TILES, address, value, apply=False)
        program.descriptor(Descriptor(dl0=40 * 256, dp0=8 * 256, dpx=100, g0=30000, period_end=True),
                           timed=True)
        program.reset_end(core=core, ring=ring)
        program.map_ready(0)
        for address, value in early.items():
            program.engine.write(model.NODE_ALL_TILES, address, value)
        program.ring_sync()
        program.map_sync()
        program.configure(late)
        program.read(model.NODE_TOP, model.TOP_MAPS)
        program.read(3, model.WEIGHT_BASE + 1)
        program.read(1, model.SEED0)
        program.ring_sync()
        program.descriptor(glistening("diagonal", 25, 1, 5000))
        program.descriptor(glistening("rows", 45, 0.5, 5000, clustered=True, period_end=True))
        program.map_sync()

    program.note("ring reset in mid-traffic")
    program.map_ready(2, high=60, low=300)
    for index in range(4):
        program.descriptor(glistening("columns", 10 + 10 * index, 1, 5000))
    program.desc_sync()
    traffic(program, rng, 10, program_config(program))
    program.wait_clk(300)
    program.reset_begin(core=False, ring=True)
    program.write(model.NODE_TOP, model.TOP_SCRATCH, 0x5EED0001)
    program.reset_end(core=False, ring=True)
    program.descriptor(glistening("rows", 70, 1, 5000, period_end=True), timed=True)
    program.ring_sync()
    program.read(model.NODE_TOP, model.TOP_SCRATCH)
    program.map_ready(0)
    program.map_sync()
    program.configure({model.FLOOR: 9000, model.SLOPE_SHIFT: 12})
    program.descriptor(glistening("diagonal", 60, 1, 5000, period_end=True))
    program.map_sync()
    program.read(model.NODE_TOP, model.TOP_MAPS)
    program.ring_sync()

    program.note("core reset, seeds left at their reset values")
    program.reset_begin(core=True, ring=False, delay_ps=rng.randrange(880))
    program.reset_end(core=True, ring=False)
    program.configure({address: value for address, value in config.items()
                       if address not in (model.SEED0, model.SEED1)})
    program.read(2, model.SEED0)
    program.read(4, model.SEED1)
    program.ring_sync()
    program.descriptor(glistening("rows", 30, 1, 5000))
    program.descriptor(glistening("columns", 50, 1, 5000, clustered=True, period_end=True))
    program.map_sync()
    program.end()
    return program


def program_config(program):
    """The tile 0 register values that the model holds now."""
    tile = program.engine.tiles[0]
    config = {address: tile.read(address) for address in (model.GRID, model.DELAY_BIN, model.DOPPLER_BIN,
                                                          model.FLOOR, model.SLOPE_SHIFT)}
    for index in range(0, 64, 9):
        config[model.WEIGHT_BASE + index] = tile.weight[index]
    return config


def build_crossing():
    rng = random.Random(707)
    program = Program("crossing", watchdog=600000)
    seed = 0x1F2E3D4C
    final_grid = grid(64, 9)

    # Trial entries are drawn by tile 0 pipeline 0 in the final check.
    probe = model.Tile(0)
    probe.write(model.GRID, final_grid)
    probe.write(model.SEED0, seed)
    draws = []
    for pipe, x, y in probe.facet_order():
        if pipe == 0:
            probe.state[0] = model.xorshift32(probe.state[0])
            if probe.state[0] & 0xFF not in draws:
                draws.append(probe.state[0] & 0xFF)
    trials = [("core", offset) for offset in range(40)]
    trials += [("ring", offset) for offset in range(12)]
    trials += [("both", offset) for offset in range(12)]
    entries = draws[:len(trials)]
    assert len(entries) == len(trials)

    tables = sea_slopes(rng)
    old_value = 0x00000000
    new_value = 0x00000014
    for entry in entries:
        tables[0][entry] = old_value
    program.configure({model.SLOPE_SHIFT: 8})
    program.load_slopes(tables)

    slots = {}
    for (which, offset), entry in zip(trials, entries):
        core = which in ("core", "both")
        ring = which in ("ring", "both")
        program.note(f"{which} reset, offset {offset}")
        program.ring_sync()
        program.write(1, model.SLOPE0_BASE + entry, new_value, apply=False)
        program.wait_frame_sent()
        if which == "core":
            program.wait_clk(offset)
        else:
            program.wait_ring(offset)
        program.reset_begin(core=core, ring=ring, hold=False, delay_ps=rng.randrange(880))
        program.reset_end(core=core, ring=ring)
        program.ring_sync()
        slots[entry] = program.read_alternatives(1, model.SLOPE0_BASE + entry, old_value, new_value)
        program.ring_sync()

    program.note("map of every trial entry")
    weights = [rng.randint(1, 60) for _ in range(64)]
    weights[0] = 200
    weights[5] = 90
    config = standard_config(floor=0, slope_shift=8, seeds=(seed, 0x13579BDF), weights=weights)
    config[model.GRID] = final_grid
    program.configure(config, force=True)
    descriptor = Descriptor(dl0=128, dlx=1024, dp0=128, dpy=1024, g0=1000, period_end=True)
    old_engine = copy.deepcopy(program.engine)
    new_engine = copy.deepcopy(program.engine)
    for entry in entries:
        new_engine.tiles[0].slope[0][entry] = new_value
    old_outcome = old_engine.descriptor(descriptor, apart=(0,))
    new_outcome = new_engine.descriptor(descriptor, apart=(0,))
    always = []
    conditional = {}
    for (pipe, index, old), (_, _, new) in zip(old_outcome.apart_draws, new_outcome.apart_draws):
        if old == new:
            if old is not None:
                always.append(old)
            continue
        assert pipe == 0 and index in slots, (pipe, index)
        olds, news = conditional.setdefault(index, ([], []))
        if old is not None:
            olds.append(old)
        if new is not None:
            news.append(new)
    assert len(conditional) == len(entries)
    program.add_part(None, always)
    for entry, (olds, news) in conditional.items():
        program.add_part((slots[entry], 0), olds)
        program.add_part((slots[entry], 1), news)
    program.descriptor(descriptor, apart=(0,))
    program.map_sync()
    program.end()
    return program


def build_backpressure():
    rng = random.Random(808)
    program = Program("backpressure", watchdog=500000)
    program.configure(standard_config(cols=16, rows=16, floor=12000))
    program.load_slopes(sea_slopes(rng))
    program.note("map_ready low for long stretches")
    program.map_ready(2, high=300, low=1500)
    for index in range(3):
        program.descriptor(glistening("rows", 10 + 25 * index, 1, 5000))
        program.descriptor(glistening("columns", 20 + 25 * index, 1, 5000, period_end=True))
    program.map_sync()
    program.note("map_ready toggled")
    program.map_ready(1, percent=50)
    for index in range(2):
        program.descriptor(glistening("diagonal", 30 + 30 * index, 1, 5000, period_end=True))
    program.map_sync()
    program.note("map_ready held low")
    program.map_ready(3)
    for index in range(3):
        program.descriptor(glistening("rows", 50 + 10 * index, 1, 5000, clustered=True, period_end=True))
    program.wait_clk(4000)
    program.map_ready(0)
    program.map_sync()
    program.read(model.NODE_TOP, model.TOP_MAPS)
    program.end()
    return program


def survivor_fraction(engine, descriptors):
    trial = copy.deepcopy(engine)
    facets = trial.facets
    survivors = trial.survivors
    for descriptor in descriptors:
        trial.descriptor(descriptor)
    return (trial.survivors - survivors) / (trial.facets - facets)


def gain_for_share(engine, make, share=0.40):
    """The lowest gain at which about share of the facets of make(gain) survive."""
    low, high = 20, 32767
    for _ in range(12):
        middle = (low + high) // 2
        if survivor_fraction(engine, make(middle)) < share:
            low = middle + 1
        else:
            high = middle
    return high


def rate_case(program, name, make, count, gain=None):
    """A one-descriptor period, then count descriptors in one period, timed."""
    if gain is None:
        gain = gain_for_share(program.engine, lambda gain: [make(gain, False)] * 2)
    program.descriptor(make(gain, True))
    program.map_sync()
    first = program.map_count - 1
    for index in range(count):
        program.descriptor(make(gain, index == count - 1))
    program.map_sync()
    facets = program.figure_rate(first, first + 1, name)
    share = program.survivor_share(first, first + 1)
    print(f"direction: {name}, gain {gain}, {facets} facets, survivor share {100 * share:.1f}%")


def build_direction():
    rng = random.Random(1010)
    program = Program("direction", watchdog=400000)
    program.configure(standard_config(cols=64, rows=64, floor=20000))
    program.load_slopes(sea_slopes(rng))

    # Delay falls half a bin and Doppler rises a quarter bin per column, so
    # the old bank map sent every facet to banks 0 and 3.
    program.note("delay -0.5, Doppler +0.25 bin per column")
    rate_case(program, "rate_2to1_pct",
              lambda gain, end: Descriptor(dl0=64 * 256, dlx=-512, dpx=256, g0=gain, period_end=end), 16)

    # The bank map's search names the window of facets along a line that
    # loads one bank most. The grid is made as wide as that window, so that
    # every row repeats it.
    delay, doppler, delay_step, doppler_step, bins, text = worst_direction()
    program.note(f"worst direction: delay {delay_step}, Doppler {doppler_step} bin per column "
                 f"from delay {float(delay):g}, Doppler {float(doppler):g}")

    # Steps such as 2/3 bin have no exact code. Rounding every field up
    # keeps each facet less than 0.07 bin above its exact place, which is
    # never enough to cross into the next bin, since the exact places are
    # whole multiples of a third or a quarter bin.
    def worst(gain, end):
        return Descriptor(dl0=math.ceil(delay * 256), dlx=math.ceil(delay_step * 1024),
                          dp0=math.ceil(doppler * 256), dpx=math.ceil(doppler_step * 1024), g0=gain,
                          period_end=end)

    assert [model.Tile(0).facet(worst(1, False), 0, x, 0)[0] for x in range(len(bins))] == bins
    program.configure({model.GRID: grid(len(bins), 64)})
    rate_case(program, "rate_worst_direction_pct", worst, 1024 // len(bins))
    print(f"direction: worst window of the bank map search: {text}")
    program.end()
    return program


def worst_direction():
    """The worst window of the reference model's bank map, from the bank map search."""
    import bank_map
    lines = [bank_map.Lines(delay_step, doppler_step) for delay_step, doppler_step in bank_map.directions()]
    worst = bank_map.worst_window(bank_map.model_table(), lines)
    delay, doppler = worst.lines.position(worst.line, worst.start)
    window = [int(index) for index in worst.window()]
    bins = window[:window.index(bank_map.NO_BIN)] if bank_map.NO_BIN in window else window
    assert all(index == bank_map.NO_BIN for index in window[len(bins):])
    return delay, doppler, worst.lines.delay_step, worst.lines.doppler_step, bins, worst.describe()


def build_workload():
    rng = random.Random(909)
    program = Program("workload", watchdog=1500000)
    program.configure(standard_config(cols=32, rows=32, floor=20000))
    program.load_slopes(sea_slopes(rng))
    per_period = 60

    def glistening_period(direction, clustered):
        start_delay = rng.uniform(8, 40)
        start_doppler = rng.uniform(0.2, 1.2)
        jitter = [rng.uniform(-0.1, 0.1) for _ in range(per_period)]
        return lambda index, gain: glistening(direction, start_delay + 0.3 * index, start_doppler + jitter[index],
                                              gain, clustered=clustered, period_end=index == per_period - 1)

    # Steps of half and a quarter bin per facet, delay-major and
    # Doppler-major, with the Doppler start chosen so the 32 facets of a line
    # stay within the 16 Doppler bins.
    def stepped_period(axis, delay_step, doppler_step, delay_curvature=0, doppler_curvature=0, clustered=False):
        start_delay = rng.uniform(24, 60)
        start_doppler = 15.6 - 31 * abs(doppler_step) if doppler_step > 0 else 15.6
        start_doppler += rng.uniform(-0.1, 0.1)
        return lambda index, gain: sloped(axis, start_delay + 0.3 * index, start_doppler, gain, delay_step,
                                          doppler_step, delay_curvature, doppler_curvature, clustered,
                                          period_end=index == per_period - 1)

    periods = [glistening_period("rows", False), glistening_period("columns", True),
               glistening_period("diagonal", False), glistening_period("rows", True),
               glistening_period("columns", False), glistening_period("diagonal", True),
               stepped_period("rows", -0.5, 0.25), stepped_period("columns", 0.5, 0.25, clustered=True),
               stepped_period("rows", 0.25, -0.5), stepped_period("columns", -0.25, 0.5),
               stepped_period("rows", -0.5, 0.25, delay_curvature=160, doppler_curvature=-48, clustered=True),
               stepped_period("columns", 0.5, -0.25, delay_curvature=-160, doppler_curvature=48)]

    # Gain sets the share of survivors: pick it on a few descriptors of each
    # period so that about 40% survive.
    for make in periods:
        gain = gain_for_share(program.engine, lambda gain: [make(index, gain) for index in range(3)])
        for index in range(per_period):
            program.descriptor(make(index, gain))
    program.map_sync()
    for number in range(1, len(periods)):
        program.figure_rate(number - 1, number, None)
    facets = program.figure_rate(0, len(periods) - 1)
    share = program.survivor_share(0, len(periods) - 1)
    program.end()
    print(f"workload: {facets} facets in the window, survivor share {100 * share:.1f}%")
    return program


def hot_descriptor(bin_index, gain, period_end=False):
    """Every facet in one bin: delay and Doppler constant, half a bin inside it."""
    return Descriptor(dl0=(bin_index >> 4) * 256 + 128, dp0=(bin_index & 15) * 256 + 128, g0=gain,
                      period_end=period_end)


def bank_bin(bank, half, delay):
    """The bin of a delay row that a bank holds in the given half of a macro row."""
    for doppler in range(16):
        bin_index = 16 * delay + doppler
        if model.owning_bank(bin_index) == bank and (bin_index >> 3) & 1 == half:
            return bin_index
    raise ValueError(f"no bin of bank {bank} in half {half} at delay {delay}")


def status_reads(program):
    for node in range(1, 5):
        program.read(node, model.TILE_STATUS)


def build_saturated():
    """STATUS bit 3 of every tile, read with bits 2:0 masked, around clamps, clears and resets.

    Each STATUS read is two frames, and the value is read in the core when
    the first of them is taken. A read that is queued during a reset is sent
    on the first ring_clk edge after the release (both edges at once for the
    ring reset). A node refuses it while it still sees its core reset, and
    the bench resends it, so the first read that each node takes after a
    reset is the one checked.
    """
    rng = random.Random(1111)
    program = Program("saturated", watchdog=200000)

    def flags():
        return [int(tile.saturated) for tile in program.engine.tiles]

    def settled_reads():
        # The last adds trail the tiles' busy flags by the crossbar and the
        # bank pipeline.
        program.wait_idle()
        program.wait_clk(64)
        status_reads(program)
        program.ring_sync()

    def hot(bin_index, gain, cols=1, rows=1, period_end=False):
        program.configure({model.GRID: grid(cols, rows)})
        program.descriptor(hot_descriptor(bin_index, gain, period_end))

    # Traffic that meets a write of STATUS must clamp no bin, since the model
    # cannot tell whether such a clamp comes before the write or after it.
    def traffic(descriptors):
        trial = copy.deepcopy(program.engine)
        for tile in trial.tiles:
            tile.saturated = False
        for descriptor in descriptors:
            trial.descriptor(descriptor)
        assert not any(tile.saturated for tile in trial.tiles)
        for descriptor in descriptors:
            program.descriptor(descriptor)

    program.note("flag clear after power-up reset")
    status_reads(program)
    program.ring_sync()

    # Every weight is 255, so a facet's power does not depend on the slope
    # that it draws. A bin takes 515 facets of gain 32767 to clamp.
    weights = {model.WEIGHT_BASE + index: 255 for index in range(64)}
    program.configure({model.FLOOR: 0, **weights})
    program.load_slopes(sea_slopes(rng))
    off_map_end = Descriptor(dl0=-256, period_end=True)

    # 514 facets of power 32767 * 255 and one of 771 * 255 make exactly
    # 2^32 - 1. Then a zero power, a power in the other half of the row, and
    # one of 255 that clamps.
    first = bank_bin(2, 0, delay=33)
    partner = model.drain_bin(2, (first >> 2) ^ 2)
    program.note("a bin at exactly 2^32 - 1 is no clamp")
    hot(first, 32767, cols=64, rows=8)
    hot(first, 32767, cols=2)
    hot(first, 771)
    hot(first, 0)
    hot(partner, 1000)
    assert program.engine.bins[first] == model.BIN_MAX and flags() == [0, 0, 0, 0]
    settled_reads()

    program.note("set at the first clamp")
    hot(first, 1)
    assert flags() == [0, 0, 1, 0]
    settled_reads()

    program.note("writes that leave the flag")
    for data in (0x00000000, 0xFFFFFFF7):
        program.write(3, model.TILE_STATUS, data)
    program.write(3, 0x807, 0xFFFFFFFF)
    program.write(3, model.FLOOR, 0x8)
    program.write(3, model.FLOOR, 0)
    for node in (1, 2, 4):
        program.write(node, model.TILE_STATUS, 0x8)
    program.ring_sync()
    status_reads(program)
    program.ring_sync()

    program.note("held over a period end and its drain")
    program.descriptor(off_map_end)
    program.map_sync()
    status_reads(program)
    program.ring_sync()

    program.note("a write of 1 in bit 3 clears")
    program.write(3, model.TILE_STATUS, 0x8)
    program.ring_sync()
    assert flags() == [0, 0, 0, 0]
    status_reads(program)
    program.ring_sync()

    second = bank_bin(1, 1, delay=50)
    program.note("clamp in the high half of a row")
    hot(second, 32767, cols=24, rows=24)
    assert flags() == [0, 1, 0, 0]
    settled_reads()
    program.write(2, model.TILE_STATUS, 0x8)
    program.ring_sync()
    status_reads(program)
    program.ring_sync()

    program.note("a zero add to a full bin and its drain leave the flag clear")
    hot(second, 0)
    program.descriptor(off_map_end)
    program.map_sync()
    assert flags() == [0, 0, 0, 0]
    status_reads(program)
    program.ring_sync()

    third = bank_bin(0, 0, delay=70)
    program.note("ring reset alone in mid-traffic")
    hot(third, 32767, cols=24, rows=24)
    settled_reads()
    program.configure({model.GRID: grid(64, 64)})
    traffic([glistening("columns", 10 + 15 * index, 1, 3000, cols=64, rows=64) for index in range(3)])
    assert flags() == [1, 0, 0, 0]
    program.desc_sync()
    program.wait_clk(300)
    program.reset_begin(core=False, ring=True)
    status_reads(program)
    program.reset_end(core=False, ring=True)
    program.ring_sync()
    program.descriptor(off_map_end)
    program.map_sync()
    status_reads(program)
    program.ring_sync()

    program.note("all-tiles write of 0 leaves every flag")
    for bank, delay in ((1, 20), (2, 90), (3, 110)):
        hot(bank_bin(bank, bank & 1, delay), 32767, cols=24, rows=24)
    assert flags() == [1, 1, 1, 1]
    settled_reads()
    program.write(model.NODE_ALL_TILES, model.TILE_STATUS, 0)
    program.ring_sync()
    status_reads(program)
    program.ring_sync()

    program.note("all-tiles clear while the tiles are busy")
    program.configure({model.GRID: grid(64, 64)})
    traffic([glistening("rows", 20 + 30 * index, 1, 3000, cols=64, rows=64) for index in range(2)])
    program.desc_sync()
    program.wait_clk(100)
    program.write(model.NODE_ALL_TILES, model.TILE_STATUS, 0x8, while_busy=True)
    program.ring_sync()
    assert flags() == [0, 0, 0, 0]
    status_reads(program)
    program.ring_sync()
    program.descriptor(off_map_end)
    program.map_sync()
    status_reads(program)
    program.ring_sync()

    # 4,096 facets into one bin keep its bank clamping on every cycle for
    # about 3,500 cycles, and the reset comes within the first 2,000.
    fourth = bank_bin(3, 0, delay=100)
    program.note("core reset while a bank clamps")
    program.descriptor(hot_descriptor(fourth, 32767))
    program.desc_sync()
    program.wait_clk(1500)
    assert flags() == [0, 0, 0, 1]
    status_reads(program)
    program.ring_sync()
    program.reset_begin(core=True, ring=False, delay_ps=rng.randrange(880))
    status_reads(program)
    program.reset_end(core=True, ring=False)
    program.ring_sync()

    program.note("both resets")
    program.configure(weights)
    hot(bank_bin(1, 0, delay=40), 32767, cols=24, rows=24)
    settled_reads()
    program.reset_begin(core=True, ring=True)
    status_reads(program)
    program.reset_end(core=True, ring=True)
    program.ring_sync()

    program.note("clamp and map after the resets")
    program.configure(weights)
    hot(bank_bin(2, 1, delay=60), 32767, cols=24, rows=24, period_end=True)
    program.map_sync()
    assert flags() == [0, 0, 1, 0]
    status_reads(program)
    program.ring_sync()
    program.end()
    return program


def build_samebin():
    """Both facets of a 2 x 1 grid into one bin of macro row 0, one descriptor a period.

    The row-0 bins are the first that every drain reads. A tile_done that
    rises before the second facet's add has landed lets the drain read the
    bin short, and the missing power then shows in the next map. Each period
    follows as soon as the map before it has left: a drain that still waits
    for the map link would cover any tile_done that came early.
    """
    rng = random.Random(1212)
    program = Program("samebin", watchdog=300000)
    program.configure(standard_config(cols=2, rows=1, floor=1, weights=[255] * 64))
    program.load_slopes(sea_slopes(rng))

    def period(descriptor, bin_index, power):
        result = program.descriptor(descriptor)
        program.map_sync()
        assert result.map[bin_index] == power and sum(result.map) == power, (bin_index, power)

    # Columns 0 and 1 go to pipelines 0 and 1 of tile 0 in one cycle, with
    # different gains, so a lost add of either shows as its own value.
    program.note("both facets survive, every bin of macro row 0")
    for step in range(4):
        for bank in range(4):
            bin_index = model.drain_bin(bank, step)
            gain = rng.randint(2000, 30000)
            slope = rng.randint(-1500, 1500)
            period(Descriptor(dl0=128, dp0=bin_index * 256 + 128, g0=gain, gx=16 * slope, period_end=True),
                   bin_index, 255 * (2 * gain + slope))

    # A gain that clamps to zero is below FLOOR = 1, so column 0 is dropped
    # at the floor test and its reservation is given back at stage 6.
    program.note("column 0 dropped at the floor")
    for bank in range(4):
        bin_index = model.drain_bin(bank, 0)
        slope = rng.randint(500, 2000)
        period(Descriptor(dl0=128, dp0=bin_index * 256 + 128, g0=-100, gx=16 * slope, period_end=True),
               bin_index, 255 * (slope - 100))

    # Column 1 lands one delay bin below the map and is dropped at stage 2.
    program.note("column 1 dropped off the map")
    for bank in range(4):
        bin_index = model.drain_bin(bank, 0)
        gain = rng.randint(2000, 30000)
        period(Descriptor(dl0=128, dlx=-1024, dp0=bin_index * 256 + 128, g0=gain, period_end=True),
               bin_index, 255 * gain)

    # Maps of zeros. Each facet holds a place in its bank's queue until
    # stage 6 drops it, so only the assertions can see a tile_done that
    # rises while one is still in the pipeline.
    program.note("both facets dropped at the floor")
    for bank in range(4):
        bin_index = model.drain_bin(bank, 0)
        period(Descriptor(dl0=128, dp0=bin_index * 256 + 128, g0=-100, period_end=True), bin_index, 0)

    # Four rows give every tile one row, and the Doppler bin steps by one
    # per row. Over the four steps of macro row 0, tile t sends to bank
    # (t + g(k)) mod 4, so every tile meets every bank once.
    assert {(tile, model.owning_bank(4 * step + tile)) for tile in range(4) for step in range(4)} == \
        {(tile, bank) for tile in range(4) for bank in range(4)}
    program.note("every tile, two facets of its row into one bin")
    program.configure({model.GRID: grid(2, 4)})
    for step in range(4):
        gain = rng.randint(2000, 30000)
        slope = rng.randint(-1500, 1500)
        result = program.descriptor(Descriptor(dl0=128, dp0=4 * step * 256 + 128, dpy=1024, g0=gain,
                                               gy=16 * slope, period_end=True))
        program.map_sync()
        assert result.map[4 * step:4 * step + 4] == [2 * 255 * (gain + slope * row) for row in range(4)]
        assert sum(result.map[4 * step:4 * step + 4]) == sum(result.map)
    program.read(model.NODE_TOP, model.TOP_MAPS)
    program.ring_sync()
    program.end()
    return program


def build_seedstart(offsets=range(-40, -10)):
    """SEED0 writes to tile 0 against a descriptor that starts the engine.

    A write that tile 0 takes on its first attempt was taken idle, so it is
    performed once, within the start hold, and the descriptor draws its
    slopes from the new seed. One that was refused is taken from a resend
    after the descriptor, which then draws from the old seed. A SEED0 write
    performed again later in the handshake would restart the PRNG after the
    first facets and fit neither map.
    """
    rng = random.Random(1313)
    program = Program("seedstart", watchdog=400000)
    program.configure(standard_config(floor=1000, slope_shift=8))
    program.load_slopes(sea_slopes(rng))
    old_seed = program.engine.read(1, model.SEED0)
    for trial, offset in enumerate(offsets):
        program.note(f"SEED0 write, descriptor {offset} cycles after it")
        new_seed = rng.getrandbits(32) | 1
        descriptor = Descriptor(dl0=(4 + 2 * (trial % 60)) * 256 + 128, dp0=128, dpx=600, dpy=300, g0=1500)
        slot = program.new_slot()
        program.write(1, model.SEED0, old_seed)
        program.ring_sync()
        before = copy.deepcopy(program.engine)
        if offset < 0:
            program.write(1, model.SEED0, new_seed, slot=slot, apply=False)
            program.wait_clk(-offset)
            old_result = program.descriptor(descriptor, timed=True, apart=(0,))
        else:
            old_result = program.descriptor(descriptor, timed=True, apart=(0,))
            program.wait_clk(offset)
            program.write(1, model.SEED0, new_seed, slot=slot, apply=False, while_busy=True)
        before.write(1, model.SEED0, new_seed)
        new_result = before.descriptor(descriptor, apart=(0,))
        assert sorted(old_result.apart) != sorted(new_result.apart), offset
        program.add_part((slot, 0), old_result.apart)
        program.add_part((slot, 1), new_result.apart)
        program.engine.write(1, model.SEED0, new_seed)
        program.ring_sync()
    program.descriptor(Descriptor(dl0=127 * 256, g0=100, period_end=True))
    program.map_sync()
    program.end()
    return program


def build_weightread(trials=4, reads=6):
    """Weight table reads against the facets of pipeline 0.

    A weight read goes through the weight table's port 0, which pipeline 0
    uses for its lookups, so a busy tile must refuse it. Every facet of the
    64 x 64 grid lands on the map and above FLOOR, and the weight tables are
    random, so a facet that took the entry at a read's address shows as a
    wrong bin. The same reads are then sent again with the engine idle.
    """
    rng = random.Random(1414)
    program = Program("weightread", watchdog=200000)
    program.configure(standard_config(cols=64, rows=64, floor=0, slope_shift=12))
    program.load_slopes(sea_slopes(rng))
    program.ring_gap(1)
    for trial in range(trials):
        program.note(f"weight reads against a busy engine, trial {trial}")
        for node in range(1, 5):
            for index in range(64):
                program.write(node, model.WEIGHT_BASE + index, rng.randint(0, 255))
        program.configure({model.SEED0: rng.getrandbits(32) | 1, model.SEED1: rng.getrandbits(32) | 1})
        # Required slopes near zero spread the lookups over the whole table.
        descriptor = Descriptor(dlx=1024, dly=1024, dpx=205, rx0=rng.randint(-300, 300),
                                ry0=rng.randint(-300, 300), g0=rng.randint(1000, 30000), period_end=True)
        survivors = program.engine.survivors
        program.descriptor(descriptor)
        assert program.engine.survivors - survivors == 64 * 64

        # With every facet a survivor the four banks add one contribution a
        # cycle each, so the tiles stay busy for about 1,050 cycles. The
        # sixth read is taken about 500 cycles after they turn busy.
        program.desc_sync()
        program.wait_clk(100)
        targets = [(rng.randint(1, 4), model.WEIGHT_BASE + rng.randint(0, 63)) for _ in range(reads)]
        for node, address in targets:
            program.once(node, address, read=True, data=0, accept=0)
            program.ring_sync()
        program.map_sync()

        # with the engine idle
        for node, address in targets:
            program.read(node, address)
        program.ring_sync()
    program.end()
    return program


BUILDERS = {
    "smoke": build_smoke,
    "random": build_random,
    "bank": build_bank,
    "period": build_period,
    "ring": build_ring,
    "reset": build_reset,
    "crossing": build_crossing,
    "backpressure": build_backpressure,
    "workload": build_workload,
    "direction": build_direction,
    "saturated": build_saturated,
    "samebin": build_samebin,
    "seedstart": build_seedstart,
    "weightread": build_weightread,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=CASES)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name in arguments.names or BUILDERS:
        program = BUILDERS[name]()
        path = program.write_file(arguments.out)
        size = os.path.getsize(path)
        total += size
        print(f"{path}: {len(program.words)} words, {program.map_count} maps, {size // 1024} KiB")
    print(f"total {total // 1024} KiB")


if __name__ == "__main__":
    main()
