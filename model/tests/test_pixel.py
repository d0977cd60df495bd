import random

import pytest

from mpi_model import edge_flag, pack, unpack

FLAT = (900, -400, 300, 800)


def test_field_positions():
    assert pack(1, 0, 0, 0) == 1
    assert pack(0, 1, 0, 0) == 1 << 13
    assert pack(0, 0, 1, 0) == 1 << 26
    assert pack(0, 0, 0, 1) == 1 << 39
    assert pack(-1, 0, 0, 0) == 0x1FFF
    assert pack(0, 0, 0, -4096) == 0x1000 << 39


def test_round_trip_and_sign():
    rng = random.Random(3)
    for _ in range(500):
        value = tuple(rng.randint(-4096, 4095) for _ in range(4))
        assert unpack(pack(*value)) == value
    assert unpack((1 << 52) - 1) == (-1, -1, -1, -1)


def test_pack_rejects_wide_fields():
    with pytest.raises(ValueError):
        pack(4096, 0, 0, 0)


def window_with(changes, base=FLAT):
    window = [base] * 9
    for k, value in changes.items():
        window[k] = value
    return window


def test_flat_region_is_never_an_edge():
    rng = random.Random(5)
    for _ in range(500):
        value = tuple(rng.randint(-4096, 4095) for _ in range(4))
        assert not edge_flag([value] * 9, 0, 127, False)


@pytest.mark.parametrize("pair", [(3, 5), (1, 7), (0, 8), (2, 6)])
def test_each_opposite_pair_steps(pair):
    dim = (300, -100, 100, 300)
    assert edge_flag(window_with({pair[0]: dim}), 512, 96, False)
    assert edge_flag(window_with({pair[1]: dim}), 512, 96, False)


def test_centre_and_matching_sides_do_not_step():
    other = (-900, 400, -300, -800)
    assert not edge_flag(window_with({4: other}), 512, 96, False)
    assert not edge_flag([other] * 3 + [FLAT] * 3 + [other] * 3, 512, 96, False)
    assert edge_flag([other] * 3 + [FLAT] * 6, 512, 96, False)


def test_amplitude_step_boundary():
    bright = (1000, 0, 1000, 0)
    dim = (744, 0, 744, 0)
    assert not edge_flag(window_with({3: dim}, bright), 512, 0, False)
    assert edge_flag(window_with({3: (743, 0, 744, 0)}, bright), 512, 0, False)


def test_phase_step_boundary():
    base = (1000, 0, 1000, 0)
    turned = (375, 625, 1000, 0)
    # 256 * 375000 equals 96 * 1000 * 1000, which is not a step.
    assert not edge_flag(window_with({5: turned}, base), 0xFFFF, 96, False)
    assert edge_flag(window_with({5: (374, 626, 1000, 0)}, base), 0xFFFF, 96, False)
    assert edge_flag(window_with({5: (1000, 0, 374, 626)}, base), 0xFFFF, 96, False)


def test_bypass_clears_every_flag():
    assert not edge_flag(window_with({3: (0, 0, 0, 0)}), 0, 127, True)
