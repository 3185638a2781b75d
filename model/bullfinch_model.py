# ============================================================================
# bullfinch_model.py
# Bit-exact reference model of the Bullfinch block
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

from packets import (EVALUATE, LOAD_TARGET, PATCH_LOAD, REG_WRITE,
                     WEIGHT_INDEX, WEIGHT_LOAD, field, signed)

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bullfinch_pkg.sv"

SLOTS         = 85
LAST_SLOT     = SLOTS - 1
GRID_MAX      = 128
GRID_HALF     = 64
TABLE_ENTRIES = 128
BANK_WORDS    = 256
BANKS         = 4
SETS          = 2

POSITION_SHIFT = -13
NORMAL_SHIFT   = -4

FP32_INFINITY = 0x7F800000
FP32_SIGN     = 0x80000000


class UnwrittenRead(Exception):
    pass


def package_lanes(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no LANES parameter in {path}")
    return int(match.group(1))

# ----------------------------------------------------------------------------
# Narrowing
# ----------------------------------------------------------------------------


def rne(x, n):
    """x / 2^n rounded to nearest, ties to even (int or int64 array)."""
    x = np.asarray(x, dtype=np.int64)
    if n == 0:
        return x
    quotient = x >> n
    remainder = x - (quotient << n)
    half = np.int64(1) << (n - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up.astype(np.int64)


def sat(x, width, events=None, name=None):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    x = np.asarray(x, dtype=np.int64)
    clamped = np.clip(x, low, high)
    count = int(np.count_nonzero(clamped != x))
    if events is not None and count:
        events[name] += count
    return clamped


def check_width(x, width, name):
    """Raise if an exact value leaves its stated width."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    x = np.asarray(x, dtype=np.int64)
    if np.any(x < low) or np.any(x > high):
        raise OverflowError(f"{name} leaves {width} bits: {x}")

# ----------------------------------------------------------------------------
# FP32 conversion
# ----------------------------------------------------------------------------


def to_fp32(value, shift, offset, events=None):
    """FP32 bits of value x 2^(shift + offset), with flush and overflow."""
    events = Counter() if events is None else events
    value = int(value)
    if value == 0:
        events["zero"] += 1
        return 0

    sign = FP32_SIGN if value < 0 else 0
    magnitude = abs(value)
    top = magnitude.bit_length() - 1
    if top <= 23:
        significand = magnitude << (23 - top)
    else:
        significand = int(rne(magnitude, top - 23))
        if significand == 1 << 24:
            significand >>= 1
            top += 1
            events["rounding carry"] += 1

    exponent = top + shift + offset + 127
    if exponent >= 255:
        events["infinity"] += 1
        return sign | FP32_INFINITY
    if exponent <= 0:
        events["flush"] += 1
        return sign
    if exponent == 1 or exponent == 254:
        events["exponent limit"] += 1
    return sign | (exponent << 23) | (significand & 0x7FFFFF)

# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------


class BullfinchModel:

    def __init__(self, lanes=None):
        self.lanes = package_lanes() if lanes is None else lanes
        if not 1 <= self.lanes <= 6:
            raise ValueError(f"{self.lanes} lanes do not fit an evaluate packet")

        # Every word keeps a written flag, and reading an unwritten one raises,
        # because the macros power up with undefined contents.
        self.store = np.zeros((SETS, BANKS, BANK_WORDS, 4), dtype=np.int64)
        self.store_written = np.zeros((SETS, BANKS, BANK_WORDS), dtype=bool)
        self.basis = np.zeros((TABLE_ENTRIES, 4), dtype=np.int64)
        self.derivative = np.zeros((TABLE_ENTRIES, 4), dtype=np.int64)
        self.table_written = np.zeros(TABLE_ENTRIES, dtype=bool)
        self.events = Counter()
        self.reset()

    def reset(self):
        """Clear the control registers. Macro contents are kept."""
        self.load_set = 0
        self.load_slot = 0
        self.load_beat = 0
        self.weight_index = 0

    def run(self, packets):
        vertices = []
        for kind, data in packets:
            vertices.extend(self.packet(kind, data))
        return vertices

    def packet(self, kind, data):
        if kind == REG_WRITE:
            self.register_write(data)
        elif kind == PATCH_LOAD:
            self.patch_load(data)
        elif kind == WEIGHT_LOAD:
            self.weight_load(data)
        elif kind == EVALUATE:
            return self.evaluate(data)
        else:
            raise ValueError(f"packet type {kind}")
        return []

    # Register write

    def register_write(self, data):
        address = field(data, 3, 0)
        value = field(data, 31, 16)
        if address == LOAD_TARGET:
            self.load_slot = self.clamp_slot(field(value, 6, 0))
            self.load_set = field(value, 7, 7)
            self.load_beat = 0
        elif address == WEIGHT_INDEX:
            self.weight_index = field(value, 6, 0)
        else:
            self.events["unused address"] += 1

    # Patch load

    def patch_load(self, data):
        coordinate = self.load_beat // 2
        row = 2 * (self.load_beat % 2)
        address = 3 * self.load_slot + coordinate
        for bank, base in ((row, 0), (row + 1, 64)):
            word = [signed(field(data, base + 16 * j + 15, base + 16 * j), 16)
                    for j in range(4)]
            self.store[self.load_set, bank, address] = word
            self.store_written[self.load_set, bank, address] = True

        self.load_beat += 1
        if self.load_beat == 6:
            self.load_beat = 0
            if self.load_slot == LAST_SLOT:
                self.events["slot wrap"] += 1
                self.load_slot = 0
            else:
                self.load_slot += 1

    def patch_loaded(self, set_index, slot):
        addresses = [3 * slot + c for c in range(3)]
        return bool(self.store_written[set_index][:, addresses].all())

    # Weight-table load

    def weight_load(self, data):
        entry = self.weight_index
        self.basis[entry] = [signed(field(data, 12 * j + 11, 12 * j), 12)
                             for j in range(4)]
        self.derivative[entry] = [signed(field(data, 48 + 12 * j + 11, 48 + 12 * j), 12)
                                  for j in range(4)]
        self.table_written[entry] = True
        if entry == TABLE_ENTRIES - 1:
            self.events["index wrap"] += 1
        self.weight_index = (entry + 1) % TABLE_ENTRIES

    def weights(self, index):
        """B and B' of a grid index after the clamp and mirror fold."""
        if index > GRID_MAX:
            self.events["index clamped"] += 1
            index = GRID_MAX
        entry = index if index <= GRID_HALF else GRID_MAX - index
        if not self.table_written[entry]:
            raise UnwrittenRead(f"weight entry {entry} read before written")
        basis = self.basis[entry]
        derivative = self.derivative[entry]
        if index > GRID_HALF:
            basis = basis[::-1]
            derivative = sat(-derivative[::-1], 12, self.events, "negation saturated")
        return basis.copy(), derivative.copy()

    # Evaluate

    def patch_points(self, set_index, slot):
        addresses = [3 * slot + c for c in range(3)]
        if not self.store_written[set_index][:, addresses].all():
            raise UnwrittenRead(f"set {set_index} slot {slot} read before written")
        return [self.store[set_index, :, address] for address in addresses]

    def row_partials(self, set_index, slot, u):
        """R and R' of each coordinate for one u index."""
        points = self.patch_points(set_index, slot)
        row_basis, row_derivative = self.weights(u)
        partial = []
        partial_derivative = []
        for coordinate in points:
            sum_basis = coordinate @ row_basis
            sum_derivative = coordinate @ row_derivative
            check_width(sum_basis, 30, "row sum")
            check_width(sum_derivative, 30, "row sum")
            partial.append(sat(rne(sum_basis, 9), 18, self.events, "R saturated"))
            partial_derivative.append(sat(rne(sum_derivative, 9), 18,
                                          self.events, "R' saturated"))
        return partial, partial_derivative

    def lane_values(self, partial, partial_derivative, v):
        """Exact P, Pu, Pv and N of one lane."""
        lane_basis, lane_derivative = self.weights(v)
        position = []
        tangent_u = []
        tangent_v = []
        for c in range(3):
            sum_position = partial[c] @ lane_basis
            sum_u = partial_derivative[c] @ lane_basis
            sum_v = partial[c] @ lane_derivative
            check_width([sum_position, sum_u, sum_v], 32, "lane sum")
            position.append(int(sum_position))
            tangent_u.append(int(sat(rne(sum_u, 11), 18, self.events, "Pu saturated")))
            tangent_v.append(int(sat(rne(sum_v, 11), 18, self.events, "Pv saturated")))

        normal = []
        for a, b in ((1, 2), (2, 0), (0, 1)):
            first = tangent_u[a] * tangent_v[b]
            second = tangent_u[b] * tangent_v[a]
            check_width([first, second], 36, "cross product term")
            check_width(first - second, 37, "normal component")
            normal.append(first - second)
        return position, tangent_u, tangent_v, normal

    def clamp_slot(self, slot):
        if slot > LAST_SLOT:
            self.events["slot clamped"] += 1
            return LAST_SLOT
        return slot

    def evaluate(self, data):
        slot = self.clamp_slot(field(data, 6, 0))
        set_index = field(data, 7, 7)
        u = field(data, 15, 8)
        offset = signed(field(data, 23, 16), 8)
        partial, partial_derivative = self.row_partials(set_index, slot, u)

        # Lanes in output order
        vertices = []
        for lane in range(self.lanes):
            v = field(data, 39 + 16 * lane, 32 + 16 * lane)
            tag = field(data, 47 + 16 * lane, 40 + 16 * lane)
            position, _, _, normal = self.lane_values(partial, partial_derivative, v)

            # P_x in bits 31:0 up to N_z in bits 191:160
            words = [to_fp32(p, POSITION_SHIFT, offset, self.events) for p in position]
            words += [to_fp32(n, NORMAL_SHIFT, 2 * offset, self.events) for n in normal]
            vertex = 0
            for index, word in enumerate(words):
                vertex |= word << (32 * index)
            vertices.append((tag, vertex))
        return vertices


def run(packets, lanes=None):
    return BullfinchModel(lanes).run(packets)

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def read_commands(path):
    packets = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            kind, data = line.split()
            packets.append((int(kind, 16), int(data, 16)))
    return packets


def format_vertex(tag, data):
    return f"{tag:02x} {data:048x}"


def main():
    parser = argparse.ArgumentParser(description="Run a command file through the model.")
    parser.add_argument("commands", type=Path)
    parser.add_argument("--lanes", type=int, default=None)
    args = parser.parse_args()
    for tag, data in run(read_commands(args.commands), args.lanes):
        print(format_vertex(tag, data))
    return 0


if __name__ == "__main__":
    sys.exit(main())
