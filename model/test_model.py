import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import hoolock_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


@pytest.fixture(scope="module")
def window():
    rng = np.random.default_rng(7)
    return rng.integers(0, 256, size=(32, 32))


# ARITHMETIC
def test_integer_position_is_the_sample(window):
    assert (model.predict(window, 9, 5, 0, 0) == window[5:21, 9:25]).all()


def test_half_positions_use_the_four_tap_filter(window):
    ax, ay = 6, 7
    s = window
    horizontal = model.predict(s, ax, ay, -2, 0)
    vertical = model.predict(s, ax, ay, 0, 2)
    for i, j in ((0, 0), (3, 11), (15, 15)):
        r, c = ay + i, ax + j
        left = -int(s[r, c - 2]) + 5 * int(s[r, c - 1]) + 5 * int(s[r, c]) - int(s[r, c + 1])
        below = -int(s[r - 1, c]) + 5 * int(s[r, c]) + 5 * int(s[r + 1, c]) - int(s[r + 2, c])
        assert horizontal[i, j] == min(max((left + 4) >> 3, 0), 255)
        assert vertical[i, j] == min(max((below + 4) >> 3, 0), 255)


def standard_sample(s, y, x):
    """The standard's luma interpolation at quarter-sample position (y, x), step by step."""
    x0, fx = x >> 2, x & 3
    y0, fy = y >> 2, y & 3

    def half_h(row, col):
        return -int(s[row, col - 1]) + 5 * int(s[row, col]) + 5 * int(s[row, col + 1]) - int(s[row, col + 2])

    def half_v(row, col):
        return -int(s[row - 1, col]) + 5 * int(s[row, col]) + 5 * int(s[row + 1, col]) - int(s[row + 2, col])

    def centre(row, col):
        return -half_h(row - 1, col) + 5 * half_h(row, col) + 5 * half_h(row + 1, col) - half_h(row + 2, col)

    def sample(row, col):
        return int(s[row, col])

    if (fx, fy) == (0, 0):
        value = sample(y0, x0)
    elif fy == 0 and fx == 2:
        value = (half_h(y0, x0) + 4) >> 3
    elif fx == 0 and fy == 2:
        value = (half_v(y0, x0) + 4) >> 3
    elif (fx, fy) == (2, 2):
        value = (centre(y0, x0) + 32) >> 6
    elif fy == 0:
        near = (half_h(y0, x0 - 1), 8 * sample(y0, x0), half_h(y0, x0), 8 * sample(y0, x0 + 1))
        far = (8 * sample(y0, x0), half_h(y0, x0), 8 * sample(y0, x0 + 1), half_h(y0, x0 + 1))
        a, b, c, d = near if fx == 1 else far
        value = (a + 7 * b + 7 * c + d + 64) >> 7
    elif fx == 0:
        near = (half_v(y0 - 1, x0), 8 * sample(y0, x0), half_v(y0, x0), 8 * sample(y0 + 1, x0))
        far = (8 * sample(y0, x0), half_v(y0, x0), 8 * sample(y0 + 1, x0), half_v(y0 + 1, x0))
        a, b, c, d = near if fy == 1 else far
        value = (a + 7 * b + 7 * c + d + 64) >> 7
    elif fx == 2:
        near = (centre(y0 - 1, x0), 8 * half_h(y0, x0), centre(y0, x0), 8 * half_h(y0 + 1, x0))
        far = (8 * half_h(y0, x0), centre(y0, x0), 8 * half_h(y0 + 1, x0), centre(y0 + 1, x0))
        a, b, c, d = near if fy == 1 else far
        value = (a + 7 * b + 7 * c + d + 512) >> 10
    elif fy == 2:
        near = (centre(y0, x0 - 1), 8 * half_v(y0, x0), centre(y0, x0), 8 * half_v(y0, x0 + 1))
        far = (8 * half_v(y0, x0), centre(y0, x0), 8 * half_v(y0, x0 + 1), centre(y0, x0 + 1))
        a, b, c, d = near if fx == 1 else far
        value = (a + 7 * b + 7 * c + d + 512) >> 10
    else:
        nearest = sample(y0 + (fy == 3), x0 + (fx == 3))
        value = (64 * nearest + centre(y0, x0) + 64) >> 7
    return min(max(value, 0), 255)


@pytest.mark.parametrize("ex", range(-2, 3))
@pytest.mark.parametrize("ey", range(-2, 3))
def test_every_offset_follows_the_standard(window, ex, ey):
    ax, ay = 8, 9
    prediction = model.predict(window, ax, ay, ex, ey)
    for i, j in ((0, 0), (7, 4), (15, 15), (3, 12)):
        assert prediction[i, j] == standard_sample(window, 4 * (ay + i) + ey, 4 * (ax + j) + ex)


def test_scale_and_shift():
    n = model.FIELD_SAMPLES
    # means 120 over 100: floor((7680 + 100) / 200) = 38, floor((3840 - 3800 + 16) / 32) = 1
    assert model.derive_weights(120 * n, 100 * n) == (38, 1)
    assert model.derive_weights(250 * n, 10 * n) == (255, 127)
    assert model.derive_weights(50 * n, 0) == (32, 50)
    # (100 * 38 + 16) >> 5 = 119, plus 1
    assert int(model.weigh(np.array(100), 38, 1)) == 120
    assert int(model.weigh(np.array(255), 255, 127)) == 255
    assert int(model.weigh(np.array(3), 16, -128)) == 0


def test_golomb_bits():
    assert [model.golomb_bits(c) for c in (0, 1, -1, 2)] == [1, 3, 3, 5]


def test_derive():
    # 5 x 3 x 256 = 3840, + 256 = 4096, >> 9 = 8
    assert model.derive(5, 2, 3) == -8
    assert model.derive(0, 2, 3) == 0
    assert model.derive(-7, 4, 4) == 7

    # negative ties round toward plus infinity before the negation: -768 + 256 = -512, >> 9 = -1
    assert model.derive(-5, 2, 3) == 7
    assert model.derive(-3, 2, 1) == 1
    assert model.derive(-77, 2, 1) == 38
    assert model.derive(3, 2, 1) == -2


# SELECTION
@pytest.fixture(scope="module")
def ties_streams():
    case = gen_cases.ties()
    case.gates()
    return case.streams()


def test_lane_counts_agree(ties_streams):
    reference, tallies = model.check_lanes(*ties_streams)
    assert len(reference.words) == 5 * model.RECORDS + 5
    assert all(tallies[lanes]["abandoned"] > 0 for lanes in model.LANE_COUNTS)


def test_abandonment_on_16x16_alone_would_lose_an_8x8_record(ties_streams):
    exhaustive = model.run(*ties_streams).words
    for lanes in model.LANE_COUNTS:
        narrow = model.run(*ties_streams, lanes=lanes, checked=(8,)).words
        assert narrow != exhaustive


# CASE FILES
@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    for name, build in gen_cases.CASES.items():
        build().write(folder)
    return folder


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_are_current(name, fresh):
    for part in ("counts", "cmd", "win", "mb", "res"):
        committed = CASES / name / (part + ".hex")
        assert committed.exists(), "%s is missing" % committed
        assert committed.read_text() == (fresh / name / (part + ".hex")).read_text(), \
            "%s differs from what model/gen_cases.py writes" % committed


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_results_match_model(name):
    cmd, win, mb, gates, res, counts = model.read_case(CASES / name)
    assert counts == [len(cmd), len(win), len(mb), len(res)]
    assert model.run(cmd, win, mb, gates).words == res


def test_fractions_case_reaches_every_backward_fraction():
    fractions = {(fx % 4, fy % 4) for _, targets in gen_cases.FRACTION_PLANS for _, (fx, fy) in targets}
    assert fractions == {(x, y) for x in range(4) for y in range(4)}


def test_fractions_case_fails_single_rounding(monkeypatch):
    cmd, win, mb, gates, res, counts = model.read_case(CASES / "fractions")
    assert model.run(cmd, win, mb, gates).words == res
    monkeypatch.setattr(model, "predict", gen_cases.quarter_product)
    assert model.run(cmd, win, mb, gates).words != res
