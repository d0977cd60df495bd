import math
import random

import pytest

from mpi_model import INVALID, PLAIN, RESOLVED, cordic, depth, unwrap

RANGE = 7500.0


def ideal(i, q):
    return math.atan2(q, i) / (2 * math.pi) * 65536 % 65536


def angle_error(measured, reference):
    return min(abs(measured - reference), 65536 - abs(measured - reference))


def test_cordic_matches_arctangent():
    rng = random.Random(17)
    for _ in range(3000):
        i, q = rng.randint(-4096, 4095), rng.randint(-4096, 4095)
        magnitude = math.hypot(i, q)
        if magnitude >= 2048:
            assert angle_error(cordic(i, q), ideal(i, q)) <= 6
        elif magnitude >= 256:
            assert angle_error(cordic(i, q), ideal(i, q)) <= 40


def test_cordic_axes_and_zero():
    assert [cordic(*point) for point in ((1000, 0), (0, 1000), (-1000, 0), (0, -1000))] == [65535, 16389, 32767, 49151]
    assert cordic(0, 0) == 18181


@pytest.mark.parametrize("i", [-4096, -4095, -1, 0, 1, 4095])
@pytest.mark.parametrize("q", [-4096, -4095, -1, 0, 1, 4095])
def test_cordic_corners_stay_in_18_bits(i, q):
    assert 0 <= cordic(i, q) < 65536


def phases(distance):
    return (round(3 * distance / RANGE * 65536) % 65536, round(4 * distance / RANGE * 65536) % 65536)


def test_unwrap_recovers_distance():
    for distance in range(0, 7500, 37):
        s, e = unwrap(*phases(distance))
        assert abs(e) <= 4
        assert abs(s - 24 * 65536 * distance / RANGE) <= 8


def test_unwrap_tie_keeps_earlier_pair():
    # Pairs (1, 1) and (2, 2) give e = -32768 and +32768 for these phases.
    s, e = unwrap(0, 32768)
    assert (s, e) == (4 * 65536 + 3 * 98304, -32768)


def test_depth_scale_and_clamp():
    value = (0, 1000, -1000, 0)
    s, e = unwrap(cordic(0, 1000), cordic(-1000, 0))
    assert depth(value, PLAIN, 5000, 0, 0xFFFF)[0] == (s * 5000) >> 20
    assert depth(value, PLAIN, 0xFFFF, 0, 0xFFFF)[0] == min(65535, (s * 0xFFFF) >> 20)
    assert depth((0, -1000, 0, -1000), PLAIN, 0xFFFF, 0, 0xFFFF)[0] == 65535


def test_confidence_and_invalid_class():
    bright = (4000, 0, 4000, 0)
    assert depth(bright, RESOLVED, 5000, 4, 8192)[1:] == (250, RESOLVED)
    assert depth((4095, 4095, 4095, 4095), RESOLVED, 5000, 0, 0xFFFF)[1] == 255
    assert depth((60, 0, 60, 0), PLAIN, 5000, 4, 8192)[1:] == (3, INVALID)
    assert depth((60, 0, 60, 0), PLAIN, 5000, 3, 8192)[1:] == (3, PLAIN)


def test_unwrap_tolerance_boundary():
    value = (0, 2000, 0, 2000)
    e = unwrap(cordic(0, 2000), cordic(0, 2000))[1]
    assert depth(value, PLAIN, 5000, 0, abs(e))[1] > 0
    assert depth(value, PLAIN, 5000, 0, abs(e) - 1)[1:] == (0, PLAIN)
    assert depth(value, PLAIN, 5000, 1, abs(e) - 1)[2] == INVALID
