"""Reference model of hsr_top at the level of its ports and registers."""

import sys

# FIELD WIDTHS
PRIM_W = 352
TAG_W = 10
DEPTH_MAX = (1 << 24) - 1
EDGE_AB_W = 24
EDGE_C_W = 36
Z_GRAD_W = 28
Z0_W = 32
OFFSET_W = 11

PRIM_LAST = 10
PRIM_EMPTY = 11
PRIM_EDGE_LSB = 12
PRIM_EDGE_STEP = 84
PRIM_ZX_LSB = 264
PRIM_ZY_LSB = 292
PRIM_Z0_LSB = 320

# REGISTERS
VIEW_OFFSET0 = 0x00
VIEW_OFFSET1 = 0x01
DEPTH_FUNC = 0x02
CLEAR_DEPTH = 0x03
VISIBLE_COUNT = 0x04
COUNT_MASK = (1 << 32) - 1

REGISTER_MASKS = {
    VIEW_OFFSET0: (1 << OFFSET_W) - 1,
    VIEW_OFFSET1: (1 << OFFSET_W) - 1,
    DEPTH_FUNC: 0x7,
    CLEAR_DEPTH: DEPTH_MAX,
    VISIBLE_COUNT: COUNT_MASK,
}

REGISTER_RESETS = {
    VIEW_OFFSET0: 0,
    VIEW_OFFSET1: 0,
    DEPTH_FUNC: 1,
    CLEAR_DEPTH: DEPTH_MAX,
    VISIBLE_COUNT: 0,
}

FUNC_NEVER, FUNC_LESS, FUNC_EQUAL, FUNC_LEQUAL = 0, 1, 2, 3
FUNC_GREATER, FUNC_NOTEQUAL, FUNC_GEQUAL, FUNC_ALWAYS = 4, 5, 6, 7

DEPTH_TESTS = {
    FUNC_NEVER: lambda new, held: False,
    FUNC_LESS: lambda new, held: new < held,
    FUNC_EQUAL: lambda new, held: new == held,
    FUNC_LEQUAL: lambda new, held: new <= held,
    FUNC_GREATER: lambda new, held: new > held,
    FUNC_NOTEQUAL: lambda new, held: new != held,
    FUNC_GEQUAL: lambda new, held: new >= held,
    FUNC_ALWAYS: lambda new, held: True,
}

SIZE = 16
PIXELS = SIZE * SIZE


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def put(value, lsb, width):
    low, high = -(1 << (width - 1)), (1 << width) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {width} bits")
    return (value & ((1 << width) - 1)) << lsb


# PRIMITIVE WORD
class Primitive:
    def __init__(self, tag=0, last=False, empty=False, edges=((0, 0, 0),) * 3,
                 zx=0, zy=0, z0=0):
        self.tag = tag
        self.last = last
        self.empty = empty
        self.edges = tuple(tuple(edge) for edge in edges)
        self.zx = zx
        self.zy = zy
        self.z0 = z0

    def pack(self):
        if not 0 <= self.tag < (1 << TAG_W):
            raise ValueError(f"tag {self.tag}")
        if not 0 <= self.z0 < (1 << Z0_W):
            raise ValueError(f"Z0 {self.z0}")
        word = self.tag
        word |= int(self.last) << PRIM_LAST
        word |= int(self.empty) << PRIM_EMPTY
        for index, (a, b, c) in enumerate(self.edges):
            lsb = PRIM_EDGE_LSB + PRIM_EDGE_STEP * index
            if not -(1 << 23) <= a < (1 << 23) or not -(1 << 23) <= b < (1 << 23):
                raise ValueError(f"edge {index} gradient out of range")
            if not -(1 << 35) <= c < (1 << 35):
                raise ValueError(f"edge {index} constant out of range")
            word |= put(a, lsb, EDGE_AB_W)
            word |= put(b, lsb + EDGE_AB_W, EDGE_AB_W)
            word |= put(c, lsb + 2 * EDGE_AB_W, EDGE_C_W)
        for value in (self.zx, self.zy):
            if not -(1 << 27) <= value < (1 << 27):
                raise ValueError(f"depth gradient {value} out of range")
        word |= put(self.zx, PRIM_ZX_LSB, Z_GRAD_W)
        word |= put(self.zy, PRIM_ZY_LSB, Z_GRAD_W)
        word |= self.z0 << PRIM_Z0_LSB
        return word

    @classmethod
    def unpack(cls, word):
        edges = []
        for index in range(3):
            lsb = PRIM_EDGE_LSB + PRIM_EDGE_STEP * index
            edges.append((signed(field(word, lsb, EDGE_AB_W), EDGE_AB_W),
                          signed(field(word, lsb + EDGE_AB_W, EDGE_AB_W), EDGE_AB_W),
                          signed(field(word, lsb + 2 * EDGE_AB_W, EDGE_C_W), EDGE_C_W)))
        return cls(tag=field(word, 0, TAG_W),
                   last=bool(field(word, PRIM_LAST, 1)),
                   empty=bool(field(word, PRIM_EMPTY, 1)),
                   edges=edges,
                   zx=signed(field(word, PRIM_ZX_LSB, Z_GRAD_W), Z_GRAD_W),
                   zy=signed(field(word, PRIM_ZY_LSB, Z_GRAD_W), Z_GRAD_W),
                   z0=field(word, PRIM_Z0_LSB, Z0_W))


# COVERAGE AND DEPTH
def view_shift(registers):
    offset0 = signed(registers[VIEW_OFFSET0], OFFSET_W)
    offset1 = signed(registers[VIEW_OFFSET1], OFFSET_W)
    return offset1 - offset0


def rasterize(primitive, shift):
    """Coverage and depth of every pixel-view, indexed [view][16 * y + x]."""
    covered = [[False] * PIXELS for _ in range(2)]
    depth = [[0] * PIXELS for _ in range(2)]
    for view in range(2):
        constants = [c + (a * shift if view else 0) for a, b, c in primitive.edges]
        z_origin = primitive.z0 + (primitive.zx * shift if view else 0)
        for y in range(SIZE):
            for x in range(SIZE):
                inside = all(constant + a * x + b * y >= 0
                             for (a, b, _), constant in zip(primitive.edges, constants))
                covered[view][SIZE * y + x] = inside and not primitive.empty
                value = (z_origin + primitive.zx * x + primitive.zy * y) // 256
                depth[view][SIZE * y + x] = min(max(value, 0), DEPTH_MAX)
    return covered, depth


def quad_pixels(quad):
    """Pixel index and mask bit of each pixel-view of a quad, in mask bit order."""
    qx, qy = quad % 8, quad // 8
    views = []
    for view in range(2):
        for dy in range(2):
            for dx in range(2):
                views.append((view, SIZE * (2 * qy + dy) + 2 * qx + dx, 4 * view + 2 * dy + dx))
    return views


# UNIT
class Unit:
    def __init__(self):
        self.registers = {}
        self.dispatch = []
        self.depth_stream = []
        self.reset_core()

    def reset_core(self):
        self.registers = dict(REGISTER_RESETS)
        self.first = True
        self.sequence = 0
        self.held_depth = [[0] * PIXELS for _ in range(2)]
        self.held_tag = [[0] * PIXELS for _ in range(2)]
        self.held_covered = [[False] * PIXELS for _ in range(2)]
        self.unsent = []

    def write(self, address, data):
        if address in REGISTER_MASKS:
            self.registers[address] = data & REGISTER_MASKS[address]

    def read(self, address):
        return self.registers.get(address, 0)

    def primitive(self, word):
        primitive = Primitive.unpack(word) if isinstance(word, int) else word
        test = DEPTH_TESTS[self.registers[DEPTH_FUNC]]
        clear = self.registers[CLEAR_DEPTH]
        covered, depth = rasterize(primitive, view_shift(self.registers))

        for view in range(2):
            for pixel in range(PIXELS):
                held = clear if self.first else self.held_depth[view][pixel]
                new = depth[view][pixel]
                if covered[view][pixel] and test(new, held):
                    self.held_depth[view][pixel] = new
                    self.held_tag[view][pixel] = primitive.tag
                    self.held_covered[view][pixel] = True
                elif self.first:
                    self.held_depth[view][pixel] = clear
                    self.held_tag[view][pixel] = 0
                    self.held_covered[view][pixel] = False

        self.first = primitive.last
        if primitive.last:
            self.resolve()

    def resolve(self):
        sequence = self.sequence << 25
        for quad in range(64):
            groups = {}
            for view, pixel, bit in quad_pixels(quad):
                if self.held_covered[view][pixel]:
                    groups.setdefault(self.held_tag[view][pixel], 0)
                    groups[self.held_tag[view][pixel]] |= 1 << bit
            ordered = sorted(groups.items(), key=lambda item: (item[1] & -item[1]))
            for tag, mask in ordered:
                self.dispatch.append(sequence | tag << 14 | mask << 6 | quad)
                self.unsent.append(self.dispatch[-1])
            for view, pixel, bit in quad_pixels(quad)[:4]:
                self.depth_stream.append(self.held_depth[1][pixel] << 24 | self.held_depth[0][pixel])
        self.dispatch.append(sequence | 1 << 24)
        self.unsent.append(self.dispatch[-1])
        self.sequence = (self.sequence + 1) % 128

    # VISIBLE COUNT
    def transfer(self, load=None):
        """Transfers the oldest unsent dispatch entry. A write to the count that the core takes
        in the same cycle is given as load: the written value wins and the entry adds to it."""
        entry = self.unsent.pop(0)
        base = self.registers[VISIBLE_COUNT] if load is None else load & COUNT_MASK
        self.registers[VISIBLE_COUNT] = (base + visible_views(entry)) & COUNT_MASK
        return entry

    def transfer_all(self):
        while self.unsent:
            self.transfer()


def visible_views(entry):
    """Pixel-views that a dispatch entry adds to the count. An end marker adds none."""
    if (entry >> 24) & 1:
        return 0
    return bin((entry >> 6) & 0xFF).count("1")


def entry_fields(entry):
    return {"quad": entry & 0x3F, "mask": (entry >> 6) & 0xFF, "tag": (entry >> 14) & 0x3FF,
            "end": (entry >> 24) & 1, "sequence": entry >> 25}


# WORKED CASES
def self_test():
    unit = Unit()
    unit.write(VIEW_OFFSET0, 4)
    unit.write(VIEW_OFFSET1, -4)
    half = Primitive(tag=7, last=True, edges=((1, 0, -6), (0, 0, 0), (0, 0, 0)), z0=100 << 8)
    unit.primitive(half.pack())
    view0 = {x for x in range(16) if unit.held_covered[0][x]}
    view1 = {x for x in range(16) if unit.held_covered[1][x]}
    assert view0 == set(range(6, 16)), view0
    assert view1 == set(range(14, 16)), view1
    assert unit.read(VIEW_OFFSET1) == 0x7FC

    # tag 1023 wins in front of tag 5
    unit = Unit()
    whole = ((0, 0, 0),) * 3
    unit.primitive(Primitive(tag=5, edges=whole, z0=200 << 8).pack())
    unit.primitive(Primitive(tag=1023, last=True, edges=((1, 0, -8), (0, 0, 0), (0, 0, 0)),
                             z0=100 << 8).pack())
    first = entry_fields(unit.dispatch[0])
    assert first == {"quad": 0, "mask": 0xFF, "tag": 5, "end": 0, "sequence": 0}, first
    quad4 = [entry_fields(e) for e in unit.dispatch if entry_fields(e)["quad"] == 4]
    assert [e["tag"] for e in quad4] == [1023], quad4
    assert len(unit.dispatch) == 65 and unit.depth_stream[0] == (200 << 24 | 200)

    # empty screen tile ends with one marker and clear depth
    unit = Unit()
    unit.primitive(Primitive(last=True, empty=True).pack())
    assert unit.dispatch == [1 << 24]
    assert unit.depth_stream == [DEPTH_MAX << 24 | DEPTH_MAX] * 256

    # depth clamps at both ends and floors
    covered, depth = rasterize(Primitive(edges=whole, zx=256, z0=(1 << 32) - 1), 0)
    assert depth[0][0] == DEPTH_MAX and depth[0][1] == DEPTH_MAX
    covered, depth = rasterize(Primitive(edges=whole, zx=-1, z0=0), 0)
    assert depth[0][0] == 0 and depth[0][1] == 0

    # mixed tags in one quad are ordered by their lowest mask bit
    unit = Unit()
    unit.primitive(Primitive(tag=3, edges=whole, z0=300 << 8).pack())
    unit.primitive(Primitive(tag=9, last=True, edges=((-1, 0, 0), (0, 0, 0), (0, 0, 0)),
                             z0=100 << 8).pack())
    quad0 = [entry_fields(e) for e in unit.dispatch if entry_fields(e)["quad"] == 0][:2]
    assert [(e["tag"], e["mask"]) for e in quad0] == [(9, 0x55), (3, 0xAA)], quad0

    # visible count: wrap, a load in the cycle of a transfer, end marker, core reset
    unit = Unit()
    unit.write(VISIBLE_COUNT, 0xFFFFFF00)
    unit.primitive(Primitive(tag=2, last=True, edges=whole, z0=1 << 8).pack())
    for _ in range(32):
        unit.transfer()
    assert unit.read(VISIBLE_COUNT) == 0
    unit.transfer(load=0xFFFFFFFB)
    assert unit.read(VISIBLE_COUNT) == 3
    unit.transfer_all()
    assert unit.read(VISIBLE_COUNT) == 3 + 31 * 8
    unit.write(VISIBLE_COUNT, 0x00FFFFFE)
    unit.primitive(Primitive(tag=2, last=True, edges=((-1, 0, 0), (0, -1, 0), (0, 0, 1)),
                             z0=1 << 8).pack())
    unit.transfer_all()
    assert unit.read(VISIBLE_COUNT) == 0x01000000
    unit.reset_core()
    assert unit.read(VISIBLE_COUNT) == 0 and not unit.unsent

    # word packing is its own inverse
    sample = Primitive(tag=1023, last=True, edges=((-(1 << 23), (1 << 23) - 1, -(1 << 35)),) * 3,
                       zx=-(1 << 27), zy=(1 << 27) - 1, z0=(1 << 32) - 1)
    assert Primitive.unpack(sample.pack()).pack() == sample.pack()
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
    sys.exit(0)
