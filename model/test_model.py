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


def test_diagonal_position_rounds_once(window):
    ax, ay = 8, 9
    s = window
    taps_x = model.TAPS[1]
    taps_y = model.TAPS[-1]
    diagonal = model.predict(s, ax, ay, 1, -1)
    for i, j in ((0, 0), (7, 4), (15, 15)):
        total = 0
        for r in range(5):
            for t in range(5):
                total += taps_y[r] * taps_x[t] * int(s[ay + i + r - 2, ax + j + t - 2])
        assert diagonal[i, j] == min(max((total + 8192) >> 14, 0), 255)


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
    assert model.derive(-5, 2, 3) == 8
    assert model.derive(0, 2, 3) == 0
    assert model.derive(-7, 4, 4) == 7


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
