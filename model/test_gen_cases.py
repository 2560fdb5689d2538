# =============================================================================
# test_gen_cases.py  -  lane and revision settings of the case generator
# =============================================================================

import random
from pathlib import Path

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


@pytest.fixture
def metal_rev():
    """Set the generator's metal revision for one test, then restore 0."""
    yield g.set_metal_rev
    g.set_metal_rev(0)


@pytest.mark.parametrize("argv", [["--lanes", "2"], ["no_such_run"], ["--metal-rev", "256"],
                                  ["--metal-rev", "1", "ring_reset"],
                                  ["--metal-rev", "1", "ring_reset_rev", "workload"]])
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


@pytest.mark.parametrize("metal, name", [(0, "ring_reset_rev0"), (1, "ring_reset_rev1")])
def test_revision_case_extends_ring_reset(metal_rev, metal, name):
    released, _ = g.build("ring_reset", 1, [], 12)
    metal_rev(metal)
    case, _ = g.build("ring_reset_rev", 1, [], 12)
    assert case.name == name
    assert case.records == released.records
    assert case.bins == released.bins
    assert case.script[:len(released.script)] == released.script
    added = [(op, a, b, c) for op, a, b, c, _ in case.script[len(released.script):]]
    assert (g.OPS["RING_READ"], m.REG_REVISION, 0x100 | metal, g.FULL) in added
    assert added[-1][0] == g.OPS["RING_SYNC"]


def test_four_lane_revision_case_name(lanes):
    lanes(4)
    assert g.case_name("ring_reset_rev") == "ring_reset_rev0_4lane"


def test_released_cases_leave_revision_unread():
    """REVISION reads nonzero, so a released case that read 0x06 would now fail."""
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    released = [folder for folder in sorted(cases.iterdir())
                if (folder / "script.hex").exists() and not folder.name.startswith("ring_reset_rev")]
    assert len(released) >= 24
    for folder in released:
        for line in (folder / "script.hex").read_text().splitlines()[1:]:
            op, a, c = int(line[0:2], 16), int(line[2:8], 16), int(line[16:32], 16)
            if op in (g.OPS["RING_READ"], g.OPS["RING_WRITE"], g.OPS["FIGURE_READ"]):
                assert a != m.REG_REVISION, f"{folder.name}: {line}"
            if op == g.OPS["RING_FRAME"] and (c >> 40) & 0x3F == m.RING_NODE:
                assert (c >> 32) & 0xFF != m.REG_REVISION, f"{folder.name}: {line}"
