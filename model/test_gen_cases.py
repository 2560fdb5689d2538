# =============================================================================
# test_gen_cases.py  -  lane setting of the case generator
# =============================================================================

import random

import pytest

import ctb_model as m
import gen_cases as g


@pytest.fixture
def lanes():
    """Set the generator's lane count for one test, then restore the default."""
    yield g.set_lanes
    g.set_lanes(m.LANES)


@pytest.mark.parametrize("count, name, rate", [(3, "latency", 375), (4, "latency_4lane", 500)])
def test_latency_case_at_each_lane_count(lanes, count, name, rate):
    lanes(count)
    case, segment = g.build("latency", 1, [], 4 * count)
    assert case.name == name
    assert g.MIN_RATE == rate
    assert len(case.records) == len(case.bins) == len(segment.results) == count
    assert all(case.bins[lane] for lane in range(count))
    checks = [a for op, a, *_ in case.script if op == g.OPS["CHECK_LANES"]]
    assert checks == [count]
    named = {a for op, a, *_ in case.script if op in (g.OPS["LANE_RECORDS"], g.OPS["LANE_BINS"])}
    assert named == set(range(count))


def test_four_lane_rows_wrap_to_lane_0(lanes):
    lanes(4)
    config = m.Config(width=256, height=5 * m.CTU_SIZE)
    contents = [g.Content(random.Random(2), config)]
    segment = g.make_segment([config], g.Chooser(random.Random(1), g.Style(), contents))
    assert [span.lane for span in segment.rows] == [0, 1, 2, 3, 0]


@pytest.mark.parametrize("argv", [["--lanes", "2"], ["no_such_run"]])
def test_bad_arguments_are_refused(argv):
    with pytest.raises(SystemExit):
        g.main(argv)


def test_deep_and_edge_rows(lanes):
    lanes(4)
    case = g.Case("deep_and_edge", 1, [])
    segment = g.deep_and_edge(random.Random(1), case)
    assert [span.lane for span in segment.rows] == [0, 1, 2, 3]
    for lane, result in enumerate(segment.results):
        assert result.error_count == 0
        first = segment.streams[lane][:len(g.DEEPEST)]
        assert [m.record_kind(record) for record in first] == [m.KIND_SPLIT] * len(g.DEEPEST)
        assert [m.record_split(record) for record in first] == g.DEEPEST
