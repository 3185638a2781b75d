# ============================================================================
# packets.py
# Packet encoders and field helpers for the command stream
# ============================================================================

# ----------------------------------------------------------------------------
# Packet types and registers
# ----------------------------------------------------------------------------

REG_WRITE   = 0
PATCH_LOAD  = 1
WEIGHT_LOAD = 2
EVALUATE    = 3

LOAD_TARGET  = 0
WEIGHT_INDEX = 1

# ----------------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------------


def field(data, high, low):
    return (data >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} bits")
    return value & ((1 << width) - 1)


def pack(values, width, offset=0):
    word = 0
    for index, value in enumerate(values):
        word |= unsigned(value, width) << (offset + width * index)
    return word

# ----------------------------------------------------------------------------
# Encoders
# ----------------------------------------------------------------------------


def register_write(address, value, filler=0):
    data = (address & 0xF) | ((value & 0xFFFF) << 16) | filler
    return (REG_WRITE, data)


def load_target(set_index, slot, filler=0):
    return register_write(LOAD_TARGET, (set_index << 7) | slot, filler)


def weight_index(entry, filler=0):
    return register_write(WEIGHT_INDEX, entry, filler)


def patch_beat(row_low, row_high):
    return (PATCH_LOAD, pack(row_low, 16) | pack(row_high, 16, 64))


def patch_beats(points):
    """Six beats of one patch, points[c][i][j] for coordinate, row, column."""
    beats = []
    for beat in range(6):
        coordinate = points[beat // 2]
        row = 2 * (beat % 2)
        beats.append(patch_beat(coordinate[row], coordinate[row + 1]))
    return beats


def weight_load(basis, derivative, filler=0):
    data = pack(basis, 12) | pack(derivative, 12, 48) | (filler << 96)
    return (WEIGHT_LOAD, data)


def evaluate(set_index, slot, u, offset, points, filler=0):
    """points is a list of (v, tag), one per lane field."""
    data = (slot & 0x7F) | ((set_index & 1) << 7)
    data |= (u & 0xFF) << 8
    data |= unsigned(offset, 8) << 16
    data |= (filler & 0xFF) << 24
    for lane, (v, tag) in enumerate(points):
        data |= (v & 0xFF) << (32 + 16 * lane)
        data |= (tag & 0xFF) << (40 + 16 * lane)
    return (EVALUATE, data)
