import random
import unittest

from pmd_model import (Engine, OWNED_NODES, Pair, PeriodicGrid, Record, charge_velocity,
                       corner_weights, node_address, saturate, to_signed)


def owned_record(generator, brick=None):
    return Record(brick=generator.randrange(8) if brick is None else brick,
                  cell_x=generator.randrange(7), cell_y=generator.randrange(7),
                  cell_z=generator.randrange(3),
                  offset_x=generator.randrange(1024), offset_y=generator.randrange(1024),
                  offset_z=generator.randrange(1024),
                  q=generator.randrange(-32768, 32768), vx=generator.randrange(-32768, 32768),
                  vy=generator.randrange(-32768, 32768), vz=generator.randrange(-32768, 32768),
                  reserved=generator.randrange(128))


class Rounding(unittest.TestCase):

    def test_weight_of_one(self):
        self.assertEqual(corner_weights(0, 0, 0), [32768, 0, 0, 0, 0, 0, 0, 0])

    def test_weights_at_1023(self):
        weights = corner_weights(1023, 1023, 1023)
        self.assertEqual(weights[7], (32736 ** 3 + (1 << 29)) >> 30)
        self.assertEqual(weights[0], 0)

    def test_weight_tie_rounds_up(self):
        # corner {dz=1, dy=1, dx=0}: 32768 * 512 * 32 = 2^29 exactly
        self.assertEqual(corner_weights(0, 16, 1)[6], 1)
        self.assertEqual(corner_weights(0, 15, 1)[6], 0)

    def test_weights_sum_near_one(self):
        generator = random.Random(1)
        for _ in range(2000):
            offsets = [generator.randrange(1024) for _ in range(3)]
            total = sum(corner_weights(*offsets))
            self.assertLessEqual(abs(total - 32768), 4)

    def test_charge_velocity_ties_away_from_zero(self):
        self.assertEqual(charge_velocity(1, 16384), 1)
        self.assertEqual(charge_velocity(-1, 16384), -1)
        self.assertEqual(charge_velocity(3, 16384), 2)
        self.assertEqual(charge_velocity(-3, 16384), -2)
        self.assertEqual(charge_velocity(1, 16383), 0)
        self.assertEqual(charge_velocity(-1, 16383), 0)

    def test_charge_velocity_saturation(self):
        self.assertEqual(charge_velocity(-32768, -32768), 32767)
        self.assertEqual(charge_velocity(-32768, 32767), -32767)
        self.assertEqual(charge_velocity(32767, 32767), 32766)
        saturating = [(q, v) for q in (-32768, -32767, 32767) for v in (-32768, -32767, 32767)
                      if abs((abs(q * v) + (1 << 14)) >> 15) > 32767]
        self.assertEqual(saturating, [(-32768, -32768)])

    def test_saturate(self):
        self.assertEqual(saturate(1 << 33, 32), (1 << 31) - 1)
        self.assertEqual(saturate(-(1 << 33), 32), -(1 << 31))

    def test_record_round_trip(self):
        generator = random.Random(2)
        for _ in range(200):
            record = owned_record(generator)
            self.assertEqual(Record.unpack(record.pack()), record)
        self.assertEqual(to_signed(0x8000, 16), -32768)


class GhostSum(unittest.TestCase):

    def test_corner_record_reaches_far_brick(self):
        engine = Engine()
        record = Record(brick=0, cell_x=6, cell_y=6, cell_z=2, offset_x=1023, offset_y=1023,
                        offset_z=1023, q=1000, vx=0, vy=0, vz=0)
        engine.deposit(record)
        weights = corner_weights(1023, 1023, 1023)
        self.assertEqual(engine.grid[0][node_address(7, 7, 3)][0], weights[7] * 1000)
        engine.ghost_sum()
        self.assertEqual(engine.grid[7][node_address(0, 0, 0)][0], weights[7] * 1000)
        self.assertEqual(engine.grid[1][node_address(0, 6, 2)][0], weights[1] * 1000)
        self.assertEqual(engine.grid[3][node_address(0, 0, 2)][0], weights[3] * 1000)
        for brick in range(8):
            for address in range(256):
                x, y, z = address & 7, (address >> 3) & 7, address >> 6
                if x == 7 or y == 7 or z == 3:
                    self.assertEqual(engine.grid[brick][address], [0, 0, 0, 0])

    def test_matches_periodic_grid(self):
        generator = random.Random(3)
        engine = Engine()
        reference = PeriodicGrid()
        for _ in range(600):
            record = owned_record(generator)
            engine.deposit(record)
            reference.deposit(record)
        engine.ghost_sum()
        for brick in range(8):
            for node in OWNED_NODES:
                self.assertEqual(engine.grid[brick][node_address(*node)], reference.brick_word(brick, node))

    def test_ghost_plane_record_dropped(self):
        engine = Engine()
        record = Record(brick=3, cell_x=7, cell_y=0, cell_z=0, offset_x=0, offset_y=0, offset_z=0,
                        q=5, vx=0, vy=0, vz=0)
        pair = Pair(data0=record.pack(), keep=1, last=True)
        self.assertEqual(engine.deposit_pass([pair]), 1)
        self.assertTrue(all(word == [0, 0, 0, 0] for bank in engine.grid for word in bank))


class Passes(unittest.TestCase):

    def test_two_deposits_equal_one(self):
        generator = random.Random(4)
        first = [owned_record(generator) for _ in range(100)]
        second = [owned_record(generator) for _ in range(100)]

        def pairs_of(records):
            pairs = [Pair(data0=record.pack(), keep=1) for record in records]
            pairs[-1].last = True
            return pairs

        split = Engine()
        split.deposit_pass(pairs_of(first))
        split.deposit_pass(pairs_of(second))
        joined = Engine()
        joined.deposit_pass(pairs_of(second + first))
        self.assertEqual(split.readout_pass(2), joined.readout_pass(2))

    def test_readout_clears_and_copies_charge(self):
        generator = random.Random(5)
        engine = Engine()
        pairs = [Pair(data0=owned_record(generator).pack(), keep=1) for _ in range(50)]
        pairs[-1].last = True
        engine.deposit_pass(pairs)
        words = engine.readout_pass(0)
        self.assertTrue(all(word == [0, 0, 0, 0] for bank in engine.grid for word in bank))
        node = OWNED_NODES[10]
        rho = to_signed(words[10 * 8 + 4], 32)
        self.assertEqual(engine.previous[4][node_address(*node)], rho)
        second = engine.readout_pass(0)
        charges = [to_signed(words[index * 8 + 4], 32) for index in range(147)]
        self.assertEqual(to_signed(second[1176 + 4], 64), -sum(charges))

    def test_residual_periodic(self):
        generator = random.Random(6)
        engine = Engine()
        reference = PeriodicGrid()
        records = [owned_record(generator) for _ in range(300)]
        pairs = [Pair(data0=record.pack(), keep=1) for record in records]
        pairs[-1].last = True
        for record in records:
            reference.deposit(record)
        engine.deposit_pass(pairs)
        shift = 3
        words = engine.readout_pass(shift)
        for brick in range(8):
            values = []
            for x, y, z in OWNED_NODES:
                gx = (brick & 1) * 7 + x
                gy = ((brick >> 1) & 1) * 7 + y
                gz = (brick >> 2) * 3 + z
                here = reference.words[(gx, gy, gz)]
                divergence = (reference.words[((gx + 1) % 14, gy, gz)][1] - here[1]
                              + reference.words[(gx, (gy + 1) % 14, gz)][2] - here[2]
                              + reference.words[(gx, gy, (gz + 1) % 6)][3] - here[3])
                values.append(saturate(here[0] + (divergence >> shift), 32))
            word = words[1176 + brick]
            self.assertEqual(to_signed(word, 64), sum(values))
            self.assertEqual((word >> 64) & 0xFFFFFFFF, max(abs(v) for v in values))
            self.assertEqual((word >> 96) & 7, brick)


if __name__ == "__main__":
    unittest.main()
