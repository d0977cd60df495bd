import filecmp

import pytest

import cases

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
    assert all(len(line) == 8 and int(line, 16) >> 29 == 0 for line in expected)
    assert all(len(line) == 32 for line in events)
    cycles = [int(line[:8], 16) for line in events]
    assert cycles == sorted(cycles)
    assert int(events[-1][8:10], 16) == cases.END and cycles[-1] == len(stim) - 1
    kinds = {int(line[8:10], 16) for line in events}
    assert kinds <= {1, 2, 3, 4, 5, 6, 7, 15}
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


def test_reset_guard_bands_are_enforced():
    case = cases.Case("reset_race")
    case.core_reset(200)
    case.write(200 + cases.RESET_EDGES + 4, cases.THRESHOLD, 1)
    with pytest.raises(ValueError, match="rst_n edge"):
        case.run()
