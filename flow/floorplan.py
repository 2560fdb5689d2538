#!/usr/bin/env python3
# ==============================================================================
# floorplan.py  -  outline, macro slots and pin slots of ctb
# ==============================================================================
import argparse
import gzip
import math
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets and grid
# ------------------------------------------------------------------------------
ASPECT          = 1.4      # core width over height
UTILIZATION     = 0.50     # cells and macros over the core
STRIP_SHARE     = 0.06     # east strip of the second revision, of the die width
MARGIN          = 2.16     # die edge to core edge, on row and M4 grids
ROW_HEIGHT      = 0.27
SITE_WIDTH      = 0.054
TRACK_PITCH     = 0.048    # M4 (horizontal) and M5 (vertical)
TRACK_OFFSET    = 0.012
HEIGHT_STEP     = 2.16     # rows and M4 tracks both fit
WIDTH_STEP      = 0.432    # sites and M5 tracks both fit

# ------------------------------------------------------------------------------
# Macro arrangement
# ------------------------------------------------------------------------------
QUEUE_MASTER    = "fakeregfile_128x64"
BANK_MASTER     = "fakeram7_256x32"
BANKS           = 8
WEST_GAP        = 16.2     # west edge to the first queue column, for taps and input registers
QUEUE_CHANNEL   = 5.4      # between the staggered queue columns, routing only
QUEUE_CLEARANCE = 10.8     # queue pins to the nearest bank
BANK_CHANNEL    = 12.96    # shared pin channel of a facing pair
SOUTH_CLEAR     = 16.2     # middle of the south edge, for clock and reset
STRIP_CLEARANCE = 4.32     # last bank to the strip

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
CU_PINS_PER_LANE = 66      # cu_valid, cu_ready and 64 data bits
BAND_MARGIN      = 1.44    # band edge to its first pin
MAX_PIN_PITCH    = 0.48
NORTH_PIN_PITCH  = 0.384


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def on_track(value):
    return TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def count_masters(netlist, known):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def placed_area(counts, sizes):
    """Cell and macro area as placed, with every flop swapped for its scan twin."""
    area = 0.0
    for master, count in counts.items():
        width, height = sizes[master]
        scan = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)
        if scan != master and scan in sizes:
            width, height = sizes[scan]
        area += count * width * height
    return area


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
def outline(area, core_size):
    if core_size:
        width, height = core_size
    else:
        core = area / UTILIZATION
        height = math.sqrt(core / ASPECT)
        width = ASPECT * height
    width = snap_up(width, WIDTH_STEP)
    height = snap_up(height, HEIGHT_STEP)
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    die = (0.0, 0.0, width + 2 * MARGIN, height + 2 * MARGIN)
    return die, core


# ------------------------------------------------------------------------------
# Macro slots
# ------------------------------------------------------------------------------
def queue_slots(lanes, core, queue):
    """Queues in two staggered columns near the west edge, pins facing east."""
    _, queue_height = queue
    band = (core[3] - core[1]) / lanes
    columns = (core[0] + WEST_GAP,
               core[0] + WEST_GAP + queue[0] + QUEUE_CHANNEL)
    slots = []
    for lane in range(lanes):
        if lane == 0:
            y = core[3] - queue_height
        elif lane == lanes - 1:
            y = core[1]
        else:
            centre = core[3] - (lane + 0.5) * band
            y = snap_down(centre - queue_height / 2, TRACK_PITCH)
        x = snap_down(columns[lane % 2] - core[0], SITE_WIDTH) + core[0]
        slots.append((x, y, "MY"))
    return slots


def bank_slots(die, core, bank, queue_east, strip_share):
    """Facing pairs along the north and south edges, four banks to an edge."""
    width, height = bank
    pair = 2 * width + BANK_CHANNEL
    west = queue_east + QUEUE_CLEARANCE
    east = die[2] * (1 - strip_share) - STRIP_CLEARANCE if strip_share else core[2]
    middle = die[2] / 2
    north = (core[3] - height, [west + (east - west - pair) / 4,
                                east - (east - west - pair) / 4 - pair])
    south = (core[1], [middle - SOUTH_CLEAR / 2 - pair, middle + SOUTH_CLEAR / 2])
    slots = []
    for y, starts in (north, south):
        for start in starts:
            x = snap_down(start - core[0], SITE_WIDTH) + core[0]
            slots.append((x, y, "MY"))
            slots.append((snap_down(x + width + BANK_CHANNEL - core[0], SITE_WIDTH) + core[0], y, "R0"))
    if slots[0][0] < west - 1e-6 or slots[4][0] < west - 1e-6:
        raise ValueError("banks reach the queue columns: the outline is too narrow")
    if max(x for x, _, _ in slots) + width > east + 1e-6:
        raise ValueError("banks reach the east strip or edge: the outline is too narrow")
    return slots


def check_overlaps(boxes):
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            if (first[0] < second[2] and second[0] < first[2]
                    and first[1] < second[3] and second[1] < first[3]):
                raise ValueError(f"macro slots overlap: {first} and {second}")


# ------------------------------------------------------------------------------
# Pin slots
# ------------------------------------------------------------------------------
def lane_pin_slots(lanes, core):
    band = (core[3] - core[1]) / lanes
    pitch = snap_down(min(MAX_PIN_PITCH, (band - 2 * BAND_MARGIN) / CU_PINS_PER_LANE), TRACK_PITCH)
    if pitch < TRACK_PITCH:
        raise ValueError("lane bands are too short for their pins")
    slots = []
    for lane in range(lanes):
        top = on_track(core[3] - lane * band - BAND_MARGIN)
        slots.append([round(top - index * pitch, 3) for index in range(CU_PINS_PER_LANE)])
    return pitch, slots


def north_pin_slots(die, count, strip_share):
    span = (count - 1) * NORTH_PIN_PITCH
    first = on_track(die[2] / 2 - span / 2)
    slots = [round(first + index * NORTH_PIN_PITCH, 3) for index in range(count)]
    if slots[-1] > die[2] * (1 - strip_share):
        raise ValueError("north pins reach the east strip")
    return slots


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def tcl_list(values):
    return "{" + " ".join(f"{value:.3f}" if isinstance(value, float) else str(value)
                          for value in values) + "}"


def write_if_changed(path, text):
    """An unchanged file keeps its time, so that make restarts no flow stage."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_outputs(args, area, die, core, lanes, queues, banks, pitch, lane_slots, north_slots, strip_share):
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    box = " ".join(f"{value:.3f}" for value in die)
    core_box = " ".join(f"{value:.3f}" for value in core)
    write_if_changed(args.make, f"export DIE_AREA  = {box}\nexport CORE_AREA = {core_box}\n")

    lines = [
        "# Floorplan data of ctb, written by flow/floorplan.py",
        f"set ::floorplan(placed_area)  {area:.1f}",
        f"set ::floorplan(utilization)  {utilization:.4f}",
        f"set ::floorplan(die)          {tcl_list(die)}",
        f"set ::floorplan(core)         {tcl_list(core)}",
        f"set ::floorplan(lanes)        {lanes}",
        f"set ::floorplan(strip_x)      {die[2] * (1 - strip_share):.3f}",
        f"set ::floorplan(pin_pitch)    {pitch:.3f}",
        f"set ::floorplan(north_slots)  {tcl_list(north_slots)}",
        f"set ::floorplan(south_slots)  {tcl_list([on_track(die[2] / 2 - NORTH_PIN_PITCH / 2), on_track(die[2] / 2 + NORTH_PIN_PITCH / 2)])}",
    ]
    for lane, slots in enumerate(lane_slots):
        lines.append(f"set ::floorplan(lane_slots,{lane}) {tcl_list(slots)}")
    for lane, (x, y, orient) in enumerate(queues):
        lines.append(f"set ::floorplan(queue,{lane})      {{{x:.3f} {y:.3f} {orient}}}")
    for bank, (x, y, orient) in enumerate(banks):
        lines.append(f"set ::floorplan(bank,{bank})       {{{x:.3f} {y:.3f} {orient}}}")
    write_if_changed(args.tcl, "\n".join(lines) + "\n")

    print(f"placed area {area:.1f} um2, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {100 * utilization:.1f}%, {lanes} lanes")


def main():
    parser = argparse.ArgumentParser(description="Floorplan of ctb from its synthesized netlist")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path, nargs="+")
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="frozen core size in um, in place of the derived one")
    parser.add_argument("--north-pins", type=int, default=138)
    parser.add_argument("--no-strip", action="store_true",
                        help="no east strip: the banks may reach the core's east edge")
    parser.add_argument("--make", required=True, type=Path)
    parser.add_argument("--tcl", required=True, type=Path)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    counts = count_masters(args.netlist, sizes)
    lanes = counts.get(QUEUE_MASTER, 0)
    if counts.get(BANK_MASTER, 0) != BANKS or not 3 <= lanes <= 5:
        sys.exit(f"floorplan: expected {BANKS} banks and 3 to 5 queues, found "
                 f"{counts.get(BANK_MASTER, 0)} and {lanes}")

    area = placed_area(counts, sizes)
    strip_share = 0.0 if args.no_strip else STRIP_SHARE
    die, core = outline(area, args.core)
    try:
        queues = queue_slots(lanes, core, sizes[QUEUE_MASTER])
        queue_east = max(x for x, _, _ in queues) + sizes[QUEUE_MASTER][0]
        banks = bank_slots(die, core, sizes[BANK_MASTER], queue_east, strip_share)
        boxes = [(x, y, x + sizes[QUEUE_MASTER][0], y + sizes[QUEUE_MASTER][1]) for x, y, _ in queues]
        boxes += [(x, y, x + sizes[BANK_MASTER][0], y + sizes[BANK_MASTER][1]) for x, y, _ in banks]
        check_overlaps(boxes)
        pitch, lane_slots = lane_pin_slots(lanes, core)
        north_slots = north_pin_slots(die, args.north_pins, strip_share)
    except ValueError as error:
        sys.exit(f"floorplan: {error}")
    write_outputs(args, area, die, core, lanes, queues, banks, pitch, lane_slots, north_slots, strip_share)


if __name__ == "__main__":
    main()
