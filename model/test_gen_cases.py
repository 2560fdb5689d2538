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


@pytest.fixture
def base_rev():
    """Set the generator's base revision for one test, then restore the released one."""
    yield g.set_base_rev
    g.set_base_rev(m.BASE_REVISION)


@pytest.mark.parametrize("argv", [["--lanes", "2"], ["no_such_run"], ["--metal-rev", "256"],
                                  ["--metal-rev", "1", "ring_reset"],
                                  ["--metal-rev", "1", "ring_reset_rev", "workload"],
                                  ["--metal-rev", "1", "errors_write_rev0"],
                                  ["--base-rev", "256"], ["--base-rev", "-1"],
                                  ["--base-rev", "2", "ring_reset"],
                                  ["--base-rev", "2", "commit_timing"]])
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


@pytest.mark.parametrize("count, name", [(3, "ring_reset_base3_rev0"), (4, "ring_reset_base3_rev0_4lane")])
def test_base_revision_case_extends_ring_reset(lanes, base_rev, count, name):
    lanes(count)
    released, _ = g.build("ring_reset", 1, [], 12)
    base_rev(3)
    case, _ = g.build("ring_reset_rev", 1, [], 12)
    assert case.name == name
    assert case.records == released.records
    assert case.bins == released.bins
    assert case.script[:len(released.script)] == released.script
    added = [(op, a, b, c) for op, a, b, c, _ in case.script[len(released.script):]]
    assert (g.OPS["RING_READ"], m.REG_REVISION, 0x300, g.FULL) in added


def test_base_revision_alone_writes_its_revision_case(base_rev, tmp_path):
    g.main(["--base-rev", "3", "--out", str(tmp_path)])
    assert [folder.name for folder in tmp_path.iterdir()] == ["ring_reset_base3_rev0"]
    header = (tmp_path / "ring_reset_base3_rev0" / "script.hex").read_text().splitlines()[0]
    assert header.endswith("arguments: --base-rev 3 --out " + str(tmp_path))


def test_released_cases_leave_revision_unread():
    """REVISION reads nonzero, so a released case that read 0x06 would now fail."""
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    released = [folder for folder in sorted(cases.iterdir())
                if (folder / "script.hex").exists()
                and not folder.name.startswith(("ring_reset_rev", "ring_reset_base"))]
    assert len(released) >= 24
    for folder in released:
        for line in (folder / "script.hex").read_text().splitlines()[1:]:
            op, a, c = int(line[0:2], 16), int(line[2:8], 16), int(line[16:32], 16)
            if op in (g.OPS["RING_READ"], g.OPS["RING_WRITE"], g.OPS["FIGURE_READ"]):
                assert a != m.REG_REVISION, f"{folder.name}: {line}"
            if op == g.OPS["RING_FRAME"] and (c >> 40) & 0x3F == m.RING_NODE:
                assert (c >> 32) & 0xFF != m.REG_REVISION, f"{folder.name}: {line}"


# -----------------------------------------------------------------------------
# Ones written to ERROR at metal revision 0
# -----------------------------------------------------------------------------
# Ring cycles from a write of ERROR to the first read that can show its clear
# at metal revision 1
CLEAR_SHOWN = 25


def script_ops(path):
    return [(int(line[0:2], 16), int(line[2:8], 16), int(line[8:16], 16), int(line[16:32], 16))
            for line in path.read_text().splitlines()[1:]]


def test_write_case_carries_the_errors_run():
    case, _ = g.build("errors_write_rev0", 1, ["errors_write_rev0"], 12)
    assert case.name == "errors_write_rev0"
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases" / "errors"
    for name, lanes in (("records", case.records), ("bins", case.bins)):
        lines = [line for line in (cases / f"{name}.hex").read_text().splitlines()[1:] if line[0] not in "/@"]
        if name == "records":
            assert lines == [f"{flag:01x}{record:016x}" for lane in lanes for flag, record in lane]
        else:
            assert lines == [f"{word:04x}" for lane in lanes for word in lane]

    # The released operations in order, and the writes between them
    released = script_ops(cases / "script.hex")[:-1]
    new = []
    for operation in ((op, a, b, c) for op, a, b, c, _ in case.script):
        if released and operation == released[0]:
            released.pop(0)
        else:
            new.append(operation)
    assert not released
    ring = {g.OPS[name] for name in ("RING_WRITE", "RING_READ", "WAIT_RING", "RING_SYNC")}
    assert {op for op, *_ in new} <= ring
    writes = [b for op, a, b, c in new if op == g.OPS["RING_WRITE"]]
    assert {b for b in writes if b} == {g.FULL, 0b111, 0b011, 0b100}
    assert writes.count(0) == 5

    # The read after each write of ones expects ERROR as it read before the
    # write, and comes after a clear of metal revision 1 would show
    expected = None
    waited = None
    checked = 0
    for op, a, b, c, _ in case.script:
        if op == g.OPS["RING_WRITE"] and a == m.REG_ERROR and b:
            waited = 0
        elif op == g.OPS["WAIT_RING"] and waited is not None:
            waited += b
        elif op == g.OPS["RING_READ"] and a == m.REG_ERROR:
            if waited is not None:
                assert (b, c) == (expected, g.FULL)
                assert waited > CLEAR_SHOWN
                checked += 1
                waited = None
            expected = b
    assert checked == 5


# -----------------------------------------------------------------------------
# Commit timing and the wider row above
# -----------------------------------------------------------------------------
# Ring cycles from an acknowledged COMMIT to the set in the pending copy: two
# transfers
COMMIT_SETTLED = 16


def check_commit_windows(script):
    """Every hold released after a commit waits two transfers, and two commits
    are apart by a bin, a core reset or a segment start."""
    limits = {}
    waited = None
    apart = True
    for op, a, b, c, note in script:
        if op == g.OPS["RING_WRITE"] and a == m.REG_COMMIT:
            assert apart, f"two commits with no bin between them, the second at '{note}'"
            waited = 0
            apart = False
        elif op == g.OPS["WAIT_RING"] and waited is not None:
            waited += b
        elif op in (g.OPS["WAIT_BINS"], g.OPS["CORE_RESET"], g.OPS["SEGMENT"]):
            apart = True
        elif op == g.OPS["HOLD"]:
            if b > limits.get(a, g.NO_HOLD) and waited is not None:
                assert waited >= COMMIT_SETTLED, f"'{note}' {waited} ring cycles after a commit"
            limits[a] = b


@pytest.mark.parametrize("count", [3, 4])
def test_commit_timing_keeps_every_commit_in_its_window(lanes, count):
    lanes(count)
    case, _ = g.build("commit_timing", 1, [], 12)
    assert case.name == ("commit_timing" if count == 3 else f"commit_timing_{count}lane")
    check_commit_windows(case.script)
    assert all(not holds for holds in case.holds)
    commits = sum(1 for op, a, *_ in case.script if op == g.OPS["RING_WRITE"] and a == m.REG_COMMIT)
    pictures = sum(len(part["heights"]) for part in g.commit_parts())
    assert commits == pictures + 1


def test_commit_window_check_finds_a_short_wait():
    script = [(g.OPS["HOLD"], 1, 0, 0, "hold"), (g.OPS["RING_WRITE"], m.REG_COMMIT, 1, 0, "COMMIT"),
              (g.OPS["WAIT_RING"], 0, 8, 0, "wait"), (g.OPS["HOLD"], 1, g.NO_HOLD, 0, "release")]
    with pytest.raises(AssertionError):
        check_commit_windows(script)


@pytest.mark.parametrize("count", [3, 4])
def test_commit_parts_cover_the_deal(lanes, count):
    lanes(count)
    parts = g.commit_parts()
    assert [part.get("first", False) for part in parts] == [True] + [False] * (len(parts) - 1)
    assert any(part.get("idle") for part in parts)
    assert any(part.get("held_first") for part in parts)
    # one-row pictures on every lane after a core reset
    assert any(part["heights"][:count] == [1] * count for part in parts)
    # a picture of fewer rows than lanes, and one of more, with a picture after it
    assert any(1 < rows < count for part in parts for rows in part["heights"][:-1])
    assert any(rows > count for part in parts for rows in part["heights"][:-1])


def test_stale_check_refuses_a_set_that_changes_nothing():
    config = g.commit_set(0, 256, 1)
    contents = [g.Content(random.Random(3), config)] * 2
    segment = g.make_segment([config, config], g.Chooser(random.Random(4), g.Style(), contents))
    with pytest.raises(AssertionError):
        g.check_stale(segment, 1, config)
    g.check_stale(segment, 1, g.commit_set(1, 256, 1))


@pytest.mark.parametrize("count", [3, 4])
def test_wider_above_holds_the_last_row_of_the_wide_picture(lanes, count):
    lanes(count)
    case, segment = g.build("wider_above", 1, [], 12)
    picture_a = count - 1
    assert [span.lane for span in g.picture_rows(segment, picture_a)] == list(range(1, count))
    assert [span.lane for span in g.picture_rows(segment, picture_a + 1)] == [0]
    assert g.picture_rows(segment, picture_a + 2)[0].lane == 1

    # The last row of A stops at the first record of CTU 2 until well after B
    holds = [(index, a, b) for index, (op, a, b, c, note) in enumerate(case.script)
             if op == g.OPS["HOLD"] and a == count - 1]
    (start, _, record), (end, _, limit) = holds
    assert limit == g.NO_HOLD
    last = g.picture_rows(segment, picture_a)[-1]
    assert record == last.ctu_records[2][0]
    assert m.record_ctu_start(case.records[count - 1][record][1]) == 1
    between = [(op, a) for op, a, *_ in case.script[start:end]]
    assert (g.OPS["WAIT_BINS"], 0) in between
    assert between[-1][0] == g.OPS["WAIT_CYCLES"]
    check_commit_windows(case.script)


@pytest.mark.parametrize("count", [3, 4])
def test_commit_after_error_sends_the_next_picture_after_the_commit(lanes, count):
    lanes(count)
    case, segment = g.build("commit_after_error", 1, [], 12)
    assert [result.error_count for result in segment.results] == [1] + [0] * (count - 1)
    row_p, row_q = g.picture_rows(segment, 0)[0], g.picture_rows(segment, 1)[0]
    assert row_p.lane == row_q.lane == 0

    # Lane 0 stops after the faulty record, then before Q's first record
    holds = [(index, b, note) for index, (op, a, b, c, note) in enumerate(case.script)
             if op == g.OPS["HOLD"] and a == 0]
    assert [b for _, b, _ in holds] == [row_p.record_end, row_p.record_end, row_q.record_start + 3, g.NO_HOLD]
    assert m.record_ctu_start(case.records[0][row_q.record_start + 3][1]) == 1
    assert all(m.record_ctu_start(record) == 0 for _, record in case.records[0][row_p.record_end:row_q.record_start + 3])

    # Every bin of P has left before the discarded records, and the commit
    # of B lies between those and Q
    released, freed = holds[2][0], holds[3][0]
    waits = [(op, a, b) for op, a, b, *_ in case.script[:released] if op == g.OPS["WAIT_BINS"]]
    assert {(a, b) for _, a, b in waits} == {(span.lane, span.bin_end) for span in g.picture_rows(segment, 0)}
    commits = [index for index, (op, a, *_) in enumerate(case.script) if op == g.OPS["RING_WRITE"] and a == m.REG_COMMIT]
    assert released < commits[-1] < freed
    waited = sum(b for op, a, b, *_ in case.script[commits[-1]:freed] if op == g.OPS["WAIT_RING"])
    assert waited >= COMMIT_SETTLED
