#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  -  test cases of the testbench runs
# =============================================================================

import argparse
import math
import random
import sys
from collections import Counter
from dataclasses import dataclass, replace
from pathlib import Path

import ctb_model as m

LANES = m.LANES
RECORD_SPAN = 1 << 15
BIN_SPAN = 1 << 17
ALL_LANES = 0xFF
NO_HOLD = 0xFFFFFFFF
TRANSFER_WAIT = 40
REFUSE_WAIT = 24
FULL = 0xFFFFFFFF
LANE_MIN_RATE = 125
MIN_RATE = LANE_MIN_RATE * LANES

# -----------------------------------------------------------------------------
# Script operations, as the testbench decodes them
# -----------------------------------------------------------------------------
OPS = {
    "END":                0x00,
    "WATCHDOG":           0x01,
    "WAIT_CYCLES":        0x02,
    "WAIT_RING":          0x03,
    "CORE_RESET":         0x04,
    "RING_RESET":         0x05,
    "LANE_RECORDS":       0x06,
    "LANE_BINS":          0x07,
    "SEGMENT":            0x08,
    "HOLD":               0x09,
    "WAIT_BINS":          0x0A,
    "WAIT_DONE":          0x0B,
    "RING_WRITE":         0x0C,
    "RING_READ":          0x0D,
    "RING_FRAME":         0x0E,
    "RING_SYNC":          0x0F,
    "FIGURE_READ":        0x10,
    "BIN_READY":          0x11,
    "CU_GAPS":            0x12,
    "LATENCY":            0x13,
    "THROUGHPUT":         0x14,
    "RING_READY":         0x15,
    "CHECK_IDLE":         0x16,
    "WAIT_CU_PENDING":    0x17,
    "WAIT_BIN_PENDING":   0x18,
    "WAIT_RING_PENDING":  0x19,
    "TEST_MODE":          0x1A,
    "CHECK_WAKE":         0x1B,
    "CHECK_LANES":        0x1C,
    "LINE_BUFFER":        0x1D,
    "WAKE_SWEEP":         0x1E,
}

# Figure names, as the testbench prints them
FIGURES = {
    "lanes":                     0,
    "bank_conflicts":            1,
    "cus_per_kcycle":            2,
    "one_cu_cus_per_kcycle":     3,
    "banks_cus_per_kcycle":      4,
    "workload_bank_conflicts":   5,
    "row_end_bank_conflicts":    6,
    "dense_row_bank_conflicts":  7,
}


# -----------------------------------------------------------------------------
# Picture content
# -----------------------------------------------------------------------------
class Content:
    """Smooth random fields of detail and dominant direction over a picture.

    Detail is 0 in flat areas (one CU a CTU) and near 1 in texture (8x8 CUs).
    The blob count follows the picture area, so flat areas stay common.
    """

    def __init__(self, rng, config, low=0.0, high=1.0, density=1.0):
        self.low = low
        self.high = high
        self.blobs = []
        count = max(2, round(density * config.width * config.height / 350000))
        for _ in range(count):
            x = rng.uniform(0, config.width)
            y = rng.uniform(0, config.height)
            radius = rng.uniform(100, 400)
            amplitude = rng.uniform(0.3, 1.0)
            direction = rng.randint(2, 66)
            self.blobs.append((x, y, radius, amplitude, direction))

    def detail(self, x, y):
        total = 0.0
        for bx, by, radius, amplitude, _ in self.blobs:
            distance = ((x - bx) ** 2 + (y - by) ** 2) / (2 * radius * radius)
            if distance < 12:
                total += amplitude * math.exp(-distance)
        return self.low + (self.high - self.low) * (1 - math.exp(-total))

    def direction(self, x, y):
        best = max(self.blobs, key=lambda b: b[3] / (1 + ((x - b[0]) ** 2 + (y - b[1]) ** 2) / b[2] ** 2))
        return best[4]


@dataclass
class Style:
    size_noise: float = 0.8
    fixed_size: int = 0
    qt_weight: float = 3.0
    bt_weight: float = 2.0
    tt_weight: float = 1.0
    boundary_default: float = 0.8
    mip: float = 0.15
    mrl: float = 0.12
    isp: float = 0.1
    lfnst: float = 0.25
    mts: float = 0.3
    planar: float = 0.3
    in_list: float = 0.35
    dm: float = 0.6
    garbage: bool = False


class Chooser:
    """Picks a legal record for every node the model walks, from the content."""

    def __init__(self, rng, style, contents, scripted=None):
        self.rng = rng
        self.style = style
        self.contents = contents
        self.scripted = scripted or {}
        self.last_cu = None
        self.closed_above = 0

    def __call__(self, view):
        node = view.node
        above = (node.x0, node.y0 - 1)
        if self.last_cu and self.covers(self.last_cu, above):
            self.closed_above += 1
        decision = None
        plan = self.scripted.get((view.picture, view.ctu_x, view.ctu_y))
        if plan:
            decision = plan.pop(0)
        if decision is None:
            decision = self.decide(view)
        elif decision == "cu":
            decision = self.pick_modes(view)
        start = int(view.ctu_first)
        filler = self.rng.getrandbits(64) if self.style.garbage else 0
        if isinstance(decision, m.Modes):
            self.last_cu = node
            return m.cu_record(decision, start, filler)
        return m.split_record(decision, start, filler)

    @staticmethod
    def covers(node, point):
        x, y = point
        return node.x0 <= x < node.x0 + node.width and node.y0 <= y < node.y0 + node.height

    def decide(self, view):
        node = view.node
        allowed = [split for split in m.SPLITS if view.allowed[split]]
        if not view.inside:
            if not allowed:
                raise m.UnsupportedConfig(f"no split at {node}")
            return self.boundary_split(view, allowed)
        if allowed and self.wants_split(view):
            return self.pick_split(view, allowed)
        return self.pick_modes(view)

    def wants_split(self, view):
        node = view.node
        size = (node.width.bit_length() + node.height.bit_length()) / 2 - 1
        if self.style.fixed_size:
            return size > self.style.fixed_size.bit_length() - 1
        content = self.contents[view.picture]
        detail = content.detail(node.x0 + node.width / 2, node.y0 + node.height / 2)
        target = 7 - 4.5 * detail + self.rng.gauss(0, self.style.size_noise)
        chance = 1 / (1 + math.exp(-2.5 * (size - target)))
        return self.rng.random() < chance

    def boundary_split(self, view, allowed):
        node = view.node
        if self.rng.random() < self.style.boundary_default:
            if m.QT in allowed:
                return m.QT
            preferred = m.BT_HOR if not m.inside_bottom(node, view.config) else m.BT_VER
            if preferred in allowed:
                return preferred
        return self.rng.choice(allowed)

    def pick_split(self, view, allowed):
        node = view.node
        style = self.style
        weights = []
        for split in allowed:
            if split == m.QT:
                weight = style.qt_weight
            elif split in m.BINARY:
                weight = style.bt_weight
            else:
                weight = style.tt_weight
            if split in m.VERTICAL and node.width > node.height:
                weight *= 1.5
            if split in (m.BT_HOR, m.TT_HOR) and node.height > node.width:
                weight *= 1.5
            weights.append(weight)
        return self.rng.choices(allowed, weights)[0]

    def pick_modes(self, view):
        rng = self.rng
        style = self.style
        node = view.node
        config = view.config
        w, h = node.width, node.height
        fields = {"chroma_mode": 4 if rng.random() < style.dm else rng.randint(0, 3)}
        if style.garbage:
            fields["mip_transposed"] = rng.getrandbits(1)
            fields["mip_mode"] = rng.getrandbits(4)
            fields["isp_split"] = rng.getrandbits(1)
        if m.mip_coded(config, w, h) and rng.random() < style.mip:
            fields.update(mip=1, mip_transposed=rng.getrandbits(1),
                          mip_mode=rng.randint(0, m.mip_mode_cmax(w, h)))
            if style.garbage:
                fields["luma_mode"] = rng.randint(0, 66)
            if m.lfnst_coded(config, 1, 0, w, h) and rng.random() < style.lfnst:
                fields["lfnst_idx"] = rng.randint(1, 2)
            return m.Modes(**fields)
        candidates = view.mpm()
        ref_idx = 0
        if m.ref_idx_coded(config, 0, node.y0) and rng.random() < style.mrl:
            ref_idx = rng.randint(1, 2)
        fields["ref_idx"] = ref_idx
        if m.isp_coded(config, 0, ref_idx, w, h) and rng.random() < style.isp:
            fields.update(isp=1, isp_split=rng.getrandbits(1))
        fields["luma_mode"] = self.pick_luma(view, candidates, ref_idx)
        isp = fields.get("isp", 0)
        if m.lfnst_coded(config, 0, isp, w, h) and rng.random() < style.lfnst:
            fields["lfnst_idx"] = rng.randint(1, 2)
        lfnst = fields.get("lfnst_idx", 0)
        if m.mts_coded(config, 0, isp, lfnst, w, h) and rng.random() < style.mts:
            fields["mts_idx"] = rng.randint(1, 4)
        return m.Modes(**fields)

    def pick_luma(self, view, candidates, ref_idx):
        rng = self.rng
        style = self.style
        skew = [0.45, 0.22, 0.15, 0.1, 0.08]
        if ref_idx:
            return rng.choices(candidates, skew)[0]
        draw = rng.random()
        if draw < style.planar:
            return m.PLANAR
        if draw < style.planar + style.in_list:
            return rng.choices(candidates, skew)[0]
        node = view.node
        direction = self.contents[view.picture].direction(node.x0, node.y0)
        for _ in range(8):
            mode = min(66, max(1, int(rng.gauss(direction, 6))))
            if mode not in candidates:
                return mode
        return m.PLANAR


class LoggingSource(m.ChoosingSource):
    """Choosing source that keeps the node view of every record it gives."""

    def __init__(self, chooser):
        super().__init__(chooser)
        self.views = []
        self.pending_view = None

    def peek(self, view):
        if self.pending is None:
            self.pending_view = view
        return super().peek(view)

    def take(self):
        self.views.append(self.pending_view)
        super().take()


# -----------------------------------------------------------------------------
# Segments: pictures from one core reset, as lane streams and expected bins
# -----------------------------------------------------------------------------
@dataclass
class Ctu:
    row_index: int
    ctu_x: int
    last_in_row: bool
    records: list
    views: list
    picture: int = 0
    row: int = 0


class Unschedulable(Exception):
    """Holds that would stop a row the script waits for."""


class Segment:
    def __init__(self, configs, streams):
        self.configs = configs
        self.streams = streams
        self.results, self.rows = m.run_streams(configs, streams, LANES)

    def first_row(self, picture):
        return sum(config.ctu_rows for config in self.configs[:picture])

    def cu_total(self):
        return sum(result.cu_count for result in self.results)


def generate_ctus(configs, chooser):
    """Walk the pictures with the chooser; return the CTUs of every lane."""
    sources = [LoggingSource(chooser) for _ in range(LANES)]
    results, rows = m.Block(LANES).run(configs, sources)
    for result in results:
        if result.error_count:
            raise AssertionError(f"generated stream has errors: {result.errors[:3]}")
    unused = [place for place, plan in chooser.scripted.items() if plan]
    if unused:
        raise AssertionError(f"scripted decisions not taken in the CTUs {unused}")
    lanes = [[] for _ in range(LANES)]
    for span in rows:
        source = sources[span.lane]
        for index, (first, end) in enumerate(span.ctu_records):
            last = index == len(span.ctu_records) - 1
            lanes[span.lane].append(Ctu(span.row_index, index, last, source.records[first:end],
                                        source.views[first:end], span.picture, span.row))
    return lanes


def flatten(lane_ctus):
    return [[record for ctu in ctus for record in ctu.records] for ctus in lane_ctus]


def make_segment(configs, chooser):
    return Segment(configs, flatten(generate_ctus(configs, chooser)))


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------
class Case:
    def __init__(self, name, seed, argv):
        self.name = name
        self.header = (f"// generated by model/gen_cases.py for run {name}, "
                       f"seed {seed}, arguments: {' '.join(argv) or '(none)'}")
        self.records = [[] for _ in range(LANES)]
        self.bins = [[] for _ in range(LANES)]
        self.script = []
        self.holds = [dict() for _ in range(LANES)]
        self.cus = 0

    def op(self, name, a=0, b=0, c=0, note=""):
        self.script.append((OPS[name], a, b, c, note or name.lower().replace("_", " ")))

    # Lane data
    def place(self, segment):
        """Append a segment to every lane; return the lane offsets."""
        offsets = []
        self.cus += segment.cu_total()
        for lane in range(LANES):
            record_base = len(self.records[lane])
            bin_base = len(self.bins[lane])
            result = segment.results[lane]
            for position, record in enumerate(segment.streams[lane]):
                flag = int(result.record_bins.get(position, False))
                self.records[lane].append((flag, record))
            self.bins[lane] += [b.word() for b in result.bins]
            if len(self.records[lane]) > RECORD_SPAN or len(self.bins[lane]) > BIN_SPAN:
                raise AssertionError(f"{self.name}: lane {lane} exceeds the testbench arrays")
            offsets.append((record_base, bin_base))
        return offsets

    def start(self, segment, note, release_reset=False, holds=()):
        """Announce a segment; holds (lane, record, tag) apply before its first offer."""
        offsets = self.place(segment)
        for lane, (record_base, bin_base) in enumerate(offsets):
            self.op("LANE_RECORDS", lane, record_base, record_base + len(segment.streams[lane]),
                    f"lane {lane}: {len(segment.streams[lane])} records")
            self.op("LANE_BINS", lane, bin_base, bin_base + len(segment.results[lane].bins),
                    f"lane {lane}: {len(segment.results[lane].bins)} bins")
        for lane, record, tag in holds:
            self.hold(lane, offsets[lane][0] + record, tag)
        self.op("SEGMENT", int(release_reset), note=note)
        return offsets

    # Holds
    def hold(self, lane, index, tag):
        self.holds[lane][tag] = index
        self.op("HOLD", lane, min(self.holds[lane].values()), note=f"hold lane {lane} for {tag}")

    def release(self, lane, tag):
        del self.holds[lane][tag]
        limit = min(self.holds[lane].values()) if self.holds[lane] else NO_HOLD
        self.op("HOLD", lane, limit, note=f"release lane {lane} from {tag}")

    # Ring
    def write(self, address, data, note=""):
        self.op("RING_WRITE", address, data, note=note or f"write 0x{address:02x}")

    def read(self, address, expected, mask=FULL, note=""):
        self.op("RING_READ", address, expected, mask, note or f"read 0x{address:02x}")

    def configure(self, config):
        if not config.accepted():
            raise AssertionError(f"{self.name}: a commit of {config} would be refused")
        self.write(m.REG_PIC_SIZE, config.pic_size_register(),
                   f"PIC_SIZE {config.width}x{config.height}")
        self.write(m.REG_PARTITION, config.partition_register(),
                   f"PARTITION MinCb {config.min_cb} MinQt {config.min_qt} MaxMtt "
                   f"{config.max_mtt} MaxBt {config.max_bt} MaxTt {config.max_tt}")
        self.write(m.REG_TOOLS, config.tools_register(), "TOOLS")
        self.write(m.REG_COMMIT, 1, "COMMIT")
        self.read(m.REG_COMMIT, 1, 3, "COMMIT accepted")

    def counters(self, segment, note="counters of the segment"):
        self.op("WAIT_RING", b=TRANSFER_WAIT, note="counters cross to the ring")
        errors = 0
        for lane, result in enumerate(segment.results):
            self.read(m.REG_CU_COUNT + lane, result.cu_count, note=f"CU_COUNT_{lane}")
            self.read(m.REG_ERROR_COUNT + lane, result.error_count, note=f"ERROR_COUNT_{lane}")
            errors |= result.error_flag << lane
        self.read(m.REG_ERROR, errors, note="ERROR")
        self.read(m.REG_BANK_CONFLICTS, 0, 0, "BANK_CONFLICTS within its bound")
        self.op("RING_SYNC", c=2000, note=note)

    # Writing
    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = [self.header]
        for lane in range(LANES):
            lines.append(f"// lane {lane}")
            lines.append(f"@{lane * RECORD_SPAN:x}")
            lines += [f"{flag:01x}{record:016x}" for flag, record in self.records[lane]]
        (folder / "records.hex").write_text("\n".join(lines) + "\n")
        lines = [self.header]
        for lane in range(LANES):
            lines.append(f"// lane {lane}")
            lines.append(f"@{lane * BIN_SPAN:x}")
            lines += [f"{word:04x}" for word in self.bins[lane]]
        (folder / "bins.hex").write_text("\n".join(lines) + "\n")
        lines = [self.header]
        for op, a, b, c, note in self.script + [(OPS["END"], 0, 0, 0, "end")]:
            lines.append(f"{op:02x}{a:06x}{b:08x}{c:016x}  // {note}")
        (folder / "script.hex").write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Script building blocks
# -----------------------------------------------------------------------------
def preamble(case, config, watchdog):
    case.op("WATCHDOG", c=watchdog, note=f"watchdog at {watchdog} cycles")
    case.op("CORE_RESET", 1, note="assert rst_n")
    case.op("RING_RESET", 1, note="assert ring_rst_n")
    case.op("WAIT_CYCLES", b=20)
    case.op("RING_RESET", 0, note="release ring_rst_n")
    case.op("WAIT_RING", b=4)
    case.op("CHECK_LANES", LANES, note=f"ID reads {LANES} lanes, as the testbench and the cases")
    case.configure(config)
    case.op("RING_SYNC", c=2000, note="configured before the core reset ends")


def change_pictures(case, segment, offsets, late_lane=(), extra=()):
    """Hold each picture that changes the configuration until its commit has crossed.

    The lane of row 0 of picture p cannot start it before it has completed the
    row LANES rows earlier, so holding the last record of that row keeps the
    pending copy stable until the commit has crossed to the core. Pictures in
    extra are held as well, for a commit that must leave them unchanged.
    """
    plans = []
    for picture in range(1, len(segment.configs)):
        if segment.configs[picture] == segment.configs[picture - 1] and picture not in extra:
            continue
        first = segment.first_row(picture)
        if first < LANES:
            raise AssertionError("a changed picture must start LANES rows after the segment")
        blocked = segment.rows[first - LANES]
        lane = blocked.lane
        case.hold(lane, offsets[lane][0] + blocked.record_end - 1, f"picture {picture}")
        plans.append((picture, lane))
    for picture in late_lane:
        last = segment.rows[segment.first_row(picture) - 1]
        case.hold(last.lane, offsets[last.lane][0] + last.record_start,
                  f"late start of picture {picture - 1} last row")
    return plans


def wait_started(case, segment, offsets, picture, note=""):
    """Wait for the first bin of row 0 of a picture, which no hold may block."""
    first = segment.rows[segment.first_row(picture)]
    result = segment.results[first.lane]
    giving = [p for p in range(first.record_start, first.record_end) if result.record_bins.get(p)]
    needed = offsets[first.lane][0] + giving[0]
    if any(limit <= needed for limit in case.holds[first.lane].values()):
        raise Unschedulable(f"a hold on lane {first.lane} blocks row 0 of picture {picture}")
    case.op("WAIT_BINS", first.lane, offsets[first.lane][1] + first.bin_start + 1, 200000,
            note or f"picture {picture} row 0 has started")


def commit_pictures(case, segment, offsets, plans, late_lane=()):
    for picture, lane in plans:
        wait_started(case, segment, offsets, picture - 1)
        case.configure(segment.configs[picture])
        case.op("RING_SYNC", c=2000)
        case.op("WAIT_RING", b=TRANSFER_WAIT, note="commit crosses to the pending copy")
        case.release(lane, f"picture {picture}")
        if picture in late_lane:
            wait_started(case, segment, offsets, picture,
                         f"picture {picture} row 0 walks before the last row of {picture - 1}")
            case.op("WAIT_CYCLES", b=400, note="later rows of the new picture start")
            last = segment.rows[segment.first_row(picture) - 1]
            case.release(last.lane, f"late start of picture {picture - 1} last row")


def finish(case, segment, timeout=400000):
    case.op("WAIT_DONE", c=timeout, note="every bin of the segment")
    case.op("CHECK_IDLE", b=200, note="no further bins")
    writes = sum(result.line_writes for result in segment.results)
    lookups = sum(result.lookups for result in segment.results)
    case.op("LINE_BUFFER", 0, writes, lookups, f"{writes} line-buffer writes, {lookups} lookups")
    case.counters(segment)


def plain_run(case, segment, config, watchdog, figure=None):
    preamble(case, config, watchdog)
    offsets = case.start(segment, "segment")
    if figure is not None:
        # The lane floor holds only where no lane waits long on denser rows
        share = [result.cu_count * LANES / segment.cu_total() for result in segment.results]
        if min(share) < 0.8:
            raise AssertionError(f"{case.name}: lane shares of the CUs {share} are too uneven")
        case.op("THROUGHPUT", FIGURES[figure], segment.cu_total(), MIN_RATE | (LANE_MIN_RATE << 32),
                f"measure {figure}, at least {MIN_RATE} and {LANE_MIN_RATE} a lane")
    case.op("CORE_RESET", 0, note="release rst_n")
    return offsets


def restart(case, config, segment, note):
    """Core reset between segments, with the next set committed during it."""
    case.op("CORE_RESET", 1, note="assert rst_n")
    case.op("WAIT_CYCLES", b=20)
    case.configure(config)
    case.op("RING_SYNC", c=2000, note="configured before the core reset ends")
    return case.start(segment, note, release_reset=True)


def refuse(case, config, rule):
    """A commit that breaks one range rule, then COMMIT read back as refused."""
    if rule not in config.refusals():
        raise AssertionError(f"{case.name}: {config} does not break '{rule}'")
    case.write(m.REG_PIC_SIZE, config.pic_size_register(), f"PIC_SIZE {config.width}x{config.height}")
    case.write(m.REG_PARTITION, config.partition_register(), "PARTITION")
    case.write(m.REG_TOOLS, config.tools_register(), "TOOLS")
    case.write(m.REG_COMMIT, 1, f"COMMIT refused: {rule}")
    case.read(m.REG_COMMIT, 2, 2, "COMMIT refused")
    case.op("RING_SYNC", c=2000)
    case.op("WAIT_RING", b=REFUSE_WAIT, note="a wrongly committed set would cross here")


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def bin_ready(percent=100, stall_chance=0, stall_length=0):
    return percent | (stall_chance << 8) | (stall_length << 24)


def cu_gaps(percent, longest, spacing=0):
    return percent | (longest << 8) | (spacing << 24)


def run_workload(rng, case, rows):
    config = m.Config(width=7680, height=rows * 128)
    contents = [Content(rng, config, density=0.6)]
    segment = make_segment([config], Chooser(rng, Style(), contents))
    offsets = plain_run(case, segment, config, 2_000_000, "cus_per_kcycle")
    lane_bins = len(segment.results[0].bins)
    for quarter in (1, 2, 3):
        case.op("WAIT_BINS", 0, offsets[0][1] + lane_bins * quarter // 4, 400000,
                f"lane 0 at {quarter}/4 of its bins")
        case.read(m.REG_BANK_CONFLICTS, 0, 0, "BANK_CONFLICTS while the lanes run")
    finish(case, segment)
    case.op("FIGURE_READ", m.REG_ID, FIGURES["lanes"], note="lanes from ID")
    case.op("FIGURE_READ", m.REG_BANK_CONFLICTS, FIGURES["workload_bank_conflicts"])
    case.op("RING_SYNC", c=2000)
    return segment


def uniform_run(rng, case, cu_size, figure, height, watchdog=400_000):
    config = m.Config(width=7680, height=height)
    contents = [Content(rng, config)]
    segment = make_segment([config], Chooser(rng, Style(fixed_size=cu_size), contents))
    plain_run(case, segment, config, watchdog, figure)
    finish(case, segment)
    return segment


def run_one_cu(rng, case):
    return uniform_run(rng, case, 128, "one_cu_cus_per_kcycle", 5 * LANES * m.CTU_SIZE)


class EdgeChooser(Chooser):
    """One CU a CTU, except in the CTUs listed as dense, whose nodes on the
    bottom edge are split down to 8 wide so that they write back 16 entries,
    and in the CTUs listed as open, whose nodes on the top edge are mostly
    split QT, BT_VER or TT_VER so that their right children look up entries."""

    def __init__(self, rng, style, contents, dense, open_top=()):
        super().__init__(rng, style, contents)
        self.dense = dense
        self.open_top = open_top

    def edges(self, view):
        node = view.node
        place = (view.ctu_x, view.ctu_y)
        bottom = min((view.ctu_y + 1) * m.CTU_SIZE, view.config.height)
        on_bottom = place in self.dense and node.y0 + node.height == bottom
        on_top = place in self.open_top and node.y0 == view.ctu_y * m.CTU_SIZE
        return on_bottom, on_top

    def wants_split(self, view):
        on_bottom, on_top = self.edges(view)
        if view.node.width <= 8:
            return False
        return on_bottom or (on_top and self.rng.random() < 0.8)

    def pick_split(self, view, allowed):
        on_bottom, on_top = self.edges(view)
        across = [split for split in (m.QT, m.BT_VER, m.TT_VER) if split in allowed]
        if on_top and not on_bottom and across:
            weights = [{m.QT: 2, m.BT_VER: 2, m.TT_VER: 1}[split] for split in across]
            return self.rng.choices(across, weights)[0]
        return super().pick_split(view, allowed)


def run_banks(rng, case):
    segment = uniform_run(rng, case, 64, "banks_cus_per_kcycle", 2 * LANES * m.CTU_SIZE, 2_000_000)
    case.op("FIGURE_READ", m.REG_BANK_CONFLICTS, FIGURES["bank_conflicts"])
    case.op("RING_SYNC", c=2000)

    # Fast one-CU CTUs keep the banks busy around CTUs with long write-backs.
    # M1, M2 and M5: the last CTU of every row and a third of the others are
    # dense, so lanes end their rows with write-backs queued at busy banks,
    # and half of the CTUs below the first row split their top edge, so that
    # their lookups wait at those banks. M3: rows that split their top edge
    # follow one CTU behind rows that are mostly dense.
    config = m.Config(width=3072, height=1536, log2_max_bt=6, log2_max_tt=6)
    places = [(x, y) for y in range(config.ctu_rows) for x in range(config.ctu_columns)]
    dense = {(x, y) for x, y in places if x == config.ctu_columns - 1 or rng.random() < 0.3}
    open_top = {(x, y) for x, y in places if y > 0 and rng.random() < 0.5}
    pictures = [(config, dense, open_top, "row_end", "row ends with long write-backs at busy banks")]
    config = m.Config(width=3072, height=1024, log2_max_bt=6, log2_max_tt=6)
    places = [(x, y) for y in range(config.ctu_rows) for x in range(config.ctu_columns)]
    dense = {(x, y) for x, y in places if y % 2 == 0 and rng.random() < 0.7}
    open_top = {(x, y) for x, y in places if y % 2 == 1}
    pictures.append((config, dense, open_top, "dense_row", "open rows one CTU behind dense rows"))
    for config, dense, open_top, name, note in pictures:
        contents = [Content(rng, config, 0.0, 0.9)]
        segment = make_segment([config], EdgeChooser(rng, Style(mip=0.3), contents, dense, open_top))
        restart(case, config, segment, note)
        finish(case, segment)
        case.op("FIGURE_READ", m.REG_BANK_CONFLICTS, FIGURES[f"{name}_bank_conflicts"])
        case.op("RING_SYNC", c=2000)
    return segment


def run_latency(rng, case):
    """Row 0 without lookups, then rows whose row above completed long before."""
    config = m.Config(width=384, height=(LANES + 1) * m.CTU_SIZE)
    contents = [Content(rng, config, 0.1, 0.7)]
    segment = make_segment([config], Chooser(rng, Style(), contents))
    preamble(case, config, 400_000)
    case.op("CU_GAPS", ALL_LANES, 0, cu_gaps(0, 0, 16), "16 cycles between records")
    case.op("LATENCY", 1, 10, note="first bin within 10 cycles of acceptance")
    rows = segment.rows
    holds = [(span.lane, span.record_start, f"row {span.row}") for span in rows[1:]]
    offsets = case.start(segment, f"{len(rows)} rows, one after another", holds=holds)
    case.op("CORE_RESET", 0, note="release rst_n")
    for above, span in zip(rows, rows[1:]):
        case.op("WAIT_BINS", above.lane, offsets[above.lane][1] + above.bin_end, 200000,
                f"row {above.row} completed")
        case.op("WAIT_CYCLES", b=300, note="and long written back")
        case.release(span.lane, f"row {span.row}")
    finish(case, segment)
    return segment


def run_stalls(rng, case):
    config = m.Config(width=1280, height=1016, log2_min_qt=4, log2_max_bt=6, log2_max_tt=5)
    contents = [Content(rng, config)]
    segment = make_segment([config], Chooser(rng, Style(garbage=True), contents))
    preamble(case, config, 2_000_000)
    profiles = [(bin_ready(40), "ready 40% of cycles"),
                (bin_ready(75, 30, 64), "random and short stalls"),
                (bin_ready(90, 20, 300), "long stalls")]
    for lane in range(LANES):
        ready, note = profiles[min(lane, len(profiles) - 1)]
        case.op("BIN_READY", lane, 0, ready, f"lane {lane}: {note}")
    case.op("CU_GAPS", ALL_LANES, 0, cu_gaps(30, 24), "valid gaps on every lane")
    case.op("RING_READY", 0, 0, 50, "ring_out_ready half the time")
    offsets = case.start(segment, "one picture under stalls")
    case.op("CORE_RESET", 0, note="release rst_n")
    last = LANES - 1
    case.op("WAIT_BINS", last, offsets[last][1] + len(segment.results[last].bins) // 2, 1_000_000,
            f"lane {last} halfway")
    case.op("BIN_READY", last, 0, bin_ready(95, 8, 1500), f"lane {last}: very long stalls")
    finish(case, segment, 1_500_000)
    return segment


def run_core_reset(rng, case):
    config = m.Config(width=1280, height=1024, log2_min_qt=4, log2_max_bt=6, log2_max_tt=5,
                      max_mtt=2, isp=False)
    segments = []
    for detail in (1.0, 1.0, 1.0, 0.4):
        contents = [Content(rng, config, 0.3 * detail, detail)]
        segments.append(make_segment([config], Chooser(rng, Style(), contents)))
    preamble(case, config, 1_500_000)
    offsets = case.start(segments[0], "first picture")
    case.op("CORE_RESET", 0, note="release rst_n")
    case.op("WAIT_BINS", 2, offsets[2][1] + 40, 200000, "lane 2 under way")
    case.op("BIN_READY", 2, 1, note="lane 2 bin_ready held low")
    case.op("WAIT_BIN_PENDING", 2, c=100000, note="a bin beat waits on lane 2")
    case.op("WAIT_CU_PENDING", 2, c=400000, note="a record waits on lane 2")
    case.op("CORE_RESET", 1, note="assert rst_n with both transfers pending")
    case.read(m.REG_PIC_SIZE, config.pic_size_register(), note="ring works during the core reset")
    case.op("RING_SYNC", c=2000)
    case.op("WAIT_CYCLES", b=20)
    case.op("BIN_READY", 2, 0, bin_ready(), "lane 2 ready again")
    offsets = case.start(segments[1], "restart at a picture start, record in the first cycle",
                         release_reset=True)
    case.op("WAIT_BINS", 0, offsets[0][1] + 200, 200000, "second picture under way")
    case.op("CORE_RESET", 1, 300, note="assert rst_n mid-cycle")
    case.op("WAIT_CYCLES", b=3)
    case.start(segments[2], "restart after a short pulse", release_reset=True)
    finish(case, segments[2])

    # The same restart with the reset synchronizers bypassed
    case.op("TEST_MODE", 1, note="test_mode high")
    case.op("CORE_RESET", 1, note="assert rst_n in test mode")
    case.op("WAIT_CYCLES", b=20)
    case.start(segments[3], "restart in test mode", release_reset=True)
    finish(case, segments[3])
    case.op("TEST_MODE", 0, note="test_mode low")
    case.read(m.REG_PIC_SIZE, config.pic_size_register(), note="PIC_SIZE kept")
    case.read(m.REG_COMMIT, 1, 3, "COMMIT kept")
    case.op("RING_SYNC", c=2000)

    # Ten releases a mode, 171 cycles apart, which step the release by
    # 1.1 ns against the 10 ns ring clock
    case.op("WAKE_SWEEP", 10, 171, 40, "core reset released in each mode at ten ring phases")
    return segments[-1]


def run_ring_reset(rng, case):
    first = m.Config(width=768, height=640, log2_min_qt=4, log2_max_bt=6, log2_max_tt=6,
                     max_mtt=2, mts=False)
    second = replace(first, height=600)
    third = m.Config(width=512, height=384, log2_min_qt=3, max_mtt=4, log2_max_bt=4,
                     log2_max_tt=4, mip=False)
    configs = [first, second, third]
    contents = [Content(rng, config) for config in configs]
    segment = make_segment(configs, Chooser(rng, Style(), contents))
    preamble(case, first, 1_500_000)
    offsets = case.start(segment, "three pictures")
    plans = change_pictures(case, segment, offsets)
    case.op("CORE_RESET", 0, note="release rst_n")

    # Frames for other nodes pass unchanged, responses keep their order
    case.op("RING_FRAME", c=m.ring_frame(m.RING_READ, 5, 0x01, 0), note="read for node 5")
    case.read(m.REG_PARTITION, first.partition_register(), note="PARTITION")
    case.op("RING_FRAME", c=m.ring_frame(m.RING_WRITE, 0, 0x02, 0x1234), note="write for node 0")
    case.op("RING_FRAME", c=m.ring_frame(m.RING_READ_RESPONSE, m.RING_NODE, 0x03, 0xCAFE),
            note="response addressed to this node")
    case.read(m.REG_TOOLS, first.tools_register(), note="TOOLS")
    case.op("RING_SYNC", c=2000)

    # Ring reset with one frame held and one offered
    case.op("WAIT_BINS", 1, offsets[1][1] + 100, 200000, "core traffic under way")
    case.op("RING_READY", 1, note="ring_out_ready held low")
    case.read(m.REG_PIC_SIZE, first.pic_size_register(), note="frame held in the node")
    case.read(m.REG_PARTITION, m.RESET_CONFIG.partition_register(),
              note="frame offered across the reset, read after it")
    case.op("WAIT_RING_PENDING", c=2000, note="second frame waits")
    case.op("RING_RESET", 1, 3300, note="assert ring_rst_n mid-cycle")
    case.op("WAIT_RING", b=6)
    case.op("RING_RESET", 0, note="release ring_rst_n, frame offered in the first cycle")
    case.op("RING_READY", 0, 0, 70, "ring_out_ready random")
    case.op("RING_SYNC", c=2000, note="offered frame answered, held frame dropped")
    case.read(m.REG_PIC_SIZE, m.RESET_CONFIG.pic_size_register(), note="PIC_SIZE at reset value")
    case.read(m.REG_TOOLS, m.RESET_CONFIG.tools_register(), note="TOOLS at reset value")
    case.read(m.REG_COMMIT, 0, note="COMMIT cleared")
    case.write(m.REG_ID, 0x12345678, "write to a read-only register")
    case.read(m.REG_ID, m.id_register(LANES), note="ID unchanged")
    case.read(0x05, 0, note="unlisted address")
    case.write(0x31, 0xFFFFFFFF, "write to an unlisted address")
    case.read(0x31, 0, note="unlisted address")
    case.op("RING_SYNC", c=2000)

    # The second picture keeps the core's copy, the third takes a new commit
    commit_pictures(case, segment, offsets, plans)
    finish(case, segment)

    # Release with a frame offered throughout, in each mode. The synchronizer
    # that test_mode bypasses can only delay the first acceptance.
    case.op("RING_READY", 0, 0, 100, "ring_out_ready high")
    for mode, name in ((0, "functional"), (1, "test")):
        case.op("TEST_MODE", mode, note=f"{name} mode")
        case.op("RING_RESET", 1, note=f"assert ring_rst_n in {name} mode")
        case.read(m.REG_ID, m.id_register(LANES), note="frame offered through the reset")
        case.op("WAIT_RING", b=6)
        case.op("RING_RESET", 0, note=f"release ring_rst_n in {name} mode")
        case.op("RING_SYNC", c=2000)
    case.op("TEST_MODE", 0, note="test_mode low")
    case.op("CHECK_WAKE", note="test mode accepts the first frame earlier")
    case.read(m.REG_COMMIT, 0, note="COMMIT cleared")
    case.op("RING_SYNC", c=2000)
    return segment


def run_ring_reset_rev(rng, case):
    # ring_reset as released, so its records, bins and script stay as they
    # were, with REVISION written and read at the end
    segment = run_ring_reset(rng, case)
    revision = m.revision_register(METAL_REV, BASE_REV)
    case.write(m.REG_REVISION, FULL, "write to a read-only register")
    case.read(m.REG_REVISION, revision,
              note=f"REVISION 0x{revision:08x}: base revision {BASE_REV}, metal revision {METAL_REV}")
    case.op("RING_SYNC", c=2000)
    return segment


# Refused commits against the base set of the series, each breaking the named rule
REFUSED = [
    ("width from 8 to 8192", dict(width=0)),
    ("width from 8 to 8192", dict(width=8208)),
    ("width a multiple of 8", dict(width=388)),
    ("width a multiple of the size unit", dict(width=392)),
    ("height from 8 to 8192", dict(height=0)),
    ("height from 8 to 8192", dict(height=8208)),
    ("height a multiple of 8", dict(height=532)),
    ("height a multiple of the size unit", dict(height=536)),
    ("width a multiple of the size unit", dict(width=272, log2_min_qt=5, max_mtt=0)),
    ("height a multiple of the size unit", dict(height=272, log2_min_qt=5, max_mtt=0)),
    ("log2 MinCb from 3 to 6", dict(log2_min_cb=2)),
    ("log2 MinCb from 3 to 6", dict(log2_min_cb=7)),
    ("log2 MinQt from log2 MinCb to 6", dict(log2_min_qt=3)),
    ("log2 MinQt from log2 MinCb to 6", dict(log2_min_qt=7)),
    ("MaxMtt up to 2 * (7 - log2 MinCb)", dict(max_mtt=7)),
    ("MaxMtt up to 2 * (7 - log2 MinCb)", dict(log2_min_cb=3, log2_min_qt=3, max_mtt=9)),
    ("MaxMtt up to 2 * (7 - log2 MinCb)", dict(log2_min_cb=6, log2_min_qt=6, max_mtt=3)),
    ("MaxMtt up to 2 * (7 - log2 MinCb)", dict(max_mtt=15)),
    ("log2 MaxBt from log2 MinQt to 7", dict(log2_min_qt=5, log2_max_bt=4)),
    ("log2 MaxTt from log2 MinQt to 6", dict(log2_min_qt=5, log2_max_tt=4)),
    ("log2 MaxTt from log2 MinQt to 6", dict(log2_max_tt=7)),
]


def run_config_change(rng, case):
    picture_a = m.Config(width=512, height=720)
    picture_b = m.Config(width=640, height=400, log2_min_qt=4, max_mtt=2, log2_max_bt=6,
                         log2_max_tt=4, mip=False, isp=False)
    picture_d = m.Config(width=384, height=528, log2_min_cb=4, log2_min_qt=4, max_mtt=4,
                         log2_max_bt=7, log2_max_tt=6, mrl=False, lfnst=False)
    base = m.Config(width=256, height=256, log2_min_cb=4, log2_min_qt=4, max_mtt=4,
                    log2_max_bt=7, log2_max_tt=6)
    # accepted at the edges of the rule: MaxMtt at its limit with sizes that
    # are multiples of MinCb only, and MaxMtt 0 with multiples of MinQt
    at_limit = m.Config(width=400, height=272, log2_min_cb=4, log2_min_qt=5, max_mtt=6,
                        log2_max_bt=7, log2_max_tt=6)
    no_mtt = m.Config(width=416, height=288, log2_min_cb=4, log2_min_qt=5, max_mtt=0,
                      log2_max_bt=5, log2_max_tt=5)
    series = list(range(6, 6 + len(REFUSED)))
    configs = ([picture_a, picture_b, picture_b, picture_d, picture_d, base]
               + [base] * len(REFUSED) + [at_limit, no_mtt])
    contents = [Content(rng, config, 0.2, 1.0) for config in configs]
    segment = make_segment(configs, Chooser(rng, Style(), contents))
    preamble(case, picture_a, 3_000_000)
    offsets = case.start(segment, f"{len(configs)} pictures, six configurations")
    plans = dict(change_pictures(case, segment, offsets, late_lane=(1,), extra=[4] + series))
    case.op("CORE_RESET", 0, note="release rst_n")

    # B during A, with the last row of A starting late
    commit_pictures(case, segment, offsets, [(1, plans[1])], late_lane=(1,))

    # PIC_SIZE written during B and committed with PARTITION during C: C keeps
    # B's set whole and D takes the new pair whole
    wait_started(case, segment, offsets, 1)
    case.write(m.REG_PIC_SIZE, picture_d.pic_size_register(), "PIC_SIZE of D, not committed")
    case.op("RING_SYNC", c=2000)
    wait_started(case, segment, offsets, 2, "picture 2 row 0 has started with the set of picture 1")
    case.write(m.REG_PARTITION, picture_d.partition_register(), "PARTITION of D")
    case.write(m.REG_TOOLS, picture_d.tools_register(), "TOOLS of D")
    case.write(m.REG_COMMIT, 1, "one COMMIT for the pair")
    case.read(m.REG_COMMIT, 1, 3, "COMMIT accepted")
    case.op("RING_SYNC", c=2000)
    case.op("WAIT_RING", b=TRANSFER_WAIT, note="commit crosses to the pending copy")
    case.release(plans[3], "picture 3")

    # A refused commit leaves picture 4 on D's set
    wait_started(case, segment, offsets, 3)
    refuse(case, replace(picture_d, width=256, height=256, log2_min_cb=5, log2_min_qt=4),
           "log2 MinQt from log2 MinCb to 6")
    case.release(plans[4], "picture 4")

    # One refused commit before each picture of the series, every one with
    # MIP switched off, so a set taken by mistake changes the bins
    commit_pictures(case, segment, offsets, [(5, plans[5])])
    for picture, (rule, changes) in zip(series, REFUSED):
        wait_started(case, segment, offsets, picture - 1)
        refuse(case, replace(base, mip=False, **changes), rule)
        case.release(plans[picture], f"picture {picture}")

    # Accepted sets at the edges of the rule, the first clearing COMMIT[1]
    edges = [(picture, plans[picture]) for picture in (series[-1] + 1, series[-1] + 2)]
    commit_pictures(case, segment, offsets, edges)
    finish(case, segment)
    return segment


def run_boundaries(rng, case):
    configs = [
        m.Config(width=1000, height=712),
        m.Config(width=1928, height=200, log2_min_qt=6, log2_max_bt=6, log2_max_tt=6, max_mtt=2),
        m.Config(width=8, height=8),
        m.Config(width=136, height=392, log2_min_qt=5, log2_max_bt=5, max_mtt=1),
        m.Config(width=8192, height=8, log2_min_qt=4, log2_max_bt=6),
        m.Config(width=8, height=8192),
        m.Config(width=1000, height=712, log2_min_cb=3, log2_min_qt=6, log2_max_bt=7,
                 log2_max_tt=6, max_mtt=3),
    ]
    contents = [Content(rng, config, 0.0, 0.9) for config in configs]
    segment = make_segment(configs, Chooser(rng, Style(boundary_default=0.5), contents))
    preamble(case, configs[0], 2_000_000)
    offsets = case.start(segment, "pictures at and beyond the boundaries")
    plans = change_pictures(case, segment, offsets)
    case.op("CORE_RESET", 0, note="release rst_n")
    commit_pictures(case, segment, offsets, plans)
    finish(case, segment, 1_000_000)

    # Right-edge CTUs of 4 to 28 columns with wide CUs, after CTUs whose
    # bottom rows hold 8-wide CUs in every column of both above stores. A
    # write-back step taken from a column outside the picture shows as
    # extra writes.
    configs = [m.Config(width=2 * m.CTU_SIZE + 16 * part, height=LANES * m.CTU_SIZE)
               for part in range(1, 8)]
    dense = {(x, y) for x in range(2) for y in range(LANES)}
    contents = [Content(rng, config) for config in configs]
    segment = make_segment(configs, EdgeChooser(rng, Style(), contents, dense))
    case.op("CORE_RESET", 1, note="assert rst_n")
    case.op("WAIT_CYCLES", b=20)
    case.configure(configs[0])
    case.op("RING_SYNC", c=2000, note="configured before the core reset ends")
    offsets = case.start(segment, "narrow right-edge CTUs after dense bottom rows")
    plans = change_pictures(case, segment, offsets)
    case.op("CORE_RESET", 0, note="release rst_n")
    commit_pictures(case, segment, offsets, plans)
    finish(case, segment)
    return segment


# Error injections on one lane
def inject(kind, ctu, rng):
    records = list(ctu.records)
    views = ctu.views
    splits = [i for i, r in enumerate(records) if m.record_kind(r) == m.KIND_SPLIT]
    cus = [i for i, r in enumerate(records) if m.record_kind(r) == m.KIND_CU]
    if kind == "reserved kind":
        index = rng.randrange(1, len(records))
        records[index] = (2 << 62) | (records[index] & ((1 << 62) - 1))
    elif kind == "reserved kind first":
        records[0] = (3 << 62) | (records[0] & ((1 << 62) - 1))
    elif kind == "first record without ctu_start":
        records[0] = m.with_ctu_start(records[0], 0)
    elif kind == "truncated":
        records = records[:rng.randrange(1, len(records))]
    elif kind == "illegal split mode":
        index = rng.choice(splits)
        records[index] = m.split_record(rng.choice([0, 6, 7]), m.record_ctu_start(records[index]))
    elif kind == "split not allowed":
        index = rng.choice([i for i in splits if not all(views[i].allowed.values())])
        refused = [s for s in m.SPLITS if not views[index].allowed[s]]
        records[index] = m.split_record(rng.choice(refused), m.record_ctu_start(records[index]))
    elif kind == "CU record at a boundary node":
        index = rng.choice([i for i in splits if not views[i].inside])
        records[index] = m.cu_record(m.DEFAULT_MODES, m.record_ctu_start(records[index]))
    elif kind in OUT_OF_RANGE:
        index = rng.choice([i for i in cus if OUT_OF_RANGE[kind][0](views[i], records[i])])
        modes = replace(m.record_modes(records[index]), **OUT_OF_RANGE[kind][1](views[index], rng))
        records[index] = m.cu_record(modes, m.record_ctu_start(records[index]))
    elif kind == "ref_idx with a mode outside the MPM list":
        # left and above inside the CTU, so that no earlier error moves the list
        index = rng.choice([i for i in cus if views[i].node.y0 % m.CTU_SIZE
                            and views[i].node.x0 % m.CTU_SIZE
                            and not m.record_modes(records[i]).mip])
        candidates = views[index].mpm()
        outside = [mode for mode in range(2, 67) if mode not in candidates] + [m.PLANAR]
        modes = replace(m.record_modes(records[index]), ref_idx=rng.randint(1, 2), isp=0,
                        luma_mode=rng.choice(outside))
        records[index] = m.cu_record(modes, m.record_ctu_start(records[index]))
    else:
        raise ValueError(kind)
    return records


def plain_cu(view, record):
    return not m.record_modes(record).mip


def large_cu(view, record):
    return view.node.width > 64 or view.node.height > 64


def mip_possible(view, record):
    return m.mip_coded(view.config, view.node.width, view.node.height)


def top_row_cu(view, record):
    return view.node.y0 % m.CTU_SIZE == 0 and not m.record_modes(record).mip


def small_cu(view, record):
    return view.node.width <= 32 and view.node.height <= 32 and not m.record_modes(record).mip


def tall_cu(view, record):
    return view.node.width <= 64 < view.node.height


def wide_cu(view, record):
    return view.node.height <= 64 < view.node.width


def not_coded(tall, wide):
    """Element-not-coded kinds on CUs that only the height or only the width rules out."""
    kinds = {}
    for name, fits in ((tall, tall_cu), (wide, wide_cu)):
        kinds[f"mip not coded at {name}"] = (
            fits, lambda v, r: {"mip": 1, "ref_idx": 0, "isp": 0, "lfnst_idx": 0, "mts_idx": 0})
        kinds[f"isp not coded at {name}"] = (fits, lambda v, r: {"mip": 0, "isp": 1, "ref_idx": 0})
        kinds[f"lfnst_idx not coded at {name}"] = (
            fits, lambda v, r: {"mip": 0, "isp": 0, "lfnst_idx": 1, "mts_idx": 0})
    return kinds


OUT_OF_RANGE = {
    "luma_mode out of range": (plain_cu, lambda v, r: {"luma_mode": r.randint(67, 127)}),
    "chroma_mode out of range": (lambda v, r: True, lambda v, r: {"chroma_mode": r.randint(5, 7)}),
    "ref_idx out of range": (plain_cu, lambda v, r: {"ref_idx": 3}),
    "lfnst_idx out of range": (plain_cu, lambda v, r: {"lfnst_idx": 3}),
    "mts_idx out of range": (plain_cu, lambda v, r: {"mts_idx": r.randint(5, 7)}),
    "mip_mode out of range": (
        mip_possible,
        lambda v, r: {"mip": 1, "ref_idx": 0, "isp": 0, "mts_idx": 0, "lfnst_idx": 0,
                      "mip_mode": r.randint(m.mip_mode_cmax(v.node.width, v.node.height) + 1, 15)}),
    "mip not coded": (large_cu, lambda v, r: {"mip": 1, "ref_idx": 0, "isp": 0, "mts_idx": 0}),
    "ref_idx not coded": (top_row_cu, lambda v, r: {"ref_idx": 1, "isp": 0}),
    "isp not coded": (large_cu, lambda v, r: {"mip": 0, "isp": 1, "ref_idx": 0}),
    "mts_idx not coded": (small_cu, lambda v, r: {"isp": 0, "lfnst_idx": 1, "mts_idx": 2}),
    **not_coded("64x128", "128x64"),
}


def walker_fault(record, variant, rng):
    """A fault that the walker finds at the record's own node."""
    start = m.record_ctu_start(record)
    if variant % 3 == 0:
        return (rng.choice([2, 3]) << 62) | (record & ((1 << 62) - 1)), "reserved kind"
    if m.record_kind(record) == m.KIND_SPLIT:
        return m.split_record(rng.choice([0, 6, 7]), start), "illegal split mode"
    modes = m.record_modes(record)
    if variant % 3 == 1:
        return (m.cu_record(replace(modes, chroma_mode=rng.randint(5, 7)), start),
                "chroma_mode out of range")
    return m.cu_record(replace(modes, lfnst_idx=3), start), "lfnst_idx out of range"


def outside_mpm(record, view, rng):
    """MRL record whose mode is Planar or outside the MPM list."""
    candidates = view.mpm()
    outside = [mode for mode in range(2, 67) if mode not in candidates] + [m.PLANAR]
    modes = replace(m.record_modes(record), ref_idx=rng.randint(1, 2), isp=0, isp_split=0,
                    luma_mode=rng.choice(outside))
    return m.cu_record(modes, m.record_ctu_start(record))


def mrl_cus(ctu):
    return [i for i, record in enumerate(ctu.records)
            if m.record_kind(record) == m.KIND_CU and not m.record_modes(record).mip
            and ctu.views[i].node.y0 % m.CTU_SIZE and ctu.views[i].config.mrl]


def keeps_lists(ctu, first, last):
    """No MRL record between two positions, whose MPM check a changed mode could move."""
    return not any(m.record_kind(r) == m.KIND_CU and m.record_modes(r).ref_idx
                   for r in ctu.records[first + 1:last])


def stray_records(rng, count):
    return [rng.getrandbits(64) & ~(1 << 61) for _ in range(count)]


class PlacementError(Exception):
    """No CTU of the lane can take a case."""


class FaultPlan:
    """Faulty CTUs of one lane, each followed by a clean CTU that shows the recovery."""

    def __init__(self, ctus, rng):
        self.ctus = ctus
        self.rng = rng
        self.changes = {}
        self.expected = {}
        self.names = {}

    def free(self, index, span=1):
        return (index + span < len(self.ctus)
                and all(i not in self.changes for i in range(index, index + span + 1))
                and index - 1 not in self.expected)

    def place(self, name, make, indices=None, span=1):
        """Put a case at the first free CTU for which make() gives records."""
        order = list(indices) if indices is not None else self.rng.sample(range(len(self.ctus)),
                                                                          len(self.ctus))
        for index in order:
            if not self.free(index, span):
                continue
            made = make(index)
            if made is None:
                continue
            for offset, (records, errors) in enumerate(made):
                self.changes[index + offset] = records
                self.expected[index + offset] = errors
                self.names[index + offset] = name
            self.settle(index + span)
            return index
        raise PlacementError(f"no CTU for {name}")

    def settle(self, index):
        """Clear ref_idx on the left edge of the clean CTU that follows a case.

        Its left neighbours may now be defaults, which can move an MRL mode
        out of its MPM list and add an error that the case does not name.
        """
        if index >= len(self.ctus):
            return
        ctu = self.ctus[index]
        records = list(ctu.records)
        for i, record in enumerate(records):
            if (m.record_kind(record) == m.KIND_CU and m.record_modes(record).ref_idx
                    and ctu.views[i].node.x0 % m.CTU_SIZE == 0):
                modes = replace(m.record_modes(record), ref_idx=0)
                records[i] = m.cu_record(modes, m.record_ctu_start(record))
        self.changes[index] = records

    def apply(self):
        for index, records in self.changes.items():
            self.ctus[index].records = records

    def check(self, result):
        found = Counter((picture, x, y) for picture, x, y, _ in result.errors)
        for index, ctu in enumerate(self.ctus):
            where = (ctu.picture, ctu.ctu_x, ctu.row)
            if found[where] != self.expected.get(index, 0):
                reasons = [reason for *place, reason in result.errors if tuple(place) == where]
                raise AssertionError(f"CTU {index} at {where} ({self.names.get(index, 'clean')}) "
                                     f"has errors {reasons}, not {self.expected.get(index, 0)}")


def recovery_cases(plan):
    rng = plan.rng
    ctus = plan.ctus

    def illegal_root(index):
        records = list(ctus[index].records)
        if m.record_kind(records[0]) != m.KIND_SPLIT:
            return None
        records[0] = m.split_record(rng.choice([0, 6, 7]), 1)
        return [(records, 1)]

    def one_cu(index):
        records = ctus[index].records
        if len(records) != 1:
            return None
        return [([walker_fault(records[0], 1, rng)[0]], 1)]

    def last_node(index):
        records = list(ctus[index].records)
        if len(records) < 2 or m.record_kind(records[-1]) != m.KIND_CU:
            return None
        records[-1] = walker_fault(records[-1], 2, rng)[0]
        return [(records, 1)]

    def second_discarded(index):
        records = list(ctus[index].records)
        if len(records) < 6:
            return None
        records[1] = walker_fault(records[1], 1, rng)[0]
        later = rng.randrange(2, len(records))
        records[later] = walker_fault(records[later], 0, rng)[0]
        return [(records, 1)]

    def mpm_then_walker(index):
        ctu = ctus[index]
        records = list(ctu.records)
        first = [i for i in mrl_cus(ctu) if i + 8 < len(records)
                 and keeps_lists(ctu, i, len(records) - 1)]
        if not first:
            return None
        i = first[0]
        records[i] = outside_mpm(records[i], ctu.views[i], rng)
        records[-1] = walker_fault(records[-1], 1, rng)[0]
        return [(records, 2)]

    def faulty_start(index):
        records = ctus[index].records
        if len(records) < 3:
            return None
        following = list(ctus[index + 1].records)
        following[0] = walker_fault(following[0], 0, rng)[0]
        return [(records[:rng.randrange(1, len(records))], 1), (following, 1)]

    def start_during_defaults(index):
        records = ctus[index].records
        if len(records) < 20:
            return None
        return [([records[0], walker_fault(records[1], 1, rng)[0]], 1)]

    def row_end(index):
        ctu = ctus[index]
        if not ctu.last_in_row or len(ctu.records) < 8:
            return None
        records = list(ctu.records)
        records[1] = walker_fault(records[1], 2, rng)[0]
        return [(records + stray_records(rng, 5), 1)]

    plan.place("illegal split at the first node", illegal_root)
    plan.place("out-of-range field in a one-CU CTU", one_cu)
    plan.place("out-of-range field on the last node", last_node)
    plan.place("second faulty record among the discarded", second_discarded)
    plan.place("MPM-list error, then a walker error in the same CTU", mpm_then_walker)
    plan.place("faulty ctu_start record in mid-CTU", faulty_start, span=2)
    plan.place("next CTU start while the defaults are walked", start_during_defaults)
    plan.place("faulty row end, stray records discarded across the row change", row_end)


def same_cycle_sweep(plan):
    """MPM-list error, then a walker fault 0 to 6 records later, three times each."""
    rng = plan.rng
    ctus = plan.ctus
    for distance in range(7):
        for variant in range(3):
            def make(index, distance=distance, variant=variant):
                ctu = ctus[index]
                records = list(ctu.records)
                starts = [i for i in mrl_cus(ctu) if i + distance < len(records)
                          and keeps_lists(ctu, i, i + distance)]
                if not starts:
                    return None
                i = rng.choice(starts)
                records[i] = outside_mpm(records[i], ctu.views[i], rng)
                records[i + distance] = walker_fault(records[i + distance], variant, rng)[0]
                return [(records, 1 if distance == 0 else 2)]
            plan.place(f"MPM-list error, walker fault {distance} records later", make)


def boundary_cases(plans, config):
    """Errors in CTUs across the right and bottom edges, whose remaining nodes
    take inferred splits while the lane recovers."""

    def edge_nodes(ctu):
        return [i for i, view in enumerate(ctu.views) if not view.inside and view.node.width < 128]

    def before_edge(plan, index):
        ctu = plan.ctus[index]
        edges = edge_nodes(ctu)
        inside = [i for i, r in enumerate(ctu.records)
                  if m.record_kind(r) == m.KIND_CU and edges and i < edges[0]]
        if not inside:
            return None
        records = list(ctu.records)
        records[inside[0]] = walker_fault(records[inside[0]], 1, plan.rng)[0]
        return [(records, 1)]

    def cu_at_edge(plan, index):
        ctu = plan.ctus[index]
        edges = edge_nodes(ctu)
        if not edges:
            return None
        records = list(ctu.records)
        records[edges[0]] = m.cu_record(m.DEFAULT_MODES, 0)
        return [(records, 1)]

    def root(plan, index):
        records = list(plan.ctus[index].records)
        records[0] = walker_fault(records[0], 0, plan.rng)[0]
        return [(records, 1)]

    makers = [("error ahead of the edge nodes", before_edge),
              ("CU record at an edge node below the root", cu_at_edge),
              ("reserved kind at the root of an edge CTU", root)]
    # The cases take turns on each lane, so every lane walks each of them
    last_column = config.ctu_columns - 1
    last_row = config.ctu_rows - 1
    spots = [(0, row, last_column) for row in range(last_row)]
    spots += [(1, row, last_column) for row in range(1, last_row) if row + LANES < config.ctu_rows]
    spots += [(0, last_row, 2), (0, last_row, last_column), (1, last_row, 4)]

    # At some lane counts a lane is dealt fewer of these rows than there are
    # cases. It then also takes its rows of the second picture's right edge
    # that the spots above leave out, where a later row of its own follows.
    turns = Counter((picture * config.ctu_rows + row) % LANES for picture, row, _ in spots)
    for row in range(last_row):
        lane = (config.ctu_rows + row) % LANES
        spot = (1, row, last_column)
        if spot not in spots and row + LANES < config.ctu_rows and turns[lane] < len(makers):
            spots.append(spot)
            turns[lane] += 1

    turns = Counter()
    for spot in spots:
        lane = (spot[0] * config.ctu_rows + spot[1]) % LANES
        name, make = makers[turns[lane] % len(makers)]
        turns[lane] += 1
        for plan in plans:
            found = [i for i, ctu in enumerate(plan.ctus) if (ctu.picture, ctu.row, ctu.ctu_x) == spot]
            if found:
                plan.place(name, lambda index, plan=plan, make=make: make(plan, index), found)


def error_segment(rng, config, clean, walked):
    """One picture with the kinds of error on the lane after the clean lane,
    and the recovery cases and the same-cycle sweep on every other lane.
    walked collects the cases that each lane walks."""
    rows = config.ctu_rows
    kinds_lane = (clean + 1) % LANES
    recovery_lanes = [lane for lane in range(LANES) if lane not in (clean, kinds_lane)]
    contents = [Content(rng, config, 0.0, 0.45)]

    # Flat CTUs give the 128x128 CUs and one-record CTUs that some cases need
    lane_rows = [list(range(lane, rows, LANES)) for lane in range(LANES)]
    flat = {(0, x, y): [m.Modes(luma_mode=rng.randint(0, 66))]
            for x in (1, 3, 5) for y in lane_rows[kinds_lane][:3]}
    flat.update({(0, x, y): [split, "cu", "cu"] for x, split in ((8, m.BT_VER), (10, m.BT_HOR))
                 for y in lane_rows[kinds_lane][:3]})
    for lane in recovery_lanes:
        flat.update({(0, x, y): ["cu"] for x in (2, 6) for y in lane_rows[lane][0:3:2]})
    lanes = generate_ctus([config], Chooser(rng, Style(), contents, flat))
    target = lanes[kinds_lane]
    kinds = ["truncated at a row end", "CU record at a boundary node", "mip not coded",
             "isp not coded"]
    kinds += [kind for kind in OUT_OF_RANGE if kind not in kinds]
    kinds += ["reserved kind", "reserved kind first", "first record without ctu_start",
              "truncated", "illegal split mode", "split not allowed",
              "ref_idx with a mode outside the MPM list"]

    # No two errors in neighbouring CTUs, so that a clean CTU shows each
    # recovery, and none in the lane's last CTU, which no record start follows
    plan = {}

    def free(index):
        return (index < len(target) - 1 and index not in plan
                and index - 1 not in plan and index + 1 not in plan)

    for kind in kinds:
        for index in sorted(range(len(target)), key=lambda i: (i % 2 == 0, i)):
            if not free(index):
                continue
            if kind == "truncated at a row end":
                if not target[index].last_in_row or len(target[index].records) < 2:
                    continue
                records = target[index].records[:-1]
                kind = "truncated"
            else:
                try:
                    records = inject(kind, target[index], rng)
                except (IndexError, ValueError):
                    continue
            plan[index] = (kind, records)
            break
        else:
            raise PlacementError(f"no CTU for {kind}")
    for index, (kind, records) in plan.items():
        target[index].records = records

    plans = {lane: FaultPlan(lanes[lane], rng) for lane in recovery_lanes}
    for lane_plan in plans.values():
        recovery_cases(lane_plan)
        same_cycle_sweep(lane_plan)
        lane_plan.apply()
    segment = Segment([config], flatten(lanes))
    reasons = {reason for *_, reason in segment.results[kinds_lane].errors}
    wanted = {kind for kind, _ in plan.values()}
    wanted = {"ctu_start inside a CTU" if k == "truncated" else k for k in wanted}
    wanted = {"reserved kind" if k == "reserved kind first" else k for k in wanted}
    wanted = {k.removesuffix(" at 64x128").removesuffix(" at 128x64") for k in wanted}
    if not wanted <= reasons:
        raise AssertionError(f"errors not seen: {wanted - reasons}")
    if segment.results[clean].error_count:
        raise AssertionError("errors on the clean lane")
    for lane, lane_plan in plans.items():
        lane_plan.check(segment.results[lane])
        walked[lane] |= set(lane_plan.names.values())
    walked[kinds_lane] |= {kind for kind, _ in plan.values()}
    return segment


def write_ones(case, segment, data, note):
    """Ones written to ERROR, read back unchanged after a clear's longest delay, then 0 written."""
    flags = sum(result.error_flag << lane for lane, result in enumerate(segment.results))
    case.write(m.REG_ERROR, data, f"ones written to ERROR: {note}")
    case.op("WAIT_RING", b=TRANSFER_WAIT, note="a clear of metal revision 1 would read back by now")
    case.read(m.REG_ERROR, flags, note="ERROR unchanged at metal revision 0")
    case.write(m.REG_ERROR, 0, "ERROR written 0")
    case.read(m.REG_ERROR, flags, note="ERROR unchanged")
    case.op("RING_SYNC", c=2000)


def run_errors(rng, case, ones=False):
    # Each lane takes each part in turn: clean, every kind of error, and the
    # recovery cases with the same-cycle sweep. ones adds writes of ones to
    # ERROR after each segment and leaves the rest as it is.
    config = m.Config(width=1512, height=8 * LANES * m.CTU_SIZE, log2_max_bt=7)
    walked = [set() for _ in range(LANES)]
    for clean in range(LANES):
        for _ in range(20):
            try:
                segment = error_segment(rng, config, clean, walked)
                break
            except PlacementError:
                continue
        else:
            raise AssertionError(f"no picture holds every error case with lane {clean} clean")
        note = f"lane {clean} clean, kinds of error on lane {(clean + 1) % LANES}"
        if clean == 0:
            plain_run(case, segment, config, 3_000_000)
        else:
            restart(case, config, segment, note)
        finish(case, segment)
        flags = sum(result.error_flag << lane for lane, result in enumerate(segment.results))
        case.write(m.REG_ERROR, 0, "write to the read-only ERROR")
        case.read(m.REG_ERROR, flags, note=f"ERROR still sticky on every lane but lane {clean}")
        case.op("RING_SYNC", c=2000)
        if ones:
            data, note = [(FULL, "every bit"), ((1 << LANES) - 1, "every lane"),
                          (flags, "the lanes set")][clean % 3]
            write_ones(case, segment, data, note)

    # Errors across the picture edges, the last in the picture's last CTU
    edge = m.Config(width=1000, height=1000, log2_min_qt=6, log2_max_bt=6, log2_max_tt=6, max_mtt=2)
    contents = [Content(rng, edge, 0.0, 0.7) for _ in range(2)]
    lanes = generate_ctus([edge, edge], Chooser(rng, Style(boundary_default=0.5), contents))
    plans = [FaultPlan(ctus, rng) for ctus in lanes]
    boundary_cases(plans, edge)
    for lane_plan in plans:
        lane_plan.apply()
    segment = Segment([edge, edge], flatten(lanes))
    for lane, lane_plan in enumerate(plans):
        lane_plan.check(segment.results[lane])
        walked[lane] |= set(lane_plan.names.values())
    every = set().union(*walked)
    for lane in range(LANES):
        if walked[lane] != every:
            raise AssertionError(f"lane {lane} misses the error cases {sorted(every - walked[lane])}")
    restart(case, edge, segment, "two pictures with errors across the edges")
    finish(case, segment)
    if ones:
        write_ones(case, segment, FULL, "every bit")

    # The same-cycle sweep twice on every lane, with records four cycles
    # apart, or seven at four lanes. Back to back, no distance brought the
    # two errors into one cycle on lane 0, nor did four cycles at four lanes.
    tall = replace(config, height=16 * LANES * m.CTU_SIZE)
    for _ in range(20):
        lanes = generate_ctus([tall], Chooser(rng, Style(mrl=0.4), [Content(rng, tall, 0.0, 0.45)]))
        plans = [FaultPlan(ctus, rng) for ctus in lanes]
        try:
            for lane_plan in plans:
                same_cycle_sweep(lane_plan)
                same_cycle_sweep(lane_plan)
        except PlacementError:
            continue
        break
    else:
        raise AssertionError("no picture holds the sweep twice on every lane")
    for lane_plan in plans:
        lane_plan.apply()
    segment = Segment([tall], flatten(lanes))
    for lane, lane_plan in enumerate(plans):
        lane_plan.check(segment.results[lane])
    spacing, words = (3, "four") if LANES == m.LANES else (6, "seven")
    case.op("CU_GAPS", ALL_LANES, 0, cu_gaps(0, 0, spacing), f"records {words} cycles apart")
    restart(case, tall, segment, "errors in the same cycle on every lane")
    finish(case, segment)
    if ones:
        write_ones(case, segment, 1 << (LANES - 1), f"lane {LANES - 1}")
    return segment


# M4: CTUs split TT_VER on the top edge, each under a row above whose
# write-back step is wider than the parts, as (above, parts) pairs
M4_ABOVE = [["cu"], [m.QT, "cu", "cu", "cu", "cu"], [m.BT_VER, "cu", "cu"], [m.BT_HOR, "cu", "cu"]]
M4_PARTS = [
    [m.QT, m.TT_VER, "cu", "cu", "cu"],
    [m.QT, m.QT, m.TT_VER, "cu", "cu", "cu"],
    [m.QT, "cu", m.TT_VER, "cu", "cu", "cu"],
    [m.QT, m.TT_VER, "cu", m.BT_HOR, "cu", "cu", "cu"],
    [m.QT, "cu", m.TT_VER, m.BT_HOR, "cu", "cu", "cu", m.BT_HOR, "cu", "cu"],
    [m.BT_VER, m.BT_HOR, m.TT_VER, "cu", "cu", "cu"],
    [m.QT, m.QT, "cu", m.TT_VER, "cu", "cu", "cu"],
    [m.QT, m.BT_VER, m.TT_VER, "cu", "cu", "cu", "cu"],
]

# 64x128 and 128x64 CUs under MaxBt 128
TALL = [[m.BT_VER, "cu", "cu"], [m.BT_HOR, "cu", "cu"], [m.BT_VER, "cu", m.BT_HOR, "cu", "cu"],
        [m.BT_HOR, m.BT_VER, "cu", "cu", "cu"], [m.BT_VER, m.BT_HOR, "cu", "cu", "cu"],
        [m.BT_HOR, "cu", m.BT_VER, "cu", "cu"]]


def run_contexts(rng, case):
    # R4 on rows 1 to LANES, so that every lane walks it: a 32x32 CU of mode
    # 18 at the top-left of a CTU, Planar on its left, mode 50 above it in
    # the CTU row above
    config = m.Config(width=1024, height=(LANES + 1) * m.CTU_SIZE, log2_min_qt=4,
                      log2_max_bt=6, log2_max_tt=6, max_mtt=3)
    contents = [Content(rng, config, 0.4, 1.0)]
    style = Style(qt_weight=1.0, bt_weight=4.0, tt_weight=2.0, mip=0.4, size_noise=0.5)
    scripted = {}
    for y in range(1, LANES + 1):
        x = 2 * y - 1
        scripted[(0, x - 1, y)] = [m.Modes(luma_mode=m.PLANAR)]
        scripted[(0, x, y - 1)] = [m.Modes(luma_mode=50)]
        scripted[(0, x, y)] = [m.QT, m.QT, m.Modes(luma_mode=18)]
    chooser = Chooser(rng, style, contents, scripted)
    segment = make_segment([config], chooser)
    plain_run(case, segment, config, 1_500_000)
    finish(case, segment)
    closed = chooser.closed_above

    # MaxBt 128 with every tool. Each M4 pair stands on rows 1 to LANES and
    # each tall CTU on rows LANES to 2 * LANES - 1, so every lane walks every
    # case. A row's M4 CTUs take the columns of one parity and the row above
    # the other, so that no CTU is both a case and the row above of one.
    wide = m.Config(width=2 * len(M4_PARTS) * m.CTU_SIZE, height=2 * LANES * m.CTU_SIZE,
                    log2_min_qt=4, log2_max_bt=7, log2_max_tt=6, max_mtt=3)
    scripted = {}
    for y in range(1, LANES + 1):
        for number, parts in enumerate(M4_PARTS):
            x = 2 * number + y % 2
            scripted[(0, x, y - 1)] = list(M4_ABOVE[number % len(M4_ABOVE)])
            scripted[(0, x, y)] = list(parts)
    for y in range(LANES, 2 * LANES):
        for number, tall in enumerate(TALL):
            scripted[(0, 2 * number + (y + 1) % 2, y)] = list(tall)
    contents = [Content(rng, wide, 0.2, 1.0)]
    style = Style(qt_weight=1.0, bt_weight=4.0, tt_weight=2.0, mip=0.4, isp=0.3, mrl=0.3,
                  lfnst=0.4, size_noise=0.5)
    segment = make_segment([wide], Chooser(rng, style, contents, scripted))
    restart(case, wide, segment, "MaxBt 128, every tool, TT_VER parts under wide CUs")
    finish(case, segment)

    # Every even column looked up: rows 1 to LANES split their top edge to
    # 8x8 CUs without MIP, whose lookups are issued from column 0 outwards
    # as the QT splits open, under bottom rows of 8x8 CUs. The bottom rows
    # use MIP in CTU pairs 0, 2 and so on, so the entry above a CTU and the
    # one left in its store by the CTU two before differ in MIP. An entry
    # read before its answer, or an answer not written, then turns the MIP
    # context. Random gaps and stalls move the answers against the walker.
    sweep = m.Config(width=8 * m.CTU_SIZE, height=(LANES + 1) * m.CTU_SIZE)
    scripted = {(0, x, y): lookup_sweep_ctu(rng, top=y > 0, bottom_mip=x // 2 % 2 == 0)
                for y in range(LANES + 1) for x in range(sweep.ctu_columns)}
    contents = [Content(rng, sweep, 0.2, 1.0)]
    segment = make_segment([sweep], Chooser(rng, Style(), contents, scripted))
    case.op("CU_GAPS", ALL_LANES, 0, cu_gaps(30, 12), "random valid gaps")
    case.op("BIN_READY", ALL_LANES, 0, bin_ready(60, 20, 30), "random ready")
    restart(case, sweep, segment, "every even column looked up")
    finish(case, segment)

    # Added at other lane counts only, so that the three-lane cases stay as
    # they were signed off
    if LANES != m.LANES:
        segment = deep_and_edge(rng, case)
    return segment, closed


# Every lane walks a row of four CTUs. CTU 0 splits BT from the root down to
# 8x8, which fills all eight frames of the walker's stack. CTU 3, cut by the
# right edge to 24 columns, has no CU narrower than 32 and shares its store
# with CTU 1, whose last CU over columns 24 and 25 is 8 wide. A search that
# reaches past the edge then finds a narrower write-back step.
DEEPEST = [m.BT_VER, m.BT_HOR] * 4
CORNER_DENSE = ([m.QT, "cu", "cu", "cu", m.QT, "cu", "cu", "cu", m.QT, m.QT]
                + ["cu"] * 5 + [m.QT] + ["cu"] * 5)
EDGE_COARSE = [m.QT, "cu", m.QT, "cu", "cu", "cu", m.QT, "cu", "cu"]


def deep_and_edge(rng, case):
    config = m.Config(width=3 * m.CTU_SIZE + 96, height=LANES * m.CTU_SIZE, log2_min_qt=3,
                      max_mtt=8, log2_max_bt=7, log2_max_tt=6)
    scripted = {}
    for y in range(LANES):
        scripted[(0, 0, y)] = list(DEEPEST)
        scripted[(0, 1, y)] = list(CORNER_DENSE)
        scripted[(0, 3, y)] = list(EDGE_COARSE)
    contents = [Content(rng, config, 0.2, 1.0)]
    segment = make_segment([config], Chooser(rng, Style(mip=0.3), contents, scripted))
    restart(case, config, segment, "stack filled, write-back step at the right edge")
    finish(case, segment)
    return segment


def lookup_sweep_ctu(rng, top, bottom_mip):
    """Decisions of a CTU with 8x8 CUs along its bottom edge, and along its top edge when asked."""
    def mip():
        return m.Modes(mip=1, mip_transposed=rng.getrandbits(1), mip_mode=rng.randint(0, 7))

    def plain():
        return m.Modes(luma_mode=rng.randint(0, 66), chroma_mode=rng.randint(0, 4))

    def top_quad():
        return [m.QT, plain(), plain(), plain(), plain()]

    def bottom_quad():
        if bottom_mip:
            return [m.QT, "cu", "cu", mip(), mip()]
        return [m.QT, "cu", "cu", plain(), plain()]

    def top_node(size):
        if size == 16:
            return top_quad()
        return [m.QT] + top_node(size // 2) + top_node(size // 2) + ["cu", "cu"]

    def bottom_node(size):
        if size == 16:
            return bottom_quad()
        return [m.QT, "cu", "cu"] + bottom_node(size // 2) + bottom_node(size // 2)

    upper = (top_node(64) + top_node(64)) if top else ["cu", "cu"]
    return [m.QT] + upper + bottom_node(64) + bottom_node(64)


def random_config(rng, width, height):
    for _ in range(1000):
        min_cb = rng.choice([3, 3, 3, 4])
        min_qt = rng.randint(min_cb, 6)
        max_mtt = rng.randint(0, min(4, 2 * (7 - min_cb)))
        unit = 1 << (min_qt if max_mtt == 0 else min_cb)
        config = m.Config(
            width=max(unit, width // unit * unit), height=max(unit, height // unit * unit),
            log2_min_cb=min_cb, log2_min_qt=min_qt, max_mtt=max_mtt,
            log2_max_bt=rng.randint(min_qt, 7), log2_max_tt=rng.randint(min_qt, 6))
        if config.accepted():
            return config
    raise AssertionError("no random configuration")


def run_random(rng, case):
    while True:
        configs = [m.Config(width=896, height=640)]
        for _ in range(4):
            configs.append(random_config(rng, rng.randint(1, 1000), rng.randint(1, 500)))
        contents = [Content(rng, config, 0.0, 1.0) for config in configs]
        style = Style(garbage=True, mip=0.25, mrl=0.2, isp=0.2, lfnst=0.35, mts=0.35)
        attempt = Case(case.name, 0, [])
        attempt.header = case.header
        try:
            segment = make_segment(configs, Chooser(rng, style, contents))
            preamble(attempt, configs[0], 2_000_000)
            attempt.op("BIN_READY", ALL_LANES, 0, bin_ready(80, 10, 40), "random ready")
            attempt.op("CU_GAPS", ALL_LANES, 0, cu_gaps(15, 8), "random valid gaps")
            offsets = attempt.start(segment, "random limits")
            plans = change_pictures(attempt, segment, offsets)
            attempt.op("CORE_RESET", 0, note="release rst_n")
            commit_pictures(attempt, segment, offsets, plans)
        except (m.UnsupportedConfig, Unschedulable):
            continue
        finish(attempt, segment, 1_500_000)
        case.__dict__.update(attempt.__dict__)
        return segment


# -----------------------------------------------------------------------------
# Commit timing
# -----------------------------------------------------------------------------
# A picture is walked with the last set whose COMMIT was acknowledged two
# transfers or more before its first record was accepted, so long as no
# later COMMIT is acknowledged before its first bin. Each picture is held at
# its first record until its set has crossed, and the next set is committed
# only after that first bin and after the lane of the next picture has
# surely been dealt its row, so that a set taken at the deal is a stale one.
IDLE_WAIT = 100

COMMIT_PARTITIONS = [
    dict(log2_min_cb=3, log2_min_qt=3, max_mtt=2, log2_max_bt=5, log2_max_tt=5),
    dict(log2_min_cb=3, log2_min_qt=4, max_mtt=1, log2_max_bt=6, log2_max_tt=4),
    dict(log2_min_cb=3, log2_min_qt=3, max_mtt=3, log2_max_bt=6, log2_max_tt=6),
    dict(log2_min_cb=4, log2_min_qt=4, max_mtt=2, log2_max_bt=7, log2_max_tt=6),
    dict(log2_min_cb=3, log2_min_qt=5, max_mtt=4, log2_max_bt=5, log2_max_tt=5),
]
COMMIT_TOOLS = [
    dict(),
    dict(mip=False, mrl=False, isp=False, lfnst=False, mts=False),
    dict(mip=False, mts=False),
    dict(mrl=False, isp=False, lfnst=False),
]


def commit_set(index, width, rows):
    return m.Config(width=width, height=rows * m.CTU_SIZE,
                    **COMMIT_PARTITIONS[index % len(COMMIT_PARTITIONS)],
                    **COMMIT_TOOLS[index % len(COMMIT_TOOLS)])


def picture_rows(segment, picture):
    first = segment.first_row(picture)
    return segment.rows[first:first + segment.configs[picture].ctu_rows]


def stale_walk(segment, picture, stale):
    """Bins of a picture's rows walked with another set, None where that walk breaks down."""
    streams = [[] for _ in range(LANES)]
    for index, span in enumerate(picture_rows(segment, picture)):
        streams[index % LANES] += segment.streams[span.lane][span.record_start:span.record_end]
    try:
        results, _ = m.Block(LANES).run([stale], [m.StreamSource(s) for s in streams], strict=False)
    except (m.Starved, m.UnsupportedConfig):
        return None
    if any(result.error_count for result in results):
        return None
    return [[b.word() for b in result.bins] for result in results]


def expected_walk(segment, picture):
    lanes = [[] for _ in range(LANES)]
    for index, span in enumerate(picture_rows(segment, picture)):
        bins = segment.results[span.lane].bins[span.bin_start:span.bin_end]
        lanes[index % LANES] += [b.word() for b in bins]
    return lanes


def check_stale(segment, picture, stale):
    """The picture's bins must change when it is walked with the set before it."""
    if stale_walk(segment, picture, stale) == expected_walk(segment, picture):
        raise AssertionError(f"picture {picture} gives the same bins under {stale}")


def wait_row(case, offsets, span, whole, note):
    """Wait for the first bin of a row, or for all of them."""
    needed = offsets[span.lane][0] + (span.record_end - 1 if whole else span.record_start)
    if any(limit <= needed for limit in case.holds[span.lane].values()):
        raise Unschedulable(f"a hold on lane {span.lane} blocks row {span.row_index}")
    target = span.bin_end if whole else span.bin_start + 1
    case.op("WAIT_BINS", span.lane, offsets[span.lane][1] + target, 200000, note)


def wait_dealt(case, segment, offsets, picture):
    """Wait until the lane of row 0 of a picture has surely been dealt the row.

    Its own row before and the row before it on the predecessor lane have
    then started or completed, so a set taken when the row is dealt would
    be the set of the picture before.
    """
    first = segment.first_row(picture)
    if first >= LANES:
        span = segment.rows[first - LANES]
        wait_row(case, offsets, span, True, f"row {span.row_index} completed")
    span = segment.rows[first - 1]
    wait_row(case, offsets, span, False, f"row {span.row_index} has started")
    wait_started(case, segment, offsets, picture - 1)


def commit_part(rng, case, part):
    """One segment from a core reset, its pictures held at their first records and set free in turn."""
    width, heights, first_set = part["width"], part["heights"], part["first_set"]
    configs = [commit_set(first_set + index, width, rows) for index, rows in enumerate(heights)]
    reset_set = commit_set(first_set - 1, width, heights[0]) if part.get("held_first") else configs[0]
    contents = [Content(rng, config, 0.2, 1.0) for config in configs]
    segment = make_segment(configs, Chooser(rng, Style(), contents))
    stale = [reset_set] + configs[:-1]
    held = [picture for picture in range(len(configs)) if configs[picture] != stale[picture]]
    for picture in held:
        check_stale(segment, picture, stale[picture])

    holds = []
    for picture in held:
        span = segment.rows[segment.first_row(picture)]
        holds.append((span.lane, span.record_start, f"picture {picture}"))
    if part.get("first"):
        preamble(case, reset_set, 600_000)
        offsets = case.start(segment, part["note"], holds=holds)
        case.op("CORE_RESET", 0, note="release rst_n")
    else:
        case.op("CORE_RESET", 1, note="assert rst_n")
        case.op("WAIT_CYCLES", b=20)
        case.configure(reset_set)
        case.op("RING_SYNC", c=2000, note="configured before the core reset ends")
        offsets = case.start(segment, part["note"], release_reset=True, holds=holds)

    for picture in held:
        lane = segment.rows[segment.first_row(picture)].lane
        settle = TRANSFER_WAIT
        if picture > 0:
            wait_dealt(case, segment, offsets, picture)
        if picture == 1 and part.get("idle"):
            wait_row(case, offsets, segment.rows[0], True, "picture 0 completed")
            case.op("WAIT_CYCLES", b=200, note="block idle")
            settle = IDLE_WAIT
        case.configure(configs[picture])
        case.op("RING_SYNC", c=2000)
        case.op("WAIT_RING", b=settle, note="commit crosses to the pending copy")
        case.release(lane, f"picture {picture}")
    finish(case, segment)
    return segment


def commit_parts():
    one_row = [1] * LANES
    return [
        dict(note="idle block, then one-row pictures on every lane", first=True, idle=True,
             width=256, heights=one_row, first_set=0),
        dict(note="commits right after the core reset, lane 0 walking", width=1024,
             heights=[1] + one_row[1:], first_set=2),
        dict(note="commits right after the core reset, every lane held", held_first=True,
             width=384, heights=one_row, first_set=3),
        dict(note="pictures of fewer rows than lanes", width=384,
             heights=[LANES - 1, 1, 2, 1], first_set=1),
        dict(note="late commits in pictures of more rows than lanes", width=256,
             heights=[LANES + 1, 1, 2, LANES], first_set=4),
    ]


def run_commit_timing(rng, case):
    for part in commit_parts():
        segment = commit_part(rng, case, part)
    return segment


# -----------------------------------------------------------------------------
# Row 0 below a wider row that is still walked
# -----------------------------------------------------------------------------
# Picture A, of LANES - 1 rows, starts on lane 1 after filler pictures of its
# set. A narrow picture B on lane 0 and row 0 of a picture C on lane 1
# follow while the last row of A waits for records at CTU 2. C must not
# write back CTU 2 before that row has looked it up. The rows of A above its
# last row have one CU a CTU, and C's CTUs 2 to 4 end in 8x8 CUs, so an
# entry overwritten too early turns the contexts of A's last row.
WIDER_COLUMNS = (2, 3, 4)


def run_wider_above(rng, case):
    above = m.Config(width=7 * m.CTU_SIZE, height=(LANES - 1) * m.CTU_SIZE)
    narrow = m.Config(width=m.CTU_SIZE, height=m.CTU_SIZE)
    wide = m.Config(width=5 * m.CTU_SIZE, height=2 * m.CTU_SIZE)
    fillers = LANES - 1
    picture_a = fillers
    configs = [above] * (fillers + 1) + [narrow, wide]

    scripted = {}
    for picture in range(picture_a + 1):
        for y in range(above.ctu_rows):
            if picture < picture_a or y < above.ctu_rows - 1:
                for x in range(above.ctu_columns):
                    scripted[(picture, x, y)] = ["cu"]
    for x in WIDER_COLUMNS:
        scripted[(picture_a + 2, x, 0)] = lookup_sweep_ctu(rng, top=False, bottom_mip=x % 2 == 0)
    contents = [Content(rng, config, 0.2, 1.0) for config in configs]
    segment = make_segment(configs, Chooser(rng, Style(), contents, scripted))

    last = picture_rows(segment, picture_a)[-1]
    row_b = picture_rows(segment, picture_a + 1)[0]
    row_c = picture_rows(segment, picture_a + 2)[0]
    if [last.lane, row_b.lane, row_c.lane] != [LANES - 1, 0, 1]:
        raise AssertionError(f"rows of A, B and C dealt to lanes {last.lane}, {row_b.lane}, {row_c.lane}")
    waiting = last.ctu_records[WIDER_COLUMNS[0]][0] - last.record_start

    # C's entries must change the bins of A's last row
    line = list(picture_rows(segment, picture_a)[-2].bottom_line)
    for x in WIDER_COLUMNS:
        columns = slice(x * m.COLUMNS, (x + 1) * m.COLUMNS)
        line[columns] = row_c.bottom_line[columns]
    records = segment.streams[last.lane][last.record_start:last.record_end]
    overwritten = m.run_row(above, last.row, line, records)
    expected = segment.results[last.lane].bins[last.bin_start:last.bin_end]
    if [b.word() for b in overwritten.bins] == [b.word() for b in expected]:
        raise AssertionError("the entries of C leave the bins of A's last row as they are")

    preamble(case, above, 600_000)
    offsets = case.start(segment, "wide picture, narrow picture, wide picture",
                         holds=[(last.lane, last.record_start + waiting, "last row of A at CTU 2")])
    plans = change_pictures(case, segment, offsets)
    case.op("CORE_RESET", 0, note="release rst_n")
    commit_pictures(case, segment, offsets, plans)

    # Long enough for row 0 of C to finish where nothing holds its write-back
    wait_row(case, offsets, row_b, True, "B completed")
    trace = segment.results[row_c.lane].trace
    walked = max(end for _, end, where, *_ in trace if where == (picture_a + 2, WIDER_COLUMNS[0] - 1, 0))
    case.op("WAIT_BINS", row_c.lane, offsets[row_c.lane][1] + walked, 200000,
            f"row 0 of C through CTU {WIDER_COLUMNS[0] - 1}")
    first, end = row_c.ctu_records[WIDER_COLUMNS[0]][0], row_c.record_end
    case.op("WAIT_CYCLES", b=8 * (end - first) + 200, note="row 0 of C could have finished")
    case.release(last.lane, "last row of A at CTU 2")
    finish(case, segment)
    return segment


# -----------------------------------------------------------------------------
# Commit after a CTU that ends in error
# -----------------------------------------------------------------------------
# Picture P, of one row a lane under set A, has CTUs of a QT split and four
# 64x64 CUs. The first CU of the last CTU of row 0 has chroma_mode 7, so lane
# 0 finishes that CTU with defaults, and its other three CU records are held
# until every bin of P has left. Lane 0 has then been dealt row 0 of the
# next picture Q, of one row under set B. The three records, which lane 0
# discards, arrive before B is committed, and Q's records only after the
# commit has crossed: Q is walked with B, and a record that the lane
# discards is no record of Q.
def run_commit_after_error(rng, case):
    set_a = m.Config.from_registers(LANES * m.CTU_SIZE << 16 | 3 * m.CTU_SIZE, 0x00055333, 0x1f)
    set_b = m.Config.from_registers(0x00300250, 0x00065154, 0x12)
    configs = [set_a, set_b]
    scripted = {(0, x, y): [m.QT, "cu", "cu", "cu", "cu"]
                for x in range(set_a.ctu_columns) for y in range(set_a.ctu_rows)}
    contents = [Content(rng, config, 0.2, 1.0) for config in configs]
    lanes = generate_ctus(configs, Chooser(rng, Style(), contents, scripted))
    faulty = [ctu for ctu in lanes[0] if ctu.picture == 0 and ctu.row == 0][-1]
    if not faulty.last_in_row or len(faulty.records) != 5:
        raise AssertionError("the last CTU of row 0 is not a QT split of four CUs")
    modes = m.record_modes(faulty.records[1])
    faulty.records[1] = m.cu_record(replace(modes, chroma_mode=7), m.record_ctu_start(faulty.records[1]))
    segment = Segment(configs, flatten(lanes))
    errors = [result.error_count for result in segment.results]
    if errors != [1] + [0] * (LANES - 1):
        raise AssertionError(f"errors a lane {errors}, expected one on lane 0")
    check_stale(segment, 1, set_a)

    row_p = picture_rows(segment, 0)[0]
    row_q = picture_rows(segment, 1)[0]
    if row_p.lane != 0 or row_q.lane != 0:
        raise AssertionError(f"row 0 of P and Q dealt to lanes {row_p.lane}, {row_q.lane}")
    # The model ends row 0 at the faulty record and counts the discarded
    # records into the next row, ahead of its first CTU.
    discarded = row_p.ctu_records[-1][0] + 2
    first_q = row_q.ctu_records[0][0]
    if (discarded, first_q) != (row_p.record_end, row_q.record_start + 3):
        raise AssertionError(f"records of lane 0 at {row_p.record_end}, {row_q.record_start}, {first_q}")
    preamble(case, set_a, 600_000)
    offsets = case.start(segment, "picture with an error in row 0, then a picture of another set",
                         holds=[(0, discarded, "discarded records"), (0, first_q, "picture Q")])
    case.op("CORE_RESET", 0, note="release rst_n")
    for span in picture_rows(segment, 0):
        case.op("WAIT_BINS", span.lane, offsets[span.lane][1] + span.bin_end, 200000,
                f"row {span.row_index} completed")
    case.op("WAIT_CYCLES", b=150, note="lane 0 waits for row 0 of Q")
    case.release(0, "discarded records")
    case.op("WAIT_CYCLES", b=50, note="lane 0 discards the rest of the CTU")
    case.configure(set_b)
    case.op("RING_SYNC", c=2000)
    case.op("WAIT_RING", b=TRANSFER_WAIT, note="commit crosses to the pending copy")
    case.op("WAIT_CYCLES", b=425, note="about 500 ns more")
    case.release(0, "picture Q")
    finish(case, segment)
    return segment


RUNS = ["workload", "one_cu", "banks", "latency", "stalls", "core_reset", "ring_reset",
        "config_change", "boundaries", "errors", "contexts", "random", "commit_timing", "wider_above",
        "commit_after_error"]

# The revision case takes the seed of the run that it extends, and its name
# carries the metal revision (ring_reset_rev0), and the base revision where
# it is not the released one (ring_reset_base3_rev0).
REVISION_RUN = "ring_reset_rev"
REVISION_BASE_RUN = "ring_reset"
METAL_REV = 0
BASE_REV = m.BASE_REVISION

# Written only when named. The write case carries the errors run, whose seed
# it takes, with ones written to ERROR, which is read-only at metal revision 0.
WRITE_RUN = "errors_write_rev0"
WRITE_BASE_RUN = "errors"


def set_lanes(lanes):
    global LANES, MIN_RATE
    LANES = lanes
    MIN_RATE = LANE_MIN_RATE * lanes


def set_metal_rev(metal_rev):
    global METAL_REV
    METAL_REV = metal_rev


def set_base_rev(base_rev):
    global BASE_REV
    BASE_REV = base_rev


def case_name(name):
    if name == REVISION_RUN:
        base = "" if BASE_REV == m.BASE_REVISION else f"_base{BASE_REV}"
        name = f"{REVISION_BASE_RUN}{base}_rev{METAL_REV}"
    return name if LANES == m.LANES else f"{name}_{LANES}lane"


def build(name, seed, argv, workload_rows):
    source = {REVISION_RUN: REVISION_BASE_RUN, WRITE_RUN: WRITE_BASE_RUN}.get(name, name)
    rng = random.Random(f"{seed}:{source}")
    case = Case(case_name(name), seed, argv)
    if name == "workload":
        segment = run_workload(rng, case, workload_rows)
    elif name == "contexts":
        segment, closed = run_contexts(rng, case)
        print(f"  contexts: {closed} nodes read the CU just closed above them")
    elif name == WRITE_RUN:
        segment = run_errors(rng, case, ones=True)
    else:
        segment = globals()[f"run_{name}"](rng, case)
    return case, segment


def main(argv):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--lanes", type=int, default=m.LANES,
                        help=f"lanes of the block; cases for other than {m.LANES} go to NAME_Nlane")
    parser.add_argument("--workload-rows", type=int, help="CTU rows of the workload, 4 a lane by default")
    parser.add_argument("--metal-rev", type=int, default=0,
                        help=f"metal revision that REVISION reads in the {REVISION_RUN} run, whose case "
                             f"goes to {REVISION_RUN}N; other than 0, only that run is written")
    parser.add_argument("--base-rev", type=int, default=m.BASE_REVISION,
                        help=f"base revision that REVISION reads in the {REVISION_RUN} run, whose case "
                             f"goes to {REVISION_BASE_RUN}_baseB_revN; other than {m.BASE_REVISION}, "
                             f"only that run is written")
    parser.add_argument("runs", nargs="*", help=f"runs to write, every one but {WRITE_RUN} by default")
    args = parser.parse_args(argv)
    revision_only = args.metal_rev != 0 or args.base_rev != m.BASE_REVISION
    runs = args.runs or ([REVISION_RUN] if revision_only else RUNS + [REVISION_RUN])
    unknown = [name for name in runs if name not in RUNS + [REVISION_RUN, WRITE_RUN]]
    if unknown:
        parser.error(f"no run named {', '.join(unknown)}")
    if args.lanes < 3:
        parser.error("the runs need at least 3 lanes")
    if not 0 <= args.metal_rev <= 0xFF:
        parser.error("the metal revision is 8 bits")
    if not 0 <= args.base_rev <= 0xFF:
        parser.error("the base revision is 8 bits")
    if revision_only and runs != [REVISION_RUN]:
        parser.error(f"a metal revision other than 0 or a base revision other than {m.BASE_REVISION} "
                     f"applies to the {REVISION_RUN} run alone")
    set_lanes(args.lanes)
    set_metal_rev(args.metal_rev)
    set_base_rev(args.base_rev)
    workload_rows = args.workload_rows or 4 * LANES
    for name in runs:
        case, _ = build(name, args.seed, argv, workload_rows)
        case.write_files(Path(args.out) / case.name)
        bins = sum(len(lane) for lane in case.bins)
        records = sum(len(lane) for lane in case.records)
        print(f"{case.name:20s} {records:6d} records {case.cus:6d} CUs {bins:7d} bins"
              f" {len(case.script):4d} commands")


if __name__ == "__main__":
    main(sys.argv[1:])
