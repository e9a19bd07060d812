"""Unit checks of the reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsg_model as model


def hand_worked_tile():
    tile = model.Tile(0)
    tile.write(model.SLOPE_SHIFT, 7)
    tile.write(model.FLOOR, 1000)
    tile.write(model.WEIGHT_BASE + 28, 172)
    tile.write(model.SLOPE0_BASE + 33, 0xFFCE0064)
    return tile


HAND_WORKED = model.Descriptor(dl0=2688, dlx=1024, dly=512, dlq=-256,
                               dp0=896, dpx=0, dpy=2048, dpq=100,
                               rx0=80, rxx=256, ry0=-40, ryy=-128,
                               g0=1000, gx=-40, gy=24)


class Facet(unittest.TestCase):

    def test_hand_worked(self):
        # Facet (3, 2) of pipeline 0 with the state fresh from seed 1.
        # PRNG 1 -> 270369 = 0x42021, so entry 0x21 = 33: slope_x 100, slope_y -50.
        # q = 13; delay = 688128 + 262144 - 3328 = 946944, bin 14
        # doppler = 229376 + 262144 + 1300 = 492820, bin 7
        # diff_x = 6400 - 5888 = 512, qx = 4; diff_y = -3200 + 2816 = -384, qy = 3
        # weight[28] = 172; gain = 15928 >> 4 = 995; power = 171140
        tile = hand_worked_tile()
        self.assertEqual(tile.facet(HAND_WORKED, 0, 3, 2), (14 * 16 + 7, 171140))
        self.assertEqual(tile.state[0], 270369)

    def test_floor_drops(self):
        tile = hand_worked_tile()
        tile.write(model.FLOOR, 171141)
        self.assertIsNone(tile.facet(HAND_WORKED, 0, 3, 2))
        self.assertEqual(tile.state[0], 270369)

    def test_outside_map_drops_and_still_draws(self):
        tile = hand_worked_tile()
        tile.write(model.DELAY_BIN, 15 << 8)
        self.assertIsNone(tile.facet(HAND_WORKED, 0, 3, 2))
        self.assertEqual(tile.state[0], 270369)

    def test_origin_and_shift(self):
        tile = hand_worked_tile()
        # delay (946944 - (-512 << 8)) >> 17 = 1078016 >> 17 = 8
        tile.write(model.DELAY_BIN, (1 << 16) | (-512 & 0xFFFF))
        self.assertEqual(tile.facet(HAND_WORKED, 0, 3, 2), (8 * 16 + 7, 171140))

    def test_gain_clamps(self):
        tile = model.Tile(0)
        tile.write(model.WEIGHT_BASE, 1)
        low = model.Descriptor(g0=-100, gx=1000)
        high = model.Descriptor(g0=32767, gx=32767, gy=32767)
        # (-1600 + 3000) >> 4 = 87; -1600 >> 4 = -100, clamped to 0
        self.assertEqual(tile.facet(low, 0, 3, 0), (0, 87))
        self.assertEqual(tile.facet(low, 0, 0, 0), (0, 0))
        self.assertEqual(tile.facet(high, 0, 0, 0), (0, 32767))
        self.assertEqual(tile.facet(high, 0, 63, 63), (0, 65535))


class Prng(unittest.TestCase):

    def test_known_values_from_one(self):
        state = 1
        values = []
        for _ in range(5):
            state = model.xorshift32(state)
            values.append(state)
        self.assertEqual(values, [270369, 67634689, 2647435461, 307599695, 2398689233])

    def test_pipelines_keep_their_own_state(self):
        engine = model.Engine()
        engine.write(1, model.GRID, (0 << 8) | 2)
        engine.descriptor(model.Descriptor(period_end=True))
        # 1 x 3 grid: tile 0 row 0, pairs {0, 1} and {2}
        self.assertEqual(engine.tiles[0].state[0], model.xorshift32(model.xorshift32(1)))
        self.assertEqual(engine.tiles[0].state[1], model.xorshift32(2))
        self.assertEqual(engine.tiles[1].state, [1, 2])

    def test_seed_write_reloads(self):
        engine = model.Engine()
        engine.descriptor(model.Descriptor())
        engine.write(7, model.SEED1, 0x1234)
        self.assertEqual(engine.tiles[3].state[1], 0x1234)
        engine.reset_core()
        self.assertEqual(engine.tiles[3].state, [1, 2])


class Order(unittest.TestCase):

    def test_tile_one_of_seven_columns(self):
        tile = model.Tile(1)
        tile.write(model.GRID, (5 << 8) | 6)
        order = list(tile.facet_order())
        self.assertEqual(order[:7], [(0, 2, 1), (1, 3, 1), (0, 4, 1), (1, 5, 1),
                                     (0, 6, 1), (0, 0, 1), (1, 1, 1)])
        self.assertEqual(order[7], (0, 2, 5))
        self.assertEqual(len(order), 14)

    def test_single_pipeline(self):
        tile = model.Tile(0, pipes=1)
        tile.write(model.GRID, 3)
        self.assertEqual(list(tile.facet_order()), [(0, 0, 0), (0, 1, 0), (0, 2, 0), (0, 3, 0)])
        tile.write(model.SEED1, 5)
        self.assertEqual(tile.read(model.SEED1), 0)


class Banks(unittest.TestCase):

    def test_rotation_formula(self):
        # bin 231 is delay 14, Doppler 7: k = 57, g = 3 + 1, bank (3 + 0) mod 4
        self.assertEqual([model.bank_rotation(index) for index in (0, 1, 2, 4, 32, 57)], [0, 3, 2, 2, 1, 0])
        self.assertEqual(model.owning_bank(231), 3)

    def test_one_to_one(self):
        for step in range(512):
            banks = sorted(model.owning_bank(4 * step + lane) for lane in range(4))
            self.assertEqual(banks, [0, 1, 2, 3])

    def test_drain_covers_every_bin_once(self):
        seen = [0] * model.BINS
        for step in range(512):
            for bank in range(4):
                bin_index = model.drain_bin(bank, step)
                self.assertEqual(bin_index >> 2, step)
                self.assertEqual(model.owning_bank(bin_index), bank)
                seen[bin_index] += 1
        self.assertEqual(seen, [1] * model.BINS)

    def test_delay_axis_spread(self):
        for delay in range(128 - 15):
            for doppler in range(16):
                banks = [model.owning_bank(16 * (delay + n) + doppler) for n in range(16)]
                self.assertEqual(sorted(banks), [bank for bank in range(4) for _ in range(4)])

    def test_two_to_one_spreads(self):
        # 64 x 64 grid, dl0 = 64 bins, dpx = +1/4 bin per facet, dlx = -1/2 or
        # +1/2 bin per facet: the former rule gave one bank 48 or 32 of a row.
        for dlx in (-512, 512):
            tile = model.Tile(0)
            descriptor = model.Descriptor(dl0=64 * 256, dlx=dlx, dpx=256)
            per_bank = [0] * 4
            for x in range(64):
                bin_index, _ = tile.facet(descriptor, 0, x, 0)
                per_bank[model.owning_bank(bin_index)] += 1
            self.assertLessEqual(max(per_bank), 18, per_bank)


class Saturation(unittest.TestCase):

    def test_hot_bin_saturates(self):
        engine = model.Engine()
        engine.write(7, model.GRID, (63 << 8) | 63)
        engine.write(7, model.WEIGHT_BASE, 255)
        bins = engine.descriptor(model.Descriptor(dl0=256, g0=32767, period_end=True)).map
        self.assertEqual(bins[16], 0xFFFFFFFF)
        self.assertEqual(sum(1 for value in bins if value), 1)

    def test_just_below_limit(self):
        engine = model.Engine()
        engine.write(7, model.GRID, (3 << 8) | 3)
        engine.write(7, model.WEIGHT_BASE, 255)
        bins = engine.descriptor(model.Descriptor(g0=32767, period_end=True)).map
        self.assertEqual(bins[0], 16 * 32767 * 255)

    def test_sum_stops_at_limit(self):
        engine = model.Engine()
        engine.bins[5] = 0xFFFFFF00
        engine.write(7, model.GRID, 0)
        engine.write(7, model.WEIGHT_BASE, 255)
        bins = engine.descriptor(model.Descriptor(dp0=5 * 256, g0=2, period_end=True)).map
        self.assertEqual(bins[5], 0xFFFFFFFF)


def bank_bin(bank, half, delay=20):
    """The first bin of a delay row that the bank holds in the given half of a macro row."""
    for doppler in range(16):
        bin_index = 16 * delay + doppler
        if model.owning_bank(bin_index) == bank and (bin_index >> 3) & 1 == half:
            return bin_index
    raise ValueError("no such bin")


def hot_engine(pipes=2):
    """Every facet at weight 255 whatever its slopes, and every facet of a descriptor in one bin."""
    engine = model.Engine(pipes)
    engine.write(7, model.FLOOR, 0)
    engine.write(7, model.SLOPE_SHIFT, 31)
    engine.write(7, model.WEIGHT_BASE, 255)
    return engine


def hot(engine, bin_index, gain, cols=1, rows=1, period_end=False):
    engine.write(7, model.GRID, ((rows - 1) << 8) | (cols - 1))
    return engine.descriptor(model.Descriptor(dl0=(bin_index >> 4) * 256 + 128, dp0=(bin_index & 15) * 256 + 128,
                                              g0=gain, period_end=period_end))


def flags(engine):
    return [engine.read(node, model.TILE_STATUS) >> 3 for node in range(1, 5)]


class SaturationFlag(unittest.TestCase):

    def test_clear_after_reset(self):
        engine = model.Engine()
        self.assertEqual([engine.read(node, model.TILE_STATUS) for node in range(1, 5)], [0] * 4)
        self.assertEqual(engine.timed_bits(1, model.TILE_STATUS), 0x7)
        self.assertEqual(engine.timed_bits(0, model.TOP_STATUS), 0)

    def test_exact_limit_is_no_clamp(self):
        # 514 facets of 32767 * 255 and one of 771 * 255 make exactly 2^32 - 1
        for pipes in (1, 2):
            engine = hot_engine(pipes)
            target = bank_bin(2, 0)
            hot(engine, target, 32767, cols=64, rows=8)
            hot(engine, target, 32767, cols=2)
            hot(engine, target, 771)
            self.assertEqual(engine.bins[target], model.BIN_MAX)
            hot(engine, target, 0)
            self.assertEqual(flags(engine), [0, 0, 0, 0])
            hot(engine, target, 1)
            self.assertEqual(engine.bins[target], model.BIN_MAX)
            self.assertEqual(flags(engine), [0, 0, 1, 0])

    def test_either_half_sets_owning_tile(self):
        for bank in range(4):
            for half in (0, 1):
                engine = hot_engine()
                hot(engine, bank_bin(bank, half), 32767, cols=24, rows=24)
                expected = [0] * 4
                expected[bank] = 1
                self.assertEqual(flags(engine), expected, (bank, half))

    def test_other_half_at_limit_is_no_clamp(self):
        engine = hot_engine()
        target = bank_bin(1, 0)
        partner = model.drain_bin(1, (target >> 2) ^ 2)
        self.assertEqual(model.owning_bank(partner), 1)
        engine.bins[target] = model.BIN_MAX
        hot(engine, partner, 1000)
        self.assertEqual(flags(engine), [0, 0, 0, 0])

    def test_write_one_to_clear(self):
        engine = hot_engine()
        hot(engine, bank_bin(0, 0), 32767, cols=24, rows=24)
        hot(engine, bank_bin(3, 1), 32767, cols=24, rows=24)
        engine.write(1, model.TILE_STATUS, 0)
        engine.write(1, model.TILE_STATUS, 0xFFFFFFF7)
        engine.write(1, 0x403, 0xFFFFFFFF)
        engine.write(1, model.SLOPE_SHIFT, 31)
        engine.write(4, model.TILE_STATUS, 0x8)
        self.assertEqual(flags(engine), [1, 0, 0, 0])
        engine.write(1, model.TILE_STATUS, 0x8)
        self.assertEqual(flags(engine), [0, 0, 0, 0])

    def test_all_tiles_clear(self):
        engine = hot_engine()
        for bank in range(4):
            hot(engine, bank_bin(bank, bank & 1), 32767, cols=24, rows=24)
        self.assertEqual(flags(engine), [1, 1, 1, 1])
        engine.write(7, model.TILE_STATUS, 0x7)
        self.assertEqual(flags(engine), [1, 1, 1, 1])
        engine.write(7, model.TILE_STATUS, 0x8)
        self.assertEqual(flags(engine), [0, 0, 0, 0])

    def test_clamp_wins_over_clear_in_one_cycle(self):
        tile = model.Tile(0)
        tile.flag_cycle(clamped=True, cleared=True)
        self.assertTrue(tile.saturated)
        tile.flag_cycle(cleared=True)
        self.assertFalse(tile.saturated)
        tile.flag_cycle()
        self.assertFalse(tile.saturated)

    def test_held_over_period_end_and_drain(self):
        engine = hot_engine()
        target = bank_bin(2, 1)
        hot(engine, target, 32767, cols=24, rows=24)
        bins = hot(engine, bank_bin(0, 0), 100, period_end=True).map
        self.assertEqual(bins[target], model.BIN_MAX)
        self.assertEqual(engine.bins[target], 0)
        self.assertEqual(flags(engine), [0, 0, 1, 0])

    def test_resets(self):
        engine = hot_engine()
        hot(engine, bank_bin(1, 1), 32767, cols=24, rows=24)
        engine.reset_ring()
        self.assertEqual(flags(engine), [0, 1, 0, 0])
        engine.reset_core()
        self.assertEqual(flags(engine), [0, 0, 0, 0])

    def test_high_bits_read_zero(self):
        engine = hot_engine()
        for bank in range(4):
            hot(engine, bank_bin(bank, 0), 32767, cols=24, rows=24)
        engine.write(7, model.TILE_STATUS, 0xFFFFFFF7)
        self.assertEqual([engine.read(node, model.TILE_STATUS) for node in range(1, 5)], [0x8] * 4)

    def test_script_resets(self):
        target = bank_bin(3, 0)
        descriptor = model.Descriptor(dl0=(target >> 4) * 256 + 128, dp0=(target & 15) * 256 + 128, g0=32767)
        end = model.Descriptor(dl0=-256, period_end=True)
        beats = " ".join(f"{beat:x}" for beat in descriptor.beats())
        end_beats = " ".join(f"{beat:x}" for beat in end.beats())
        lines = ["write 7 0x003 0", "write 7 0x004 31", "write 7 0x100 255", "write 7 0x000 0x1717",
                 f"desc {beats}", "reset ring", f"desc {end_beats}",
                 "reset core", "write 7 0x100 255", f"desc {end_beats}"]
        seen = [[int(tile.saturated) for tile in engine.tiles] for _, _, engine in model.run_script(lines)]
        self.assertEqual(seen, [[0, 0, 0, 1], [0, 0, 0, 0]])


class Registers(unittest.TestCase):

    def test_widths(self):
        engine = model.Engine()
        engine.write(7, model.GRID, 0xFFFFFFFF)
        engine.write(7, model.FLOOR, 0xFFFFFFFF)
        engine.write(0, model.TOP_SCRATCH, 0xDEADBEEF)
        self.assertEqual(engine.read(2, model.GRID), 0x3F3F)
        self.assertEqual(engine.read(4, model.FLOOR), 0xFFFFFF)
        self.assertEqual(engine.read(0, model.TOP_SCRATCH), 0xDEADBEEF)
        self.assertEqual(engine.read(0, model.TOP_ID_ADDR), 0x05C47001)
        self.assertEqual(engine.read(1, 0x0FF), 0)

    def test_descriptor_round_trip(self):
        beats = HAND_WORKED.beats()
        again = model.Descriptor.from_beats(beats)
        self.assertEqual(again.beats(), beats)
        self.assertEqual(beats[0], (2688 & 0xFFFF) | (1024 << 16) | (512 << 32) | ((-256 & 0xFFFF) << 48))


if __name__ == "__main__":
    unittest.main(verbosity=1)
