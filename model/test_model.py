# ============================================================================
# test_model.py
# Self-tests of the reference model and case generator
# ============================================================================

import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

import bspline
import gen_cases
from bullfinch_model import (BullfinchModel, UnwrittenRead, check_width,
                             package_lanes, rne, sat, to_fp32)
from packets import (evaluate, load_target, patch_beat, patch_beats,
                     register_write, weight_index, weight_load)

MODEL = Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"


def loaded_model(lanes=1, entries=None):
    model = BullfinchModel(lanes)
    model.run([weight_index(0)])
    for basis, derivative in entries or bspline.table():
        model.run([weight_load(basis, derivative)])
    return model

# ----------------------------------------------------------------------------
# Narrowing
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
    (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
    (257, 9, 1), (255, 9, 0), (256, 9, 0), (768, 9, 2), (-768, 9, -2),
    (1023, 11, 0), (1024, 11, 0), (1025, 11, 1), (3072, 11, 2),
])
def test_rne(value, shift, expected):
    assert int(rne(value, shift)) == expected


def test_rne_matches_exact_rounding():
    values = np.arange(-5000, 5000, dtype=np.int64)
    for shift in (1, 2, 9, 11):
        expected = [round(Fraction(int(value), 1 << shift)) for value in values]
        assert rne(values, shift).tolist() == expected


def test_sat():
    assert sat([131072, -131073, 5, -131072], 18).tolist() == [131071, -131072, 5, -131072]
    assert int(sat(2048, 12)) == 2047


def test_check_width():
    check_width([(1 << 29) - 1, -(1 << 29)], 30, "row sum")
    with pytest.raises(OverflowError):
        check_width(1 << 29, 30, "row sum")

# ----------------------------------------------------------------------------
# Weight tables and mirror
# ----------------------------------------------------------------------------


def test_table_entry_zero():
    basis, derivative = bspline.table()[0]
    assert basis == [341, 1365, 341, 0]
    assert derivative == [-1024, 0, 1024, 0]


def test_mirror_matches_basis():
    model = loaded_model()
    for k in range(129):
        t = Fraction(k, 128)
        basis, derivative = model.weights(k)
        assert basis.tolist() == bspline.quantize(bspline.basis(t))
        assert derivative.tolist() == bspline.quantize(bspline.derivative(t))


def test_mirror_rule():
    rng = random.Random(11)
    entries = [([rng.randrange(-2048, 2048) for j in range(4)],
                [rng.randrange(-2048, 2048) for j in range(4)]) for k in range(65)]
    entries[3][1][0] = -2048
    entries[40][1][2] = -2048
    model = loaded_model(entries=entries)
    for k in range(65, 256):
        basis, derivative = model.weights(k)
        stored_basis, stored_derivative = entries[128 - min(k, 128)]
        assert basis.tolist() == stored_basis[::-1]
        assert derivative.tolist() == [min(-weight, 2047) for weight in stored_derivative[::-1]]


def test_mirror_negation_saturates():
    entries = bspline.table()
    entries[0] = ([0, 0, 0, 0], [-2048, 2047, 0, -2048])
    model = loaded_model(entries=entries)
    assert model.weights(128)[1].tolist() == [2047, 0, -2047, 2047]
    assert model.weights(200)[1].tolist() == [2047, 0, -2047, 2047]
    assert model.weights(0)[1].tolist() == [-2048, 2047, 0, -2048]

# ----------------------------------------------------------------------------
# FP32 conversion
# ----------------------------------------------------------------------------


def reference_fp32(value, exponent):
    exact = np.float64(value) * np.float64(2.0) ** exponent
    return int(np.array(exact, dtype=np.float32).view(np.uint32))


def test_fp32_against_numpy():
    rng = random.Random(12)
    checked = 0
    for _ in range(20000):
        bits = rng.randrange(1, 38)
        value = rng.randrange(1 << (bits - 1), 1 << bits) * rng.choice([-1, 1])
        shift = rng.choice([-13, -4])
        offset = rng.randrange(-256, 255)
        exponent = shift + offset
        magnitude = abs(value) * 2.0 ** exponent
        if not 2.0 ** -126 <= magnitude < 2.0 ** 127:
            continue
        assert to_fp32(value, shift, offset) == reference_fp32(value, exponent), value
        checked += 1
    assert checked > 5000


@pytest.mark.parametrize("value", [
    (1 << 24) + 1, (1 << 24) + 3, (1 << 25) - 1, (1 << 25) + 2, (1 << 25) + 6,
    (1 << 36) - 1, -((1 << 36) - 1), 0x1FFFFFF, 0x2000001, 12345678901,
])
def test_fp32_ties_and_carries(value):
    assert to_fp32(value, -4, 0) == reference_fp32(value, -4)


def test_fp32_zero_infinity_and_flush():
    assert to_fp32(0, -13, 127) == 0x00000000
    assert to_fp32(0, -4, -256) == 0x00000000

    # E = 254 is the largest finite, E = 255 overflows
    assert to_fp32((1 << 24) - 1, 0, 104) == 0x7F7FFFFF
    assert to_fp32((1 << 24) - 1, 0, 105) == 0x7F800000
    assert to_fp32(-1, -13, 127 + 14) == 0xFF800000

    # Rounding carries into the next binade before the range check
    assert to_fp32((1 << 25) - 1, 0, 102) == 0x7F800000 - (1 << 23)
    assert to_fp32((1 << 25) - 1, 0, 103) == 0x7F800000
    assert to_fp32(-((1 << 25) - 1), 0, 103) == 0xFF800000

    # E = 1 is the smallest normal, E = 0 flushes to a signed zero
    assert to_fp32(1, -13, -113) == 0x00800000
    assert to_fp32(1, -13, -114) == 0x00000000
    assert to_fp32(-1, -13, -114) == 0x80000000
    assert to_fp32(-3, -4, -256) == 0x80000000
    assert to_fp32((1 << 25) - 1, 0, -151) == 0x00800000
    assert to_fp32((1 << 25) - 1, 0, -152) == 0x00000000

# ----------------------------------------------------------------------------
# Complete evaluate
# ----------------------------------------------------------------------------


def test_evaluate_by_hand():
    # x = 16 j, y = 16 i, z = 0 at u = v = 0, where B = (341, 1365, 341, 0)
    # and B' = (-1024, 0, 1024, 0). Row sums of x are 16 (1365 + 2 * 341)
    # = 32752, so R = 64 (16.0), and R' = 16 * 2 * 1024 / 512 = 64. For y,
    # R = 0, 64, 128, 192 and R' = 0. The lane gives P_x = P_y = 64 * 2047
    # = 131008 (15.99), Pu_x = Pv_y = rne(64 * 2047 / 2048) = 64 (16.0) and
    # N_z = 64 * 64 = 4096 (256.0). An offset of 1 doubles P and quadruples N.
    model = loaded_model(lanes=1)
    x = [[16 * j for j in range(4)] for i in range(4)]
    y = [[16 * i for j in range(4)] for i in range(4)]
    z = [[0] * 4 for i in range(4)]
    model.run([load_target(1, 9), *patch_beats([x, y, z])])

    partial, partial_derivative = model.row_partials(1, 9, 0)
    assert [row.tolist() for row in partial] == [[64] * 4, [0, 64, 128, 192], [0] * 4]
    assert [row.tolist() for row in partial_derivative] == [[64] * 4, [0] * 4, [0] * 4]
    position, tangent_u, tangent_v, normal = model.lane_values(partial, partial_derivative, 0)
    assert position == [131008, 131008, 0]
    assert tangent_u == [64, 0, 0]
    assert tangent_v == [0, 64, 0]
    assert normal == [0, 0, 4096]

    vertices = model.run([evaluate(1, 9, 0, 1, [(0, 0x5A)])])
    expected = (0x44800000 << 160) | (0x41FFE000 << 32) | 0x41FFE000
    assert vertices == [(0x5A, expected)]

# ----------------------------------------------------------------------------
# Packets and registers
# ----------------------------------------------------------------------------


def test_load_target_clamp_and_wrap():
    model = BullfinchModel(1)
    model.run([load_target(1, 100)])
    assert (model.load_set, model.load_slot, model.load_beat) == (1, 84, 0)
    model.run([patch_beat([1] * 4, [2] * 4)] * 6)
    assert (model.load_slot, model.load_beat) == (0, 0)
    assert model.patch_loaded(1, 84)
    assert model.store[1, 3, 3 * 84 + 2].tolist() == [2] * 4


def test_load_target_resets_beat():
    model = BullfinchModel(1)
    model.run([load_target(0, 3), patch_beat([7] * 4, [7] * 4), load_target(0, 3)])
    assert model.load_beat == 0


def test_weight_index_wrap_and_unused_address():
    model = BullfinchModel(1)
    model.run([weight_index(127), weight_load([1] * 4, [0] * 4)])
    assert model.weight_index == 0
    model.run([register_write(2, 5), register_write(9, 5), register_write(15, 5)])
    assert (model.weight_index, model.load_slot, model.load_set) == (0, 0, 0)


def test_unwritten_read():
    model = loaded_model()
    with pytest.raises(UnwrittenRead):
        model.run([evaluate(0, 0, 0, 0, [(0, 0)])])
    model = BullfinchModel(1)
    model.run([load_target(0, 0), *patch_beats([[[0] * 4] * 4] * 3)])
    with pytest.raises(UnwrittenRead):
        model.run([evaluate(0, 0, 0, 0, [(0, 0)])])


def test_lanes_from_package():
    assert BullfinchModel().lanes == package_lanes()
    assert 1 <= package_lanes() <= 4
    assert BullfinchModel(2).lanes == 2

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def test_edges_coverage():
    case = gen_cases.case_edges(package_lanes())[0]
    model = BullfinchModel(case.lanes)
    model.run(case.packets)
    for event in ("R saturated", "R' saturated", "Pu saturated", "Pv saturated",
                  "negation saturated", "infinity", "flush", "rounding carry",
                  "exponent limit", "zero", "index clamped", "slot clamped",
                  "slot wrap", "index wrap", "unused address"):
        assert model.events[event] > 0, event


def test_command_line_matches_case():
    result = subprocess.run([sys.executable, str(MODEL / "bullfinch_model.py"),
                             str(CASES / "hazards.cmd")],
                            check=True, capture_output=True, text=True)
    expected = (CASES / "hazards.vtx").read_text().splitlines()[1:]
    assert result.stdout.splitlines() == expected


def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES.iterdir() if path.suffix in (".cmd", ".vtx"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name
