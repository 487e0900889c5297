#!/usr/bin/env python3
# ============================================================================
# dtu_model.py  -  bit-exact reference model of the depth-test unit
# ============================================================================
import struct

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
LANES          = 4
SLICES         = 4
REGIONS        = 8
TAG_MODULO     = 128
CACHE_ENTRIES  = 8
BIN_QUADS      = 2048
DEPTH_MAX      = (1 << 32) - 1
FIX_FRACTION   = 40
FIX_LIMIT      = (1 << 47) - 1

KIND_QUAD      = 0
KIND_PRIM_END  = 1
KIND_BIN_END   = 2
KIND_MALFORMED = 3

FUNC_NEVER, FUNC_LESS, FUNC_EQUAL, FUNC_LESS_EQUAL = 0, 1, 2, 3
FUNC_GREATER, FUNC_NOT_EQUAL, FUNC_GREATER_EQUAL, FUNC_ALWAYS = 4, 5, 6, 7


# ----------------------------------------------------------------------------
# Storage mapping
# ----------------------------------------------------------------------------
def bit(value, index):
    return (value >> index) & 1


def slice_of(qx, qy):
    return ((bit(qy, 0) ^ bit(qx, 1)) << 1) | (bit(qx, 0) ^ bit(qy, 1))


def bank_of(qx, qy):
    return bit(qx, 1) ^ bit(qy, 1) ^ bit(qx, 2) ^ bit(qy, 2)


def word_of(qx, qy):
    return ((qy >> 1) << 4) | (qx >> 2)


def tile_of(qx, qy):
    return ((qy >> 3) << 3) | (qx >> 3)


def quad_index(qx, qy):
    return (qy << 6) | qx


# ----------------------------------------------------------------------------
# Fixed-point conversion
# ----------------------------------------------------------------------------
def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def fix(bits):
    sign = bit(bits, 31)
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction != 0:
            return 0
        return -FIX_LIMIT if sign else FIX_LIMIT

    # magnitude is mantissa * 2^scale, scaled by 2^40 before rounding
    if exponent == 0:
        mantissa = fraction
        scale = -149
    else:
        mantissa = fraction | (1 << 23)
        scale = exponent - 150
    shift = scale + FIX_FRACTION
    if shift >= 0:
        magnitude = mantissa << shift
    else:
        magnitude = (mantissa + (1 << (-shift - 1))) >> (-shift)
    magnitude = min(magnitude, FIX_LIMIT)
    return -magnitude if sign else magnitude


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
class Config:
    def __init__(self, density=None, origin_x=None, origin_y=None,
                 clear_depth=DEPTH_MAX, threshold=0x3FF):
        self.density = list(density) if density else [0] * REGIONS
        self.origin_x = list(origin_x) if origin_x else [0] * REGIONS
        self.origin_y = list(origin_y) if origin_y else [0] * REGIONS
        self.clear_depth = clear_depth
        self.threshold = threshold

    def copy(self):
        return Config(self.density, self.origin_x, self.origin_y,
                      self.clear_depth, self.threshold)

    def density_word(self):
        word = 0
        for region in range(REGIONS):
            word |= (self.density[region] & 3) << (2 * region)
        return word

    def origin_word(self, region):
        return ((self.origin_y[region] & 0xFFFF) << 16) | (self.origin_x[region] & 0xFFFF)


# ----------------------------------------------------------------------------
# Primitive and plane words
# ----------------------------------------------------------------------------
def primitive_word(a_bits, b_bits, c_bits, regions, function, write, kind=0):
    return (a_bits | (b_bits << 32) | (c_bits << 64) | ((regions & 0xFF) << 96)
            | ((function & 7) << 104) | ((write & 1) << 107) | ((kind & 1) << 108))


def bin_end_primitive():
    return 1 << 108


def primitive_kind(word):
    return bit(word, 108)


class Plane:
    def __init__(self, c, a, b, function, write, last):
        self.c = c
        self.a = a
        self.b = b
        self.function = function
        self.write = write
        self.last = last

    def word(self):
        return ((self.c & ((1 << 43) - 1)) | ((self.a & ((1 << 40) - 1)) << 43)
                | ((self.b & ((1 << 40) - 1)) << 83) | (self.function << 123)
                | (self.write << 126) | (self.last << 127))


def convert(word, config):
    a = fix(word & 0xFFFFFFFF)
    b = fix((word >> 32) & 0xFFFFFFFF)
    c = fix((word >> 64) & 0xFFFFFFFF)
    regions = (word >> 96) & 0xFF
    function = (word >> 104) & 7
    write = bit(word, 107)
    selected = [region for region in range(REGIONS) if bit(regions, region)]
    planes = []
    for position, region in enumerate(selected):
        density = min(config.density[region], 2)
        origin_x = to_signed(config.origin_x[region], 16)
        origin_y = to_signed(config.origin_y[region], 16)
        planes.append(Plane(
            saturate(c + a * origin_x + b * origin_y, 43),
            saturate(a << density, 40),
            saturate(b << density, 40),
            function, write, int(position == len(selected) - 1)))
    return planes


def sample_depth(plane, sx, sy):
    value = plane.c + plane.a * sx + plane.b * sy
    depth = (value + 128) >> 8
    return max(0, min(DEPTH_MAX, depth))


# Hierarchical-Z shortcut against tile bounds held as their upper 16 bits: the
# minimum reads with zeros below them, the maximum with ones.
def shortcut(function, mask, depths, minimum, maximum):
    low = minimum << 16
    high = (maximum << 16) | 0xFFFF
    fails = {
        FUNC_LESS:          lambda new: new >= high,
        FUNC_LESS_EQUAL:    lambda new: new > high,
        FUNC_GREATER:       lambda new: new <= low,
        FUNC_GREATER_EQUAL: lambda new: new < low,
    }
    passes = {
        FUNC_LESS:          lambda new: new < low,
        FUNC_LESS_EQUAL:    lambda new: new <= low,
        FUNC_GREATER:       lambda new: new > high,
        FUNC_GREATER_EQUAL: lambda new: new >= high,
    }
    if function not in fails:
        return None
    if all(fails[function](depths[sample]) for sample in range(4) if bit(mask, sample)):
        return "reject"
    if mask == 0xF and all(passes[function](new) for new in depths):
        return "accept"
    return None


def depth_passes(function, new, stored):
    return {
        FUNC_NEVER:         False,
        FUNC_LESS:          new < stored,
        FUNC_EQUAL:         new == stored,
        FUNC_LESS_EQUAL:    new <= stored,
        FUNC_GREATER:       new > stored,
        FUNC_NOT_EQUAL:     new != stored,
        FUNC_GREATER_EQUAL: new >= stored,
        FUNC_ALWAYS:        True,
    }[function]


# ----------------------------------------------------------------------------
# Lane and coverage words
# ----------------------------------------------------------------------------
def lane_word(kind=KIND_QUAD, qx=0, qy=0, mask=0, tag=0, split=0, tag2=0,
              mask2=0, last=0, end_tag=0, reserved=0):
    return ((kind & 3) | ((qx & 63) << 2) | ((qy & 31) << 8) | ((mask & 15) << 13)
            | ((tag & 127) << 17) | ((split & 1) << 24) | ((tag2 & 127) << 25)
            | ((mask2 & 15) << 32) | ((last & 1) << 36) | ((end_tag & 127) << 37)
            | ((reserved & 15) << 44))


def lane_fields(word):
    return {
        "kind": word & 3,
        "qx": (word >> 2) & 63,
        "qy": (word >> 8) & 31,
        "mask": (word >> 13) & 15,
        "tag": (word >> 17) & 127,
        "split": bit(word, 24),
        "tag2": (word >> 25) & 127,
        "mask2": (word >> 32) & 15,
        "last": bit(word, 36),
        "end_tag": (word >> 37) & 127,
    }


def coverage_word(kind, qx=0, qy=0, passed=0, tag=0, last=0):
    return ((kind & 1) | ((qx & 63) << 1) | ((qy & 31) << 7) | ((passed & 15) << 12)
            | ((tag & 127) << 16) | ((last & 1) << 23))


# ----------------------------------------------------------------------------
# Depth unit
# ----------------------------------------------------------------------------
class ModelError(Exception):
    pass


class Segment:
    """Traffic between two core resets: primitives, beats and one configuration per bin."""

    def __init__(self, primitives, beats, configs):
        self.primitives = primitives
        self.beats = beats
        self.configs = configs


class Result:
    def __init__(self):
        self.coverage = [[] for _ in range(LANES)]
        self.resolves = []
        self.planes = []
        self.quads = 0
        self.accesses = 0
        self.errors = 0
        self.bins = 0
        self.first_touches = 0
        self.reads = 0
        self.slice_quads = [0] * SLICES
        self.bank_accesses = [[0, 0] for _ in range(SLICES)]


def expand_planes(primitives, configs):
    planes = []
    bin_index = 0
    for word in primitives:
        if primitive_kind(word):
            bin_index += 1
            continue
        planes.extend(convert(word, configs[min(bin_index, len(configs) - 1)]))
    return planes


def resolve_tag(retired, tag):
    return retired + 1 + ((tag - retired - 1) % TAG_MODULO)


def run(segment):
    result = Result()
    planes = expand_planes(segment.primitives, segment.configs)
    result.planes = planes
    depth = [0] * BIN_QUADS
    cleared = [True] * BIN_QUADS
    touched = [False] * BIN_QUADS
    unwritten = [True] * BIN_QUADS
    bounds = {}
    previous = [None] * SLICES
    retired = -1
    bin_index = 0

    def plane_for(tag, where):
        sequence = resolve_tag(retired, tag)
        if sequence > retired + CACHE_ENTRIES:
            raise ModelError("%s: tag %d beyond the plane window" % (where, tag))
        if sequence >= len(planes):
            raise ModelError("%s: tag %d has no plane" % (where, tag))
        return planes[sequence]

    def retire(tag, where):
        nonlocal retired
        sequence = resolve_tag(retired, tag)
        if sequence >= len(planes):
            raise ModelError("%s: end tag %d has no plane" % (where, tag))
        retired = sequence

    def access(plane, mask, qx, qy, stored):
        passed = 0
        new_word = list(stored)
        for sample in range(4):
            if not bit(mask, sample):
                continue
            sx = 2 * qx + (sample & 1)
            sy = 2 * qy + (sample >> 1)
            new = sample_depth(plane, sx, sy)
            if depth_passes(plane.function, new, stored[sample]):
                passed |= 1 << sample
                if plane.write:
                    new_word[sample] = new
        return passed, new_word

    # Exact only while no other access to the tile is in flight, which never
    # holds for the second half of a boundary quad.
    def count_read(plane, mask, qx, qy, passed, clear_depth, alone):
        owner = slice_of(qx, qy)
        index = quad_index(qx, qy)
        key = (owner, tile_of(qx, qy))
        depths = [sample_depth(plane, 2 * qx + (sample & 1), 2 * qy + (sample >> 1))
                  for sample in range(4)]
        minimum, maximum = bounds.get(key, (clear_depth >> 16, clear_depth >> 16))
        decision = shortcut(plane.function, mask, depths, minimum, maximum) if alone else None
        repeat = previous[owner] == (index, True)
        if not (unwritten[index] or decision or repeat):
            result.reads += 1
        produced = unwritten[index] or decision is None or (decision == "accept" and plane.write)
        previous[owner] = (index, produced)
        if plane.write:
            unwritten[index] = False
            if passed:
                masked = [depths[sample] >> 16 for sample in range(4) if bit(mask, sample)]
                bounds[key] = (min([minimum] + masked), max([maximum] + masked))

    for beat_number, beat in enumerate(segment.beats):
        for lane, word in beat:
            fields = lane_fields(word)
            kind = fields["kind"]
            where = "beat %d lane %d" % (beat_number, lane)
            clear_depth = segment.configs[min(bin_index, len(segment.configs) - 1)].clear_depth
            if kind == KIND_MALFORMED:
                result.errors += 1
                continue
            if kind == KIND_PRIM_END:
                retire(fields["end_tag"], where)
                continue
            if kind == KIND_BIN_END:
                words = []
                for index in range(BIN_QUADS):
                    samples = [clear_depth] * 4 if cleared[index] else depth[index]
                    value = 0
                    for sample in range(4):
                        value |= samples[sample] << (32 * sample)
                    words.append(value)
                result.resolves.append(words)
                result.bins += 1
                depth = [0] * BIN_QUADS
                cleared = [True] * BIN_QUADS
                touched = [False] * BIN_QUADS
                unwritten = [True] * BIN_QUADS
                bounds = {}
                previous = [None] * SLICES
                result.coverage[lane].append(coverage_word(1))
                bin_index += 1
                continue

            qx, qy = fields["qx"], fields["qy"]
            index = quad_index(qx, qy)
            stored = [clear_depth] * 4 if cleared[index] else list(depth[index])
            plane = plane_for(fields["tag"], where)
            passed, new_word = access(plane, fields["mask"], qx, qy, stored)
            count_read(plane, fields["mask"], qx, qy, passed, clear_depth, True)
            result.quads += 1
            result.accesses += 1
            if not touched[index]:
                touched[index] = True
                result.first_touches += 1
            owner = slice_of(qx, qy)
            result.slice_quads[owner] += 1
            result.bank_accesses[owner][bank_of(qx, qy)] += 1
            if fields["split"]:
                second = plane_for(fields["tag2"], where)
                second_passed, new_word = access(second, fields["mask2"], qx, qy, new_word)
                count_read(second, fields["mask2"], qx, qy, second_passed, clear_depth, False)
                passed |= second_passed
                result.accesses += 1
                result.bank_accesses[owner][bank_of(qx, qy)] += 1
            if new_word != stored:
                depth[index] = new_word
                cleared[index] = False
            result.coverage[lane].append(
                coverage_word(0, qx, qy, passed, fields["tag"], fields["last"]))
            if fields["last"]:
                retire(fields["end_tag"], where)
    return result


# ----------------------------------------------------------------------------
# Known values
# ----------------------------------------------------------------------------
def self_check():
    assert fix(float_bits(1.0)) == 1 << 40
    assert fix(float_bits(-0.5)) == -(1 << 39)
    assert fix(float_bits(2.0 ** -41)) == 1
    assert fix(float_bits(2.0 ** -42)) == 0
    assert fix(float_bits(-(2.0 ** -41))) == -1
    assert fix(float_bits(1e30)) == FIX_LIMIT
    assert fix(0xFF800000) == -FIX_LIMIT
    assert fix(0x7FC00000) == 0
    assert fix(0x00000001) == 0
    assert fix(float_bits(-0.0)) == 0
    assert saturate(1 << 45, 43) == (1 << 42) - 1
    assert saturate(-(1 << 45), 40) == -(1 << 39)
    config = Config(density=[3] + [0] * 7, origin_x=[0xFFFF] + [0] * 7, origin_y=[2] + [0] * 7)
    plane = convert(primitive_word(float_bits(2.0 ** -4), float_bits(2.0 ** -5), float_bits(0.25),
                                   1, 1, 1), config)[0]
    assert plane.a == 1 << 38 and plane.b == 1 << 37 and plane.c == 1 << 38
    plane = convert(primitive_word(float_bits(1.0), float_bits(-1.0), 0, 1, 1, 1), config)[0]
    assert plane.a == (1 << 39) - 1 and plane.b == -(1 << 39)
    assert sample_depth(Plane(1 << 39, 0, 0, 0, 0, 0), 0, 0) == 1 << 31
    assert sample_depth(Plane(-1, 0, 0, 0, 0, 0), 0, 0) == 0
    assert sample_depth(Plane((1 << 42) - 1, 0, 0, 0, 0, 0), 5, 5) == DEPTH_MAX
    assert sample_depth(Plane(127, 0, 0, 0, 0, 0), 0, 0) == 0
    assert sample_depth(Plane(128, 0, 0, 0, 0, 0), 0, 0) == 1
    assert slice_of(1, 0) == 1 and slice_of(0, 1) == 2 and slice_of(2, 2) == 3
    assert bank_of(2, 0) == 1 and bank_of(6, 0) == 0 and word_of(63, 31) == 255
    print("dtu_model: known values agree")


if __name__ == "__main__":
    self_check()
