"""Bit-exact reference model of the Orizaba-PMD deposition engine."""

from dataclasses import dataclass

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

BRICKS = 8
BANK_WORDS = 256
READOUT_WORDS = 1184

CMD_INIT = 1
CMD_DEPOSIT = 2
CMD_READOUT = 3

OWNED_NODES = [(x, y, z) for z in range(3) for y in range(7) for x in range(7)]


def node_address(x, y, z):
    return (z << 6) | (y << 3) | x


def is_ghost(x, y, z):
    return x == 7 or y == 7 or z == 3


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return to_signed(value, 32)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# arithmetic

def axis_weights(offset):
    assert 0 <= offset < 1024
    return (32768 - 32 * offset, 32 * offset)


def corner_weights(offset_x, offset_y, offset_z):
    wx = axis_weights(offset_x)
    wy = axis_weights(offset_y)
    wz = axis_weights(offset_z)
    weights = []
    for corner in range(8):
        product = wx[corner & 1] * wy[(corner >> 1) & 1] * wz[corner >> 2]
        weights.append((product + (1 << 29)) >> 30)
    return weights


def charge_velocity(q, v):
    product = q * v
    magnitude = (abs(product) + (1 << 14)) >> 15
    rounded = magnitude if product >= 0 else -magnitude
    return saturate(rounded, 16)


# particle record

@dataclass
class Record:
    brick: int
    cell_x: int
    cell_y: int
    cell_z: int
    offset_x: int
    offset_y: int
    offset_z: int
    q: int
    vx: int
    vy: int
    vz: int
    reserved: int = 0

    def pack(self):
        word = self.brick & 7
        word |= (self.cell_x & 7) << 3
        word |= (self.cell_y & 7) << 6
        word |= (self.cell_z & 3) << 9
        word |= (self.offset_x & 0x3FF) << 11
        word |= (self.offset_y & 0x3FF) << 21
        word |= (self.offset_z & 0x3FF) << 31
        word |= (self.q & 0xFFFF) << 41
        word |= (self.vx & 0xFFFF) << 57
        word |= (self.vy & 0xFFFF) << 73
        word |= (self.vz & 0xFFFF) << 89
        word |= (self.reserved & 0x7F) << 105
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            brick=word & 7,
            cell_x=(word >> 3) & 7,
            cell_y=(word >> 6) & 7,
            cell_z=(word >> 9) & 3,
            offset_x=(word >> 11) & 0x3FF,
            offset_y=(word >> 21) & 0x3FF,
            offset_z=(word >> 31) & 0x3FF,
            q=to_signed(word >> 41, 16),
            vx=to_signed(word >> 57, 16),
            vy=to_signed(word >> 73, 16),
            vz=to_signed(word >> 89, 16),
            reserved=(word >> 105) & 0x7F,
        )

    def in_ghost_plane(self):
        return is_ghost(self.cell_x, self.cell_y, self.cell_z)

    def cell_index(self):
        return (self.cell_z << 6) | (self.cell_y << 3) | self.cell_x


@dataclass
class Pair:
    """One transfer on the particle link; data0 and data1 are packed records."""
    data0: int = 0
    data1: int = 0
    keep: int = 0
    last: bool = False

    def pack(self):
        return self.data0 | (self.data1 << 112) | (self.keep << 224) | (int(self.last) << 226)

    def records(self):
        held = []
        if self.keep & 1:
            held.append(Record.unpack(self.data0))
        if self.keep & 2:
            held.append(Record.unpack(self.data1))
        return held


def pack_grid_word(rho, jx, jy, jz):
    return ((rho & MASK32) | ((jx & MASK32) << 32)
            | ((jy & MASK32) << 64) | ((jz & MASK32) << 96))


def pack_residual_word(brick, total, largest):
    return (total & MASK64) | ((largest & MASK32) << 64) | ((brick & 7) << 96)


# engine

class Engine:
    """Brick banks, previous-charge banks and the pass sequence."""

    def __init__(self):
        self.grid = [[[0, 0, 0, 0] for _ in range(BANK_WORDS)] for _ in range(BRICKS)]
        self.previous = [[0] * BANK_WORDS for _ in range(BRICKS)]
        self.dropped = 0
        self.shift = 0
        self.residuals = {}

    # passes

    def init(self):
        for brick in range(BRICKS):
            for address in range(BANK_WORDS):
                self.grid[brick][address] = [0, 0, 0, 0]
                self.previous[brick][address] = 0

    def deposit_pass(self, pairs):
        """Runs one deposit pass on pairs up to and including the one flagged last."""
        dropped = 0
        for index, pair in enumerate(pairs):
            for record in pair.records():
                if not self.deposit(record):
                    dropped += 1
            if pair.last:
                assert index == len(pairs) - 1, "pairs after the last pair of a pass"
                break
        else:
            raise ValueError("deposit pass without a last pair")
        self.ghost_sum()
        self.dropped = min(dropped, MASK32)
        return self.dropped

    def readout_pass(self, shift):
        self.shift = shift & 0x1F
        self.ghost_fill()
        words = []
        residual = {}
        for brick in range(BRICKS):
            for node in OWNED_NODES:
                residual[(brick, node)] = self.residual(brick, node, self.shift)
        for node in OWNED_NODES:
            for brick in range(BRICKS):
                words.append(pack_grid_word(*self.grid[brick][node_address(*node)]))
        self.residuals = residual
        for brick in range(BRICKS):
            values = [residual[(brick, node)] for node in OWNED_NODES]
            total = sum(values)
            largest = max(abs(value) for value in values)
            words.append(pack_residual_word(brick, total, largest))
        for brick in range(BRICKS):
            for node in OWNED_NODES:
                address = node_address(*node)
                self.previous[brick][address] = self.grid[brick][address][0]
            for address in range(BANK_WORDS):
                self.grid[brick][address] = [0, 0, 0, 0]
        assert len(words) == READOUT_WORDS
        return words

    # deposit

    def deposit(self, record):
        """Adds one record at its eight corners; returns False when it is dropped."""
        if record.in_ghost_plane():
            return False
        weights = corner_weights(record.offset_x, record.offset_y, record.offset_z)
        values = (record.q,
                  charge_velocity(record.q, record.vx),
                  charge_velocity(record.q, record.vy),
                  charge_velocity(record.q, record.vz))
        bank = self.grid[record.brick]
        for corner in range(8):
            x = record.cell_x + (corner & 1)
            y = record.cell_y + ((corner >> 1) & 1)
            z = record.cell_z + (corner >> 2)
            word = bank[node_address(x, y, z)]
            for field in range(4):
                word[field] = wrap32(word[field] + weights[corner] * values[field])
        return True

    def add_word(self, brick, address, source):
        word = self.grid[brick][address]
        for field in range(4):
            word[field] = wrap32(word[field] + source[field])

    def ghost_sum(self):
        # x plane, all 32 nodes including the y and z ghost lines
        for brick in range(BRICKS):
            for z in range(4):
                for y in range(8):
                    source = node_address(7, y, z)
                    self.add_word(brick ^ 1, node_address(0, y, z), self.grid[brick][source])
                    self.grid[brick][source] = [0, 0, 0, 0]
        # y plane
        for brick in range(BRICKS):
            for z in range(4):
                for x in range(7):
                    source = node_address(x, 7, z)
                    self.add_word(brick ^ 2, node_address(x, 0, z), self.grid[brick][source])
                    self.grid[brick][source] = [0, 0, 0, 0]
        # z plane
        for brick in range(BRICKS):
            for y in range(7):
                for x in range(7):
                    source = node_address(x, y, 3)
                    self.add_word(brick ^ 4, node_address(x, y, 0), self.grid[brick][source])
                    self.grid[brick][source] = [0, 0, 0, 0]

    # readout

    def ghost_fill(self):
        for brick in range(BRICKS):
            bank = self.grid[brick]
            for z in range(3):
                for line in range(7):
                    self.grid[brick ^ 1][node_address(7, line, z)] = list(bank[node_address(0, line, z)])
                    self.grid[brick ^ 2][node_address(line, 7, z)] = list(bank[node_address(line, 0, z)])
            for y in range(7):
                for x in range(7):
                    self.grid[brick ^ 4][node_address(x, y, 3)] = list(bank[node_address(x, y, 0)])

    def residual(self, brick, node, shift):
        x, y, z = node
        bank = self.grid[brick]
        here = bank[node_address(x, y, z)]
        charge_difference = here[0] - self.previous[brick][node_address(x, y, z)]
        divergence = ((bank[node_address(x + 1, y, z)][1] - here[1])
                      + (bank[node_address(x, y + 1, z)][2] - here[2])
                      + (bank[node_address(x, y, z + 1)][3] - here[3]))
        return saturate(charge_difference + (divergence >> shift), 32)


# periodic reference, used only to check the brick and ghost model

class PeriodicGrid:
    SIZE = (14, 14, 6)

    def __init__(self):
        sx, sy, sz = self.SIZE
        self.words = {(x, y, z): [0, 0, 0, 0] for x in range(sx) for y in range(sy) for z in range(sz)}

    def deposit(self, record):
        if record.in_ghost_plane():
            return
        base = (record.brick & 1) * 7, ((record.brick >> 1) & 1) * 7, (record.brick >> 2) * 3
        weights = corner_weights(record.offset_x, record.offset_y, record.offset_z)
        values = (record.q,
                  charge_velocity(record.q, record.vx),
                  charge_velocity(record.q, record.vy),
                  charge_velocity(record.q, record.vz))
        for corner in range(8):
            key = ((base[0] + record.cell_x + (corner & 1)) % 14,
                   (base[1] + record.cell_y + ((corner >> 1) & 1)) % 14,
                   (base[2] + record.cell_z + (corner >> 2)) % 6)
            word = self.words[key]
            for field in range(4):
                word[field] = wrap32(word[field] + weights[corner] * values[field])

    def brick_word(self, brick, node):
        x, y, z = node
        key = ((brick & 1) * 7 + x, ((brick >> 1) & 1) * 7 + y, (brick >> 2) * 3 + z)
        return self.words[key]
