import math
import random

import pytest

from bench import StreamBench, classes, column_image
from mpi_model import (
    DISCARDED, FALLBACK, FIRST_KEPT, LEFT_BIAS, PLAIN, RESOLVED, THRESHOLD, choose_partner, decide, depth, dot,
    normal_equations, pair_qualifies, single_qualifies, solve_pixel,
)

F = (1000, 0, 1000, 0)
B = (0, 1000, 0, 1000)


def blend(first, second, weight):
    return tuple(round(weight * a + (1 - weight) * b) for a, b in zip(first, second))


def run_image(image, threshold):
    height, width = len(image), len(image[0])
    period = 2 * width + 32
    bench = StreamBench()
    bench.configure(width, height, period, registers=[(THRESHOLD, threshold)])
    bench.idle(64)
    start = bench.frame(image, period)
    return bench.results(start, width, height, period)


def run_columns(columns, height, threshold):
    return run_image(column_image(height, columns), threshold)


def shown(phasor, cls):
    return depth(phasor, cls, 5000, 0, 0xFFFF)


# Vertical edge with the pixel above already resolved

VERTICAL = [F, F, F, blend(F, B, 0.6), B, B, B]


def test_vertical_edge_row0_resolves_to_foreground():
    results = run_columns(VERTICAL, 4, 128)
    assert results[(3, 0)][3:] == shown(F, RESOLVED)


def test_vertical_edge_row1_passes_over_collinear_above():
    """A is visited first, but it is F like L, so the pair is singular and R becomes the partner."""
    z = blend(F, B, 0.6)
    cands = {"L": (F, False), "A": (F, False), "R": (B, False)}
    assert choose_partner(z, {name: entry[0] for name, entry in cands.items()})[0] == "A"
    assert normal_equations(z, F, F)["det"] == 0
    result = solve_pixel(z, cands, 128)
    assert result["partner"] == "R"
    assert result["class"] == RESOLVED and result["choice"] == "L" and result["value"] == F


def test_vertical_edge_row1_resolves_to_foreground():
    results = run_columns(VERTICAL, 4, 128)
    assert results[(3, 1)][3:] == shown(F, RESOLVED)


# Equal mix: the discard flag hides A from the rows below

def test_equal_mix_discarded_in_every_row():
    height = 5
    results = run_columns([F, F, blend(F, B, 0.5), B, B], height, 154)
    column = [results[(2, r)][5] for r in range(height)]
    assert column == [DISCARDED] * height


def test_equal_mix_sees_no_above_candidate():
    """The pair (L, R) splits z evenly, which is below T, and the flagged A is never visited."""
    z = blend(F, B, 0.5)
    even = normal_equations(z, F, B)
    assert even["n_L"] == even["n_P"]
    result = solve_pixel(z, {"L": (F, False), "A": (z, True), "R": (B, False)}, 154)
    assert result["partner"] is None and result["class"] == DISCARDED
    unflagged = solve_pixel(z, {"L": (F, False), "A": (z, False), "R": (B, False)}, 154)
    assert unflagged["partner"] == "A" and unflagged["class"] == RESOLVED


# Last column

@pytest.mark.parametrize("weight", [0.1, 0.2, 0.3])
def test_last_column_never_resolved_to_itself(weight):
    height = 4
    z = blend(F, B, weight)
    results = run_columns([F, F, F, z], height, 154)
    assert [results[(3, r)][5] for r in range(height)] == [DISCARDED] * height


def test_last_column_offers_no_right_candidate():
    z = blend(F, B, 0.3)
    absent = solve_pixel(z, {"L": (F, False), "A": None, "R": None}, 154)
    assert absent["partner"] is None and absent["class"] == DISCARDED
    itself = solve_pixel(z, {"L": (F, False), "A": None, "R": (z, False)}, 154)
    assert itself["class"] == RESOLVED and itself["value"] == z


# Per-pixel scaling keeps dim edges

def test_dim_edge_resolved_by_per_pixel_shift():
    f, b = (100, 0, 100, 0), (0, 100, 0, 100)
    z = blend(f, b, 0.7)
    result = solve_pixel(z, {"L": (f, False), "A": None, "R": (b, False)}, 154)
    assert result["s"] == 4
    assert result["class"] == RESOLVED and result["value"] == f and result["choice"] == "L"

    fixed = 16
    g_ll, g_pp, g_lp = dot(f, f) >> fixed, dot(b, b) >> fixed, dot(f, b) >> fixed
    assert decide(0, 0, g_ll * g_pp - g_lp * g_lp, 154) is None


# Wide sums

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def test_full_scale_numerators_do_not_wrap():
    n = 5_000_000
    assert wrap(n + n, 24) < 0
    assert decide(n, n, 1, 128) == "P"
    assert decide(n, n, 1, 129) is None
    assert decide(n + 1, n, 1, 128) == "L"


def test_full_scale_phasors_reach_large_numerators():
    left, right, z = (2896, 0, 2896, 0), (-965, 2730, -965, 2730), (1672, 2364, 1672, 2364)
    result = solve_pixel(z, {"L": (left, False), "A": None, "R": (right, False)}, 128)
    assert result["n_L"] > 3_000_000 and result["n_P"] > 3_000_000
    assert result["n_L"] + result["n_P"] > 1 << 22
    assert result["class"] == RESOLVED


def test_operand_widths_hold_for_random_phasors():
    rng = random.Random(11)

    def vector():
        scale = rng.choice((4095, 600, 40))
        return tuple(rng.randint(-scale - 1, scale) for _ in range(4))

    for _ in range(3000):
        z, left, partner = vector(), vector(), vector()
        terms = normal_equations(z, left, partner)
        for name in ("G_LL", "G_PP", "G_LP", "b_L", "b_P"):
            assert -2048 <= terms[name] <= 2047
        for name in ("n_L", "n_P", "det"):
            assert -(1 << 23) <= terms[name] < 1 << 23
        assert -(1 << 24) <= terms["n_L"] + terms["n_P"] < 1 << 24
        assert -(1 << 24) <= terms["n_L"] - terms["n_P"] < 1 << 24
        assert abs(255 * (terms["n_L"] + terms["n_P"])) < 1 << 33
        result = solve_pixel(z, {"L": (left, False), "A": (partner, False), "R": (vector(), False)}, 154)
        assert 0 <= result["s_p"] <= 16


# Decision rules

def test_threshold_boundary_keeps_dominant():
    assert decide(3, 1, 1, 192) == "L"
    assert decide(3, 1, 1, 193) is None
    assert decide(1, 3, 1, 192) == "P"


def test_ties_and_degenerate_terms():
    assert decide(5, 5, 1, 0) == "P"
    assert decide(5, 5, 0, 0) is None
    assert decide(5, -5, 1, 0) is None
    assert decide(-7, 5, 1, 0) is None


# Changed dominance rule of the ECO revision

def test_changed_rule_gives_ties_to_left():
    assert decide(5, 5, 1, 0, LEFT_BIAS) == "L"
    assert decide(5, 5, 1, 128, LEFT_BIAS) == "L"
    assert decide(5, 6, 1, 0, LEFT_BIAS) == "P"
    assert decide(5, 5, 0, 0, LEFT_BIAS) is None


def test_left_bias_window_is_an_eighth_of_n_P():
    n_P = 8000
    assert decide(7000, n_P, 1, 0, LEFT_BIAS, left_bias=True) == "L"
    assert decide(6999, n_P, 1, 0, LEFT_BIAS, left_bias=True) == "P"
    assert decide(7000, n_P, 1, 0, LEFT_BIAS, left_bias=False) == "P"
    assert decide(7000, n_P, 1, 0, left_bias=True) == "P"


# n_P >>> 3 rounds down, so an n_P of 8001 needs the same n_L as 8000, and a negative n_P never
# needs the bias.
def test_left_bias_shift_is_arithmetic():
    assert decide(7001, 8001, 1, 0, LEFT_BIAS, left_bias=True) == "L"
    assert decide(7000, 8001, 1, 0, LEFT_BIAS, left_bias=True) == "P"
    assert decide(9, -7, 1, 0, LEFT_BIAS, left_bias=True) == "L"


def test_left_bias_winner_still_meets_the_threshold():
    assert decide(7000, 8000, 1, 119, LEFT_BIAS, left_bias=True) == "L"
    assert decide(7000, 8000, 1, 120, LEFT_BIAS, left_bias=True) is None


def test_unknown_rule_is_refused():
    with pytest.raises(ValueError, match="unknown dominance rule"):
        decide(5, 5, 1, 0, "right_bias")


def test_threshold_zero_keeps_and_full_threshold_discards():
    z = blend(F, B, 0.55)
    cands = {"L": (F, False), "A": None, "R": (B, False)}
    assert solve_pixel(z, cands, 0)["class"] == RESOLVED
    assert solve_pixel(z, cands, 255)["class"] == DISCARDED
    assert solve_pixel(B, {"L": (F, False), "A": None, "R": (B, False)}, 255)["value"] == B


def test_collinear_and_zero_candidates_never_qualify():
    """Singular pairs do not qualify even at T = 0, and no candidate alone explains z, so the pixel
    has no partner."""
    z = (800, 600, 800, 600)
    assert normal_equations(z, F, F)["det"] == 0
    same = solve_pixel(z, {"L": (F, False), "A": None, "R": (F, False)}, 0)
    assert same["partner"] is None and same["class"] == DISCARDED

    z_opposite, opposite = (-900, 300, -900, 300), (-1000, 0, -1000, 0)
    assert choose_partner(z_opposite, {"L": F, "R": opposite})[0] == "R"
    assert normal_equations(z_opposite, F, opposite)["det"] < 0
    result = solve_pixel(z_opposite, {"L": (F, False), "A": None, "R": (opposite, False)}, 0)
    assert result["partner"] is None and result["class"] == DISCARDED

    assert normal_equations(z, (0, 0, 0, 0), B)["det"] == 0
    zero = solve_pixel(z, {"L": ((0, 0, 0, 0), False), "A": None, "R": (B, False)}, 0)
    assert zero["partner"] is None and zero["class"] == DISCARDED
    assert solve_pixel((0, 0, 0, 0), {"L": (F, False), "A": None, "R": (B, False)}, 0)["partner"] is None


def test_scaled_collinear_candidates_keep_small_det():
    """The floor of the shift leaves det = 488, but n_L + n_P = -98, so the pair does not qualify."""
    z = (800, 600, 800, 600)
    terms = normal_equations(z, F, (2000, 0, 2000, 0))
    assert (terms["s"], terms["G_LL"], terms["G_PP"], terms["G_LP"]) == (12, 488, 1953, 976)
    assert terms["det"] == 488 and terms["n_L"] + terms["n_P"] == -98
    result = solve_pixel(z, {"L": (F, False), "A": None, "R": ((2000, 0, 2000, 0), False)}, 0)
    assert result["partner"] is None and result["class"] == DISCARDED


def test_left_choice_copies_left_value():
    left = (990, 10, 1000, -5)
    result = solve_pixel(blend(left, B, 0.8), {"L": (left, False), "A": None, "R": (B, False)}, 154)
    assert result["choice"] == "L" and result["value"] == left and not result["flag"]


def test_discard_keeps_raw_and_sets_flag():
    z = blend(F, B, 0.5)
    result = solve_pixel(z, {"L": None, "A": None, "R": (B, False)}, 154)
    assert result["value"] == z and result["flag"] and result["choice"] == "RAW"


# Partner choice
# The projection's choice leads the visiting order, so its own rules are still checked on
# choose_partner. solve_pixel then gives the first candidate whose pair with L qualifies.

def present(cands):
    return {name: entry[0] for name, entry in cands.items() if entry is not None and not entry[1]}


def test_projection_needs_positive_projection():
    """A points away from z and is not the projection's choice. No pair qualifies at T = 154."""
    z = (500, 500, 500, 500)
    cands = {"L": (F, False), "A": ((-300, 0, -300, 0), False), "R": (B, False)}
    assert choose_partner(z, present(cands))[0] == "R"
    assert solve_pixel(z, cands, 154)["partner"] is None
    assert solve_pixel(z, cands, 128)["partner"] == "R"
    cands = {"L": (F, False), "A": ((-300, 0, -300, 0), False), "R": ((0, -9, 0, -9), False)}
    assert choose_partner(z, present(cands))[0] is None
    result = solve_pixel(z, cands, 154)
    assert result["partner"] is None and result["class"] == DISCARDED


def test_projection_tie_goes_to_earlier_candidate():
    """Every pair splits z evenly, which qualifies at T = 128 and not at 154."""
    z = (500, 500, 500, 500)
    cands = {"L": (F, False), "A": (B, False), "R": (B, False), "AR": (B, False)}
    assert choose_partner(z, present(cands))[0] == "A"
    assert solve_pixel(z, cands, 128, 4)["partner"] == "A"
    assert solve_pixel(z, cands, 154, 4)["partner"] is None


def test_projection_largest_wins():
    z = (100, 900, 100, 900)
    cands = {"L": (F, False), "A": ((700, 700, 700, 700), False), "R": (B, False)}
    assert choose_partner(z, present(cands))[0] == "R"
    assert solve_pixel(z, cands, 154)["partner"] == "R"


def test_projection_ignores_left_but_qualification_does_not():
    """With L = B the projection's R is collinear with L and A follows. A zero L qualifies no pair
    with L, so the pair (A, R) decides and gives R the larger share."""
    z = (100, 900, 100, 900)
    base = {"A": ((700, 700, 700, 700), False), "R": (B, False)}
    lefts = {"F": F, "B": B, "zero": (0, 0, 0, 0), "corner": (-4096, 4095, 17, 3)}
    assert {choose_partner(z, present(dict(base, L=(left, False))))[0] for left in lefts.values()} == {"R"}
    results = {name: solve_pixel(z, dict(base, L=(left, False)), 154) for name, left in lefts.items()}
    assert {name: result["partner"] for name, result in results.items()} == {
        "F": "R", "B": "A", "zero": "R", "corner": "R"}
    assert {name: result["step"] for name, result in results.items()} == {"F": 1, "B": 1, "zero": 3, "corner": 1}


def test_collinear_first_candidate_passed_over_for_the_next():
    """R is the projection's choice and equals L, so A, the first of the others, is taken."""
    z = blend(F, B, 0.7)
    cands = {"L": (F, False), "A": (B, False), "R": (F, False)}
    assert choose_partner(z, present(cands))[0] == "R"
    result = solve_pixel(z, cands, 154)
    assert result["partner"] == "A"
    assert result["class"] == RESOLVED and result["choice"] == "L" and result["value"] == F


# The obtuse pair of the mixed edges: dot(B, z) < 0, so the projection never offers B.
OBTUSE_FRONT = (-931, 2267, -2117, 1234)
OBTUSE_BACK = (1245, 502, -17, -1342)
OBTUSE_MIX = (-396, 1833, -1600, 600)


@pytest.mark.parametrize("above", [None, OBTUSE_FRONT])
def test_obtuse_partner_qualifies(above):
    z = OBTUSE_MIX
    assert dot(OBTUSE_BACK, z) < 0
    cands = {"L": (OBTUSE_FRONT, False), "A": (above, False) if above else None, "R": (OBTUSE_BACK, False)}
    assert choose_partner(z, present(cands))[0] == ("A" if above else None)
    result = solve_pixel(z, cands, 128)
    assert result["partner"] == "R"
    assert 256 * result["n_L"] >= 192 * (result["n_L"] + result["n_P"])
    assert result["class"] == RESOLVED and result["choice"] == "L" and result["value"] == OBTUSE_FRONT


def test_projection_choice_visited_first_when_both_qualify():
    """Both pairs qualify. R has the larger projection and is taken, where A, R, AR alone gives A."""
    z = blend(F, B, 0.3)
    other = (1000, 1000, 0, 0)
    cands = {"L": (F, False), "A": (other, False), "R": (B, False)}
    assert choose_partner(z, present(cands))[0] == "R"
    assert pair_qualifies(z, F, other, 128) and pair_qualifies(z, F, B, 128)
    assert solve_pixel(z, cands, 128)["partner"] == "R"
    assert solve_pixel(z, cands, 128, partner_rule=FALLBACK)["partner"] == "R"
    assert solve_pixel(z, cands, 128, partner_rule=FIRST_KEPT)["partner"] == "A"


def test_no_qualifying_candidate_discards():
    """A is collinear with L, and R splits z evenly with L and with A, below T."""
    z = blend(F, B, 0.5)
    result = solve_pixel(z, {"L": (F, False), "A": (F, False), "R": (B, False)}, 154)
    assert result["partner"] is None and result["n_L"] is None
    assert result["class"] == DISCARDED and result["value"] == z and result["flag"] and result["choice"] == "RAW"


def test_left_bias_discard_ends_the_visit():
    """The pair (L, R) qualifies on B's 52%. With the bias L dominates on its own 48%, below T,
    so the pixel is discarded, although the pair (L, A) would keep L."""
    z = blend(F, B, 0.48)
    other = (-500, 1000, -500, 1000)
    cands = {"L": (F, False), "A": (other, False), "R": (B, False)}
    assert choose_partner(z, present(cands))[0] == "R"
    assert pair_qualifies(z, F, B, 128)
    terms = normal_equations(z, F, other)
    assert decide(terms["n_L"], terms["n_P"], terms["det"], 128, LEFT_BIAS, left_bias=True) == "L"

    biased = solve_pixel(z, cands, 128, rule=LEFT_BIAS, left_bias=True)
    assert biased["partner"] == "R" and biased["class"] == DISCARDED
    for options in ({}, {"rule": LEFT_BIAS}):
        result = solve_pixel(z, cands, 128, **options)
        assert result["partner"] == "R" and result["class"] == RESOLVED and result["value"] == B


def test_flagged_candidates_are_absent():
    z = blend(F, B, 0.6)
    result = solve_pixel(z, {"L": (F, True), "A": None, "R": (B, False)}, 154)
    assert result["n_L"] is None and result["class"] == DISCARDED
    result = solve_pixel(z, {"L": (F, False), "A": (B, True), "R": None}, 154)
    assert result["partner"] is None


def test_candidate_sets_follow_num_candidates():
    """F's 60% share qualifies at T = 128 (at 154 it would not)."""
    z = blend(F, B, 0.6)
    cands = {"L": (F, False), "A": None, "R": (B, False), "AR": (B, False)}
    assert solve_pixel(z, cands, 128, 2)["partner"] is None
    assert solve_pixel(z, cands, 128, 3)["partner"] == "R"
    only_diagonal = dict(cands, R=None)
    assert solve_pixel(z, only_diagonal, 128, 3)["partner"] is None
    assert solve_pixel(z, only_diagonal, 128, 4)["partner"] == "AR"


def test_row0_and_column0_edges():
    """Column 0 has no L and no pair, and B alone does not explain the mix. Column 1 loses L to the
    discard, but R (and below row 0 also A) is B like z, so B alone resolves it."""
    height = 4
    results = run_columns([blend(F, B, 0.8), B, B, B, B, B], height, 154)
    assert [results[(0, r)][5] for r in range(height)] == [DISCARDED] * height
    assert [results[(1, r)][3:] for r in range(height)] == [shown(B, RESOLVED)] * height


# Pixels without a qualifying pair with L

def test_horizontal_edge_resolves_both_rows():
    width, height = 16, 6
    results = run_image([[F] * width for _ in range(3)] + [[B] * width for _ in range(3)], 128)
    assert [results[(x, 2)][3:] for x in range(width)] == [shown(F, RESOLVED)] * width
    assert [results[(x, 3)][3:] for x in range(width)] == [shown(B, RESOLVED)] * width
    rows = classes(results, width, height)
    assert {cls for r in (0, 1, 4, 5) for cls in rows[r]} == {PLAIN}


def test_column0_resolved_by_pair_of_above_and_right():
    for weight, partner, value in ((0.7, "A", F), (0.3, "R", B)):
        result = solve_pixel(blend(F, B, weight), {"L": None, "A": (F, False), "R": (B, False)}, 128)
        assert (result["step"], result["members"]) == (3, ("A", "R"))
        assert result["class"] == RESOLVED and result["choice"] == "P"
        assert result["partner"] == partner and result["value"] == value and not result["flag"]


def test_column0_resolved_by_above_alone():
    """The pair (A, R) is singular, so A, which equals z, is taken alone."""
    for right in (F, (-1000, 0, -1000, 0)):
        result = solve_pixel(F, {"L": None, "A": (F, False), "R": (right, False)}, 128)
        assert (result["step"], result["partner"], result["choice"]) == (4, "A", "P")
        assert result["class"] == RESOLVED and result["value"] == F


def test_left_alone_explains_z():
    result = solve_pixel(F, {"L": (F, False), "A": (F, False), "R": (F, False)}, 128)
    assert normal_equations(F, F, F)["det"] == 0
    assert (result["step"], result["members"], result["partner"]) == (2, ("L",), None)
    assert result["class"] == RESOLVED and result["choice"] == "L" and result["value"] == F


def test_left_without_qualifying_pair_falls_back():
    """L opposes A, so (L, A) has det < 0, (L, R) has n_L + n_R < 0 and L alone has dot(L, z) < 0."""
    opposite = (-1000, 0, -1000, 0)
    z = blend(F, B, 0.7)
    cands = {"L": (opposite, False), "A": (F, False), "R": (B, False)}
    assert normal_equations(z, opposite, F)["det"] < 0
    terms = normal_equations(z, opposite, B)
    assert terms["det"] > 0 and terms["n_L"] + terms["n_P"] < 0
    result = solve_pixel(z, cands, 128)
    assert (result["step"], result["partner"], result["value"]) == (3, "A", F)

    result = solve_pixel(F, dict(cands, R=(F, False)), 128)
    assert (result["step"], result["partner"], result["value"]) == (4, "A", F)
    assert result["class"] == RESOLVED and result["choice"] == "P"


def test_single_candidate_needs_positive_dot():
    """A opposes z. Its scaled b_A rounds down to -1172, so G_AA G_zz - b_A^2 = -625 and only the sign
    of dot(A, z) keeps A from qualifying. R equals z and is taken."""
    z = (-600, 0, -600, 0)
    terms = normal_equations(z, F, F)
    assert terms["s"] == 10 and terms["b_L"] == -1172
    assert terms["G_LL"] * (dot(z, z) >> 10) - terms["b_L"] ** 2 == -625
    result = solve_pixel(z, {"L": None, "A": (F, False), "R": (z, False)}, 128)
    assert (result["step"], result["partner"], result["value"]) == (4, "R", z)

    alone = solve_pixel(z, {"L": None, "A": (F, False), "R": None}, 0)
    assert alone["class"] == DISCARDED and alone["partner"] is None
    zero = solve_pixel((0, 0, 0, 0), {"L": None, "A": (F, False), "R": (B, False)}, 0)
    assert zero["class"] == DISCARDED and zero["step"] is None


def test_pairs_without_left_follow_num_candidates():
    z = blend(F, B, 0.7)
    cands = {"L": None, "A": (F, True), "R": (B, False), "AR": (F, False)}
    result = solve_pixel(z, cands, 128, 4)
    assert (result["members"], result["partner"], result["value"]) == (("R", "AR"), "AR", F)
    assert solve_pixel(z, cands, 128, 3)["class"] == DISCARDED

    cands = {"L": None, "A": (F, False), "R": (B, False), "AR": (B, False)}
    assert solve_pixel(z, cands, 128, 4)["members"] == ("A", "R")
    assert solve_pixel(z, cands, 128, 2)["class"] == DISCARDED
    assert solve_pixel(F, cands, 128, 2)["members"] == ("A",)


def test_changed_rule_keeps_base_dominance_without_left():
    """(A, R) splits z evenly and R takes the tie in both revisions. The same tie with L goes to L
    under the changed rule."""
    z = blend(F, B, 0.5)
    without_left = {"L": None, "A": (F, False), "R": (B, False)}
    for options in ({}, {"rule": LEFT_BIAS}, {"rule": LEFT_BIAS, "left_bias": True}):
        result = solve_pixel(z, without_left, 128, **options)
        assert result["n_L"] == result["n_P"]
        assert (result["step"], result["partner"], result["value"]) == (3, "R", B)

    with_left = {"L": (F, False), "A": None, "R": (B, False)}
    assert solve_pixel(z, with_left, 128)["choice"] == "P"
    assert solve_pixel(z, with_left, 128, rule=LEFT_BIAS)["choice"] == "L"


def test_single_candidate_keeps_a_dim_surface_apart():
    """A dim D beside a bright F: with one shift for both, D's self product would scale to 0 and
    any positive dot product would pass. Each self product has its own shift, so D is told apart
    from F, and an exact multiple of either still qualifies."""
    bright = (-2427, 1763, -2934, -624)
    dim = (-74, -29, -2, -80)
    assert dot(bright, dim) > 0
    assert not single_qualifies(dim, bright) and not single_qualifies(bright, dim)
    assert single_qualifies(tuple(v // 2 for v in (-2428, 1762, -2934, -624)), (-2428, 1762, -2934, -624))
    assert single_qualifies(tuple(3 * v for v in dim), dim)
    result = solve_pixel(dim, {"L": None, "A": (bright, False), "R": (dim, False)}, 128)
    assert (result["step"], result["partner"], result["value"]) == (4, "R", dim)


def test_single_candidate_only_where_every_pair_is_singular():
    """z = 0.95 F + 0.05 B lies within the single test's allowance of F. The pair (L, R) is
    regular and gives F 95%, so at T = 250 the pixel is discarded rather than kept by L alone;
    at T = 240 the pair keeps F."""
    def phasor(amplitude, depth):
        angle = 2 * math.pi * depth / 7500
        return tuple(round(amplitude * f(k * angle)) for k, f in ((3, math.cos), (3, math.sin), (4, math.cos), (4, math.sin)))
    front, back = phasor(1500, 1000), phasor(1500, 2000)
    z = tuple(round(0.95 * f + 0.05 * b) for f, b in zip(front, back))
    assert single_qualifies(z, front)
    cands = {"L": (front, False), "A": (front, False), "R": (back, False)}
    assert solve_pixel(z, cands, 250)["class"] == DISCARDED
    result = solve_pixel(z, cands, 240)
    assert (result["class"], result["step"], result["choice"]) == (RESOLVED, 1, "L")
