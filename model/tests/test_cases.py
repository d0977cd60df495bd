import filecmp
import random
from collections import namedtuple

import pytest

import cases
import mpi_model
from mpi_model import DISCARDED, PLAIN, RESOLVED, STATUS

NAMES = [builder.__name__ for builder in cases.BUILDERS]


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    cases.generate(directory, report=False)
    return directory


def lines(name, suffix):
    return (cases.CASE_DIR / f"{name}.{suffix}").read_text().splitlines()


@pytest.mark.parametrize("name", NAMES)
@pytest.mark.parametrize("suffix", ["stim", "exp", "evt"])
def test_case_files_match_fresh_generation(fresh, name, suffix):
    assert (cases.CASE_DIR / f"{name}.{suffix}").is_file()
    assert filecmp.cmp(fresh / f"{name}.{suffix}", cases.CASE_DIR / f"{name}.{suffix}", shallow=False)


@pytest.mark.parametrize("name", NAMES)
def test_case_formats(name):
    stim, expected, events = lines(name, "stim"), lines(name, "exp"), lines(name, "evt")
    assert len(stim) == len(expected) < 60_000
    assert all(len(line) == 14 and int(line, 16) >> 55 == 0 for line in stim)
    assert all(len(line) == 8 and (int(line, 16) & ~cases.UNKNOWN_DATA) >> 29 == 0 for line in expected)
    assert all(int(line, 16) & 0x63FF_FFFF == 0 for line in expected if int(line, 16) & cases.UNKNOWN_DATA)
    assert all(len(line) == 32 for line in events)
    cycles = [int(line[:8], 16) for line in events]
    assert cycles == sorted(cycles)
    assert int(events[-1][8:10], 16) == cases.END and cycles[-1] == len(stim) - 1
    kinds = {int(line[8:10], 16) for line in events}
    assert kinds <= {1, 2, 3, 4, 5, 6, 7, 8, 15}
    assert cases.FRAME_INFO in kinds


def test_bench_budget():
    assert sum(len(lines(name, "stim")) for name in NAMES) < 300_000


@pytest.mark.parametrize("name", NAMES)
def test_every_case_produces_output(name):
    assert any(int(line, 16) >> 28 & 1 for line in lines(name, "exp"))


def test_timing_rules_are_enforced():
    case = cases.Case("too_close")
    case.write(cases.FIRST_ACCESS, cases.THRESHOLD, 1)
    case.write(cases.FIRST_ACCESS + 10, cases.THRESHOLD, 2)
    with pytest.raises(ValueError, match="too close"):
        case.run()

    case = cases.Case("unstable_read")
    ready = case.configure(cases.FIRST_ACCESS, width=4, height=2, period=40)
    case.read(ready - 20, cases.STATUS)
    case.frame(ready, [[(100, 0, 100, 0)] * 4] * 2, 40)
    with pytest.raises(ValueError, match="changes at edge"):
        case.run()

    case = cases.Case("late_write")
    ready = case.configure(cases.FIRST_ACCESS, width=4, height=2, period=40)
    case.write(ready + 16, cases.THRESHOLD, 3)
    case.frame(ready + 60, [[(100, 0, 100, 0)] * 4] * 2, 40)
    with pytest.raises(ValueError, match="races edge"):
        case.run()


@pytest.mark.parametrize("builder", [cases.depth_edges])
def test_required_outcomes_are_checked(monkeypatch, builder):
    builder().run()
    monkeypatch.setattr(mpi_model, "PARTNER_RULE", mpi_model.PROJECTION)
    with pytest.raises(ValueError, match="required"):
        builder().run()


def test_reset_guard_bands_are_enforced():
    case = cases.Case("reset_race")
    case.core_reset(200)
    case.write(200 + cases.RESET_EDGES + 4, cases.THRESHOLD, 1)
    with pytest.raises(ValueError, match="rst_n edge"):
        case.run()


# Directed stimulus that the bench relies on

def recorded(monkeypatch, builder, name):
    """Run a case, keeping the arguments and result of every call of the model function name."""
    calls = []
    original = getattr(mpi_model, name)

    def recording(*arguments, **options):
        result = original(*arguments, **options)
        calls.append((arguments, result))
        return result

    monkeypatch.setattr(mpi_model, name, recording)
    builder().run()
    return calls


def amplitude_differences(window):
    return [abs(mpi_model.amplitude(window[a]) - mpi_model.amplitude(window[b]))
            for a, b in mpi_model.OPPOSITE_PAIRS]


def phase_step(window, edge_cos):
    return any(mpi_model.pair_steps(window[a], window[b], 0x7FFF, edge_cos)
               for a, b in mpi_model.OPPOSITE_PAIRS)


def test_settings_steps_around_edge_amp_bit_11(monkeypatch):
    calls = recorded(monkeypatch, cases.settings, "edge_flag")
    amplitude_only = [(max(amplitude_differences(window)), edge_amp, flag)
                      for (window, edge_amp, edge_cos, bypass), flag in calls
                      if 2048 <= edge_amp < 4096 and not bypass and not phase_step(window, edge_cos)]
    above = {difference - edge_amp for difference, edge_amp, flag in amplitude_only if difference >> 11 & 1}
    assert {-1, 1} <= above
    cleared = [flag for difference, edge_amp, flag in amplitude_only
               if flag != ((difference & ~0x800) > edge_amp)]
    forced = [flag for difference, edge_amp, flag in amplitude_only
              if flag != ((difference | 0x800) > edge_amp)]
    assert True in cleared and False in forced


# Pair judgement of the base revision
# Each visited pair gives five bits: det > 0, n_L + n_P > 0, L leading (n_L - n_P > 0) and
# both threshold comparisons. The pair qualifies on either comparison and the lead selects
# the one that decides, so a fault in any bit can move the partner as well as the outcome.

SOLVE_PIXEL = mpi_model.solve_pixel


def pair_bits(terms, threshold):
    n_L, n_P = terms["n_L"], terms["n_P"]
    total = n_L + n_P
    return {"det": terms["det"] > 0, "sum": total > 0, "lead": n_L - n_P > 0,
            "left": 256 * n_L >= threshold * total, "partner": 256 * n_P >= threshold * total}


def shifted_bits(lead=0, floor=0):
    """Pair bits with L leading only above lead and the sum positive only above floor."""
    def bits(terms, threshold):
        n_L, n_P = terms["n_L"], terms["n_P"]
        return dict(pair_bits(terms, threshold), lead=n_L - n_P > lead, sum=n_L + n_P > floor)
    return bits


def judge(z, cands, threshold, num_candidates=3, bits=pair_bits):
    """(partner, kept candidate or None, terms of every visited pair with L) of an edge pixel.

    Only the pairs with L are judged by bits. When none of them qualifies, the model's own later
    steps decide.
    """
    present = {name: tuple(cands[name][0]) for name in mpi_model.CANDIDATE_SETS[num_candidates]
               if cands.get(name) is not None and not cands[name][1]}
    visited = []
    if "L" in present:
        projected, _ = mpi_model.choose_partner(z, present)
        order = [name for name in mpi_model.PARTNER_ORDER if name in present]
        if projected is not None:
            order.remove(projected)
            order.insert(0, projected)

        for name in order:
            terms = mpi_model.normal_equations(z, present["L"], present[name])
            visited.append(terms)
            found = bits(terms, threshold)
            if found["det"] and found["sum"] and (found["left"] or found["partner"]):
                winner = "L" if found["lead"] else "P"
                return name, winner if found["left" if winner == "L" else "partner"] else None, visited
        if mpi_model.single_qualifies(z, present["L"]):
            return None, "L", visited

    # Steps without L
    rest = SOLVE_PIXEL(z, dict(cands, L=None), threshold, num_candidates, partner_rule=mpi_model.FALLBACK)
    return rest["partner"], "P" if rest["class"] == RESOLVED else None, visited


def solve_judged(bits):
    """solve_pixel with every visited pair judged by bits."""
    def solve(z, cands, threshold, num_candidates=3, **options):
        result = SOLVE_PIXEL(z, cands, threshold, num_candidates, **options)
        partner, kept, _ = judge(z, cands, threshold, num_candidates, bits)
        mutant = dict(result, partner=partner, value=tuple(z), flag=True, choice="RAW")
        mutant["class"] = DISCARDED
        if kept is not None:
            value = cands["L" if kept == "L" else partner][0]
            mutant.update({"class": RESOLVED, "value": tuple(value), "flag": False, "choice": kept})
        return mutant
    return solve


def test_solver_corners_reach_decision_boundaries(monkeypatch):
    calls = recorded(monkeypatch, cases.solver_corners, "solve_pixel")
    seen = set()
    for arguments, result in calls:
        partner, kept, visited = judge(*arguments)
        assert (partner, kept) == (result["partner"], result["choice"] if result["class"] == RESOLVED else None)
        for terms in visited:
            n_L, n_P = terms["n_L"], terms["n_P"]
            for label, value, change in (("lead", n_L - n_P, {"lead": 1}), ("tie", n_L - n_P, {"lead": -1}),
                                         ("sum", n_L + n_P, {"floor": 1}), ("zero", n_L + n_P, {"floor": -1})):
                target = 0 if label in ("tie", "zero") else 1
                if value == target and judge(*arguments, bits=shifted_bits(**change))[:2] != (partner, kept):
                    seen.add(label)
    assert seen == {"lead", "tie", "sum", "zero"}


# Solver scenarios of the model tests, run on the bench

FOREGROUND = (1000, 0, 1000, 0)
BACKGROUND = (0, 1000, 0, 1000)
WEAK_FOREGROUND = (100, 0, 100, 0)
WEAK_BACKGROUND = (0, 100, 0, 100)

Pixel = namedtuple("Pixel", "z edge shift value shown")


@pytest.fixture(scope="module")
def corner_frames():
    """Settings and solved pixels of every frame of solver_corners."""
    frames = {}
    latest = {}
    process = mpi_model.Engine._process
    edge_flag = mpi_model.edge_flag
    solve_pixel = mpi_model.solve_pixel

    def recording_edge(*arguments):
        latest["edge"] = edge_flag(*arguments)
        return latest["edge"]

    def recording_solve(*arguments, **options):
        latest["solve"] = solve_pixel(*arguments, **options)
        return latest["solve"]

    def recording_process(engine, frame, x, r, trigger):
        latest.clear()
        process(engine, frame, x, r, trigger)
        word, _ = engine.schedule[trigger + mpi_model.OUTPUT_DELAY]
        shift = latest["solve"]["s"] if "solve" in latest else None
        pixels = frames.setdefault(frame.start, (frame.settings, {}))[1]
        pixels[(x, r)] = Pixel(frame.raw[r][x], latest["edge"], shift, frame.resolved[r][x][0], word[5])

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(mpi_model, "edge_flag", recording_edge)
        patch.setattr(mpi_model, "solve_pixel", recording_solve)
        patch.setattr(mpi_model.Engine, "_process", recording_process)
        cases.solver_corners().run()
    return list(frames.values())


def edge_columns(frames, threshold, middles, left, right):
    """Columns at threshold holding one of middles in every row between left and right.

    right is None for the last column. Every pixel of a column found must be an edge pixel.
    """
    found = []
    for settings, pixels in frames:
        if settings.threshold != threshold or settings.height < 3:
            continue
        width, height = settings.width, settings.height
        for x in range(1, width):
            column = [pixels[(x, r)] for r in range(height)]
            beside = {pixels[(x - 1, r)].z for r in range(height)}
            beyond = {pixels[(x + 1, r)].z if x < width - 1 else None for r in range(height)}
            if all(pixel.z in middles for pixel in column) and beside == {left} and beyond == {right}:
                assert all(pixel.edge for pixel in column)
                found.append(column)
    assert found
    return found


def resolved_in_every_row(column, value):
    return [(pixel.shown, pixel.value) for pixel in column] == [(RESOLVED, value)] * len(column)


# Below row 0, A is the foreground like L, so the pair is singular and R is the partner.
def test_solver_corners_vertical_edge(corner_frames):
    middle = cases.mix(FOREGROUND, BACKGROUND, 0.6)
    for column in edge_columns(corner_frames, 128, {middle}, FOREGROUND, BACKGROUND):
        assert resolved_in_every_row(column, FOREGROUND)


def test_solver_corners_equal_mix(corner_frames):
    middle = cases.mix(FOREGROUND, BACKGROUND, 0.5)
    for column in edge_columns(corner_frames, 154, {middle}, FOREGROUND, BACKGROUND):
        assert [(pixel.shown, pixel.value) for pixel in column] == [(DISCARDED, middle)] * len(column)


def test_solver_corners_last_column(corner_frames):
    middles = {cases.mix(FOREGROUND, BACKGROUND, weight) for weight in (0.1, 0.2, 0.3)}
    columns = edge_columns(corner_frames, 154, middles, FOREGROUND, None)
    assert {pixel.z for column in columns for pixel in column} == middles
    for column in columns:
        assert [pixel.shown for pixel in column] == [DISCARDED] * len(column)


def test_solver_corners_weak_edge(corner_frames):
    middle = cases.mix(WEAK_FOREGROUND, WEAK_BACKGROUND, 0.7)
    for column in edge_columns(corner_frames, 154, {middle}, WEAK_FOREGROUND, WEAK_BACKGROUND):
        assert column[0].shift == 4
        assert resolved_in_every_row(column, WEAK_FOREGROUND)


def test_settings_saturate_depth_and_confidence(monkeypatch):
    calls = recorded(monkeypatch, cases.settings, "depth")
    wrapped_depths = set()
    high_bits = set()
    for (value, cls, range_scale, conf_min, unwrap_tol), result in calls:
        total, error = mpi_model.unwrap(mpi_model.cordic(*value[:2]), mpi_model.cordic(*value[2:]))
        product = total * range_scale
        if product >> 36 and (product >> 20) & 0xFFFF != 0xFFFF:
            assert result[0] == 0xFFFF
            wrapped_depths.add(range_scale)
        amplitude = mpi_model.amplitude(value)
        if amplitude >> 13 and (amplitude >> 5) & 0xFF != 0xFF and abs(error) <= unwrap_tol:
            assert result[1] == 255
            high_bits.add(amplitude >> 13)
    assert wrapped_depths and high_bits == {1, 2}


def test_bit_flips_need_every_bit_to_show():
    assert len(cases.bit_flips((300, 300, -200, 250), 0xFFFF, 0xFFFF)) == 53
    with pytest.raises(ValueError, match="inverting bit 0 of"):
        cases.bit_flips((300, -300, 300, -300), 0xFFFF, 0xFFFF)


def test_borders_scan_frame_shows_every_stuck_bit():
    """In the frame with scan_mode at 1, each compared row shows either level of any data bit in each half."""
    case = cases.borders()
    frames = {}
    process = mpi_model.Engine._process

    def recording(engine, frame, x, r, trigger):
        frames[frame.start] = frame
        process(engine, frame, x, r, trigger)

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(mpi_model.Engine, "_process", recording)
        stim, expected, _, _ = case.run()
    scanned = [frame for frame in frames.values() if frame.scan_mode]
    assert len(scanned) == 1
    frame = scanned[0]
    settings = frame.settings
    assert settings.bypass and frame.width > 320
    words = [stim[frame.start + 2 * x][3] for x in range(frame.width)]
    assert all(stim[frame.start + r * frame.period + 2 * x][3] == word
               for r in range(frame.height) for x, word in enumerate(words))

    def shown(word):
        return mpi_model.depth(mpi_model.unpack(word), PLAIN, settings.range_scale, settings.conf_min,
                               settings.unwrap_tol)

    for r in range(frame.height):
        outputs = [expected[frame.start + (r + 1) * frame.period + 2 * x + 31] for x in range(frame.width)]
        if r == frame.height - 1:
            assert all(output[0] and output[3:] == (None, None, None) for output in outputs)
            continue
        assert [output[3:] for output in outputs] == [shown(word) for word in words]
        for half in (range(320), range(320, frame.width)):
            for bit in range(52):
                for level in (0, 1):
                    assert any((words[x] >> bit & 1) != level and shown(words[x] ^ 1 << bit) != outputs[x][3:]
                               for x in half), (r, bit, level)


def test_contract_breaks_the_first_slots_of_a_frame():
    *_, engine = cases.contract().run()
    offsets = {violation - start for violation in engine.violation_edges for start in engine.sof_edges}
    assert {0, 1} <= offsets


def test_core_reset_follows_a_violation():
    case = cases.core_reset()
    _, _, records, engine = case.run()
    falls = {cycle - violation for cycle, kind, length in case.pulses if kind == cases.RST_PULSE
             for violation in engine.violation_edges}
    assert {1, 2} <= falls
    for violation in engine.violation_edges:
        fall = min(cycle for cycle, kind, length in case.pulses if kind == cases.RST_PULSE and cycle > violation)
        status = [record for record in records if record[1] == cases.APB_READ and record[3] == STATUS
                  and fall < record[0] < fall + 200]
        assert status and all(data == 0 and mask & 1 for cycle, kind, error, addr, data, mask in status)


# Mutants that only directed frames kill

def bits_without_lead_bit(terms, threshold):
    """Pair bits with bit 5 of b_P G_LL cleared in n_P, though not in the sum n_L + n_P."""
    n_P = terms["n_P"] - (terms["b_P"] * terms["G_LL"] & 32)
    total = terms["n_L"] + terms["n_P"]
    return dict(pair_bits(terms, threshold), lead=terms["n_L"] - n_P > 0, partner=256 * n_P >= threshold * total)


def left_test(threshold, n_L, n_P, forced_carry=0):
    """256 n_L >= T (n_L + n_P) as the solver forms it, a carry-save sum and its sign.

    forced_carry is ORed into the carry of the compressor that adds 256 n_P and 256 (n_L - n_P).
    """
    mask = (1 << 35) - 1
    total = n_L + n_P
    rows = []
    ones = 0
    for k in range(5):
        high = threshold >> (2 * k + 1) & 1
        middle = threshold >> (2 * k) & 1
        low = threshold >> (2 * k - 1) & 1 if k else 0
        positive = not high and (middle or low)
        multiple = total if middle != low else 2 * total if high != middle else 0
        multiple &= mask
        rows.append(((multiple ^ mask if positive else multiple) << (2 * k)) & mask)
        ones |= positive << (2 * k)
    rows.append(ones)

    def compress(a, b, c):
        return ((a & b | a & c | b & c) << 1) & mask, a ^ b ^ c

    first_a = compress(*rows[0:3])
    first_b = compress(*rows[3:6])
    second = compress(first_a[0], first_a[1], first_b[1])
    left_second = compress(first_b[0], (n_P << 8) & mask, ((n_L - n_P) << 8) & mask)
    left_second = (left_second[0] | forced_carry, left_second[1])
    left_third = compress(second[0], second[1], left_second[1])
    carry, partial = compress(left_third[0], left_third[1], left_second[0])
    return (carry + partial) & mask < 1 << 34


def bits_with_left_carry_bit(terms, threshold):
    """Pair bits with bit 10 of the left test's carry held at 1."""
    left = left_test(threshold, terms["n_L"], terms["n_P"], forced_carry=1 << 10)
    return dict(pair_bits(terms, threshold), left=left)


def edge_without_bound_bit(window, edge_amp, edge_cos, bypass):
    """edge_flag with bit 3 of m_f(u) m_f(v) cleared in the cosine bound."""
    if bypass:
        return False
    for a, b in mpi_model.OPPOSITE_PAIRS:
        u, v = window[a], window[b]
        if abs(mpi_model.amplitude(u) - mpi_model.amplitude(v)) > edge_amp:
            return True
        for f in (0, 1):
            inner = u[2 * f] * v[2 * f] + u[2 * f + 1] * v[2 * f + 1]
            product = mpi_model.norm1(u, f) * mpi_model.norm1(v, f)
            if 256 * inner < edge_cos * (product & ~8):
                return True
    return False


def edge_without_pair_bound_bit(pair):
    """edge_flag with bit 3 of m_f(u) m_f(v) cleared in the cosine bound of one pair only."""
    def flag(window, edge_amp, edge_cos, bypass):
        if bypass:
            return False
        for index, (a, b) in enumerate(mpi_model.OPPOSITE_PAIRS):
            u, v = window[a], window[b]
            if abs(mpi_model.amplitude(u) - mpi_model.amplitude(v)) > edge_amp:
                return True
            for f in (0, 1):
                inner = u[2 * f] * v[2 * f] + u[2 * f + 1] * v[2 * f + 1]
                product = mpi_model.norm1(u, f) * mpi_model.norm1(v, f)
                if index == pair:
                    product &= ~8
                if 256 * inner < edge_cos * product:
                    return True
        return False
    return flag


def outputs_by_frame(builder, solve_after_left=None, solve_otherwise=None, edge_flag=None):
    """Output word of every pixel, by frame start.

    solve_after_left replaces solve_pixel only for pixels whose left neighbor kept L, which the
    engine solves against its resolved register. solve_otherwise replaces it for the others.
    """
    frames = {}
    state = {"choice": None}
    process = mpi_model.Engine._process

    def solving(*arguments, **options):
        replacement = solve_after_left if state["left"] == "L" else solve_otherwise
        result = (replacement or SOLVE_PIXEL)(*arguments, **options)
        state["choice"] = result["choice"] if result["class"] == RESOLVED else None
        return result

    def processing(engine, frame, x, r, trigger):
        state["left"] = state["choice"] if x > 0 else None
        state["choice"] = None
        process(engine, frame, x, r, trigger)
        frames.setdefault(frame.start, {})[(x, r)] = engine.schedule[trigger + mpi_model.OUTPUT_DELAY][0]

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(mpi_model, "solve_pixel", solving)
        patch.setattr(mpi_model.Engine, "_process", processing)
        if edge_flag is not None:
            patch.setattr(mpi_model, "edge_flag", edge_flag)
        builder().run()
    return frames


def frame_changes(builder, index, **mutant):
    good = outputs_by_frame(builder)
    bad = outputs_by_frame(builder, **mutant)
    start = list(good)[index]
    return [(good[start][pixel], bad[start][pixel]) for pixel in good[start]
            if good[start][pixel] != bad[start][pixel]]


def test_solver_corners_kill_lead_bit_after_left_choice():
    assert frame_changes(cases.solver_corners, -1, solve_after_left=solve_judged(bits_without_lead_bit))


def test_settings_kill_cosine_bound_bit():
    changes = frame_changes(cases.settings, -1, edge_flag=edge_without_bound_bit)
    assert any(good[5] != PLAIN and bad[5] == PLAIN for good, bad in changes)


# Every pair has its own bound in the RTL, so a fault in one pair must show while the others hold.
@pytest.mark.parametrize("pair", range(4))
def test_settings_kill_cosine_bound_bit_of_each_pair(pair):
    changes = frame_changes(cases.settings, -1, edge_flag=edge_without_pair_bound_bit(pair))
    assert any(good[5] != PLAIN and bad[5] == PLAIN for good, bad in changes)


def test_left_test_matches_the_comparison():
    rng = random.Random(11)
    for _ in range(20000):
        threshold = rng.randrange(256)
        n_L, n_P = rng.randrange(-(1 << 22), 1 << 22), rng.randrange(-(1 << 22), 1 << 22)
        assert left_test(threshold, n_L, n_P) == (256 * n_L >= threshold * (n_L + n_P))


# The engine solves a pixel after a plain left neighbor in the lane that also serves the
# partner, so the fault is applied wherever the left neighbor did not keep L.
def test_solver_corners_kill_left_carry_bit_after_plain_left():
    changes = frame_changes(cases.solver_corners, -2, solve_otherwise=solve_judged(bits_with_left_carry_bit))
    assert any(good[5] == DISCARDED and bad[5] == RESOLVED for good, bad in changes)


def with_positive_digit_5(b):
    """b with digit 5 of its radix-4 Booth code replaced by the digit's magnitude."""
    digit = (b >> 10 & 1) + (b >> 9 & 1) - 2 * (b >> 11 & 1)
    return b + (abs(digit) - digit) * 1024


def wrapped(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bits_with_positive_digit_5(numerator):
    """Pair bits with digit 5 of b_L taken positive in n_L + n_P, n_L - n_P or n_P only.

    The RTL forms the three numerators as sums of Booth rows, with widths of 25, 25 and 24 bits.
    """
    def bits(terms, threshold):
        error = with_positive_digit_5(terms["b_L"]) - terms["b_L"]
        n_sum = terms["n_L"] + terms["n_P"]
        n_difference = terms["n_L"] - terms["n_P"]
        n_P = terms["n_P"]
        if numerator == "sum":
            n_sum = wrapped(n_sum + error * (terms["G_PP"] - terms["G_LP"]), 25)
        elif numerator == "difference":
            n_difference = wrapped(n_difference + error * (terms["G_PP"] + terms["G_LP"]), 25)
        else:
            n_P = wrapped(n_P - error * terms["G_LP"], 24)
        return {"det": terms["det"] > 0, "sum": n_sum > 0, "lead": n_difference > 0,
                "left": 256 * (n_P + n_difference) >= threshold * n_sum,
                "partner": 256 * n_P >= threshold * n_sum}
    return bits


def test_positive_digit_5_matches_the_booth_rows():
    rng = random.Random(12)
    for _ in range(20000):
        b = rng.randrange(-2048, 2048)
        rows = 0
        for k in range(6):
            high, middle, low = b >> (2 * k + 1) & 1, b >> (2 * k) & 1, b >> (2 * k - 1) & 1 if k else 0
            magnitude = 1 if middle != low else 2 if high != middle else 0
            negative = high and not (middle and low) if k != 5 else high and middle and low
            rows += (-magnitude if negative else magnitude) << (2 * k)
        assert rows == with_positive_digit_5(b)


# Digit 5 of b_L is negative only for b_L from -2048 to -513, which needs z nearly opposite L.
@pytest.mark.parametrize("numerator", ["sum", "difference", "partner"])
def test_solver_corners_kill_positive_digit_5_of_b_L(numerator):
    solve = solve_judged(bits_with_positive_digit_5(numerator))
    assert frame_changes(cases.solver_corners, -3, solve_otherwise=solve)
    assert frame_changes(cases.solver_corners, -3, solve_after_left=solve)


# Cases of the ECO revision

def sources_of(builder, after=0):
    """(source of L, n_L, n_P, CTRL.LEFT_BIAS, outcome, outcome without the bias) of every pixel
    decided by a pair with L.

    The source is the left neighbor's choice: RAW for a plain neighbor, L or P for a resolved one.
    Only frames starting at edge after or later are looked at.
    """
    found = []
    state = {"choice": None}
    process = mpi_model.Engine._process

    def solving(*arguments, **options):
        result = SOLVE_PIXEL(*arguments, **options)
        if result["step"] == 1 and state["start"] >= after:
            plain = SOLVE_PIXEL(*arguments, **dict(options, left_bias=False))
            found.append((state["left"], result["n_L"], result["n_P"], options["left_bias"],
                          (result["class"], result["choice"]), (plain["class"], plain["choice"])))
        state["choice"] = result["choice"] if result["class"] == RESOLVED else None
        return result

    def processing(engine, frame, x, r, trigger):
        state["left"] = state["choice"] if x > 0 else None
        state["choice"] = "RAW"
        state["start"] = frame.start
        process(engine, frame, x, r, trigger)

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(mpi_model, "solve_pixel", solving)
        patch.setattr(mpi_model.Engine, "_process", processing)
        builder().run()
    return found


def eco_solver_corners():
    return cases.solver_corners(mpi_model.LEFT_BIAS)


def test_eco_revision_generates_the_base_cases(tmp_path):
    cases.generate(tmp_path, report=False, rule=mpi_model.LEFT_BIAS)
    assert sorted(path.name for path in tmp_path.iterdir()) == sorted(
        f"{name}.{suffix}" for name in NAMES for suffix in ("stim", "exp", "evt"))


def test_eco_solver_corners_carries_left_bias():
    base = cases.solver_corners()
    eco = eco_solver_corners()
    assert base.rule == mpi_model.BASE and eco.rule == mpi_model.LEFT_BIAS
    base_stim = base.run()[0]
    stim, expected = eco.run()[:2]
    assert base.end < eco.end < base.end + 20_000
    assert stim[:base.end] == base_stim[:base.end]
    assert any(word[0] for word in expected[base.end:])

    # The base rule gives other outputs for the bias scenarios
    eco.rule = mpi_model.BASE
    assert eco.run()[1][base.end:] != expected[base.end:]


def test_left_bias_reaches_rule_boundaries():
    seen = set()
    for source, n_L, n_P, bias, outcome, plain in sources_of(eco_solver_corners, cases.solver_corners().end):
        winner = outcome[1] if outcome[0] == RESOLVED else None
        if n_L == n_P and n_L + n_P > 0:
            assert winner in ("L", None)
            seen.add((source, "tie", winner))
        if bias and n_P > 0 and n_L + (n_P >> 3) - n_P in (0, -1):
            seen.add((source, n_L + (n_P >> 3) - n_P, winner))
        if outcome != plain:
            seen.add((source, "bias"))
    for source in ("RAW", "L"):
        assert {(source, "tie", "L"), (source, 0, "L"), (source, -1, "P"), (source, "bias")} <= seen
    assert {("P", "tie", "L"), ("P", "bias")} <= seen
