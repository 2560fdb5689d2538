#!/usr/bin/env python3
# ==============================================================================
# layout_figures.py  -  utilization, Vt share and pin places
# ==============================================================================
import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_figures import OUTPUT_PINS, PIN_PAIR, PLUS, pin_nets, spare_cells, used_spares  # noqa: E402

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS      = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------
def read_lef(paths):
    """Size and class of every macro and site in the LEF files."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as lef:
            name = None
            for line in lef:
                words = line.split()
                # A macro names its site with a closing semicolon, a definition without
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": ""}
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    """Units, die, rows, placed components, pins and net connections of a DEF
    file."""
    design = {"units": 1000, "die": None, "rows": [], "components": [], "pins": [], "nets": None}
    section = None
    statement = ""
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue

            # Connections come before the first option, routing after it
            if section == "NETS" and words[0] != "END":
                if words[0] == "-":
                    net = words[1]
                    design["nets"][net] = []
                if net is not None:
                    connections = PLUS.split(line, maxsplit=1)
                    design["nets"][net] += PIN_PAIR.findall(connections[0])
                    if len(connections) > 1:
                        net = None
                if line.rstrip().endswith(";"):
                    net = None
                continue

            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "NETS":
                section = words[0]
                design["nets"] = {}
                design["announced_nets"] = int(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if section == "COMPONENTS":
        design["components"].append({"name": words[1], "master": words[2],
                                     "place": place.groups() if place else None})
    else:
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"].append({"name": words[1], "place": place.groups() if place else None,
                               "layer": layer.groups() if layer else None,
                               "use": use.group(1) if use else "SIGNAL"})


def spare_states(design):
    """Spare cells of the DEF by name, and the used ones with the reason."""
    if design["nets"] is None or len(design["nets"]) != design["announced_nets"]:
        sys.exit("layout_figures: the DEF has no complete NETS section, so used spares cannot be told from free ones")
    spares, strays = spare_cells((component["name"], component["master"]) for component in design["components"])
    if strays:
        sys.exit(f"layout_figures: spare {strays[0]} does not name its cluster and function")
    used = used_spares(spares, pin_nets(design["nets"]), design["nets"], lambda master, pin: pin in OUTPUT_PINS)
    return spares, used


def core_box(design, masters):
    """Core as the bounding box of the rows, in DEF units."""
    boxes = []
    for row in design["rows"]:
        site, x, y = row[2], int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = int(row[11]), int(row[12])
        width, height = masters[site]["size"]
        units = design["units"]
        boxes.append((x, y, x + (count_x - 1) * step_x + round(width * units),
                      y + (count_y - 1) * step_y + round(height * units)))
    if not boxes:
        sys.exit("layout_figures: the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def utilization(args):
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    core = core_box(design, masters)
    units = design["units"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    spares, used = spare_states(design)

    areas = {"cells": 0.0, "spares": 0.0, "taps": 0.0, "macros": 0.0}
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"layout_figures: no LEF for {component['master']}")
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            areas["macros"] += width * height
        elif component["master"].startswith("TAPCELL"):
            areas["taps"] += width * height
        elif component["name"] in spares and component["name"] not in used:
            areas["spares"] += width * height
        elif not PHYSICAL_ONLY.match(component["master"]):
            areas["cells"] += width * height

    # The bar holds the spare cells too, since they take rows like any cell.
    share = 100 * sum(areas.values()) / core_area
    logic_share = 100 * (sum(areas.values()) - areas["spares"]) / core_area
    print(f"core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um ({core_area:.1f} um2), "
          f"cells {areas['cells']:.1f}, spares {areas['spares']:.1f}, taps {areas['taps']:.1f}, "
          f"macros {areas['macros']:.1f} um2")
    print(f"utilization {share:.2f}% with spares, {logic_share:.2f}% without (cells, taps and macros over the core), "
          f"allowed {args.min:.1f} to {args.max:.1f}% with spares")
    print(f"spares: {len(spares) - len(used)} free, {len(used)} used and counted as cells")
    return args.min <= share <= args.max


def vt_share(args):
    # The bar leaves the free spare cells out. They are mostly RVT and would
    # lower the share of the logic. A spare that a change uses is logic.
    design = read_def(args.def_file)
    named, used = spare_states(design)
    counts = {}
    spares = {}
    for component in design["components"]:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", component["master"])
        if not match or PHYSICAL_ONLY.match(component["master"]):
            continue
        flavour = FLAVOURS.get(match.group(1), match.group(1))
        tally = spares if component["name"] in named and component["name"] not in used else counts
        tally[flavour] = tally.get(flavour, 0) + 1
    total = sum(counts.values())
    if not total:
        sys.exit("layout_figures: no standard cells in the DEF")
    print(f"{'':5s} {'cells':>7s} {'share':>7s} {'spares':>7s}")
    for flavour in sorted(set(counts) | set(spares)):
        print(f"{flavour:5s} {counts.get(flavour, 0):7d} {100 * counts.get(flavour, 0) / total:6.2f}% "
              f"{spares.get(flavour, 0):7d}")
    share = 100 * counts.get("SLVT", 0) / total
    all_cells = total + sum(spares.values())
    print(f"SLVT share {share:.2f}% of {total} cells without spares "
          f"({100 * (counts.get('SLVT', 0) + spares.get('SLVT', 0)) / all_cells:.2f}% of {all_cells} with the "
          f"{sum(spares.values())} spares), allowed {args.max:.1f}% without spares")
    print(f"spares: {len(named) - len(used)} free, {len(used)} used and counted as cells")
    return share <= args.max


def pin_places(args):
    design = read_def(args.def_file)
    die = design["die"]
    units = design["units"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or pin["layer"] is None:
            print(f"FAIL: pin {pin['name']} is not placed")
            return False
        x, y = int(pin["place"][0]), int(pin["place"][1])
        layer, x0, y0, x1, y1 = pin["layer"][0], *map(int, pin["layer"][1:])
        orient = pin["place"][2]
        if orient in ("E", "W", "FE", "FW"):
            x0, y0, x1, y1 = y0, x0, y1, x1
        left, bottom, right, top = x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)
        edge = ("west" if left <= die[0] else "east" if right >= die[2] else
                "south" if bottom <= die[1] else "north" if top >= die[3] else "inside")
        if edge == "inside":
            print(f"FAIL: pin {pin['name']} lies inside the die")
            return False
        centre = ((left + right) / 2 / units, (bottom + top) / 2 / units)
        rows.append((edge, pin["name"], layer, centre[0], centre[1]))

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], -row[4] if row[0] in ("east", "west") else row[3]))
    lines = ["edge\tpin\tlayer\tx_um\ty_um"] + [f"{edge}\t{name}\t{layer}\t{x:.3f}\t{y:.3f}"
                                                   for edge, name, layer, x, y in rows]
    if args.out:
        args.out.write_text("\n".join(lines) + "\n")
    counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in order}
    print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))

    if not args.compare:
        return True
    return compare_pins(rows, args.compare, args.edges)


def compare_pins(rows, reference_path, edges):
    """Pins of the given edges must stand at the same coordinates as in the reference."""
    reference = {}
    for line in reference_path.read_text().splitlines()[1:]:
        edge, name, layer, x, y = line.split("\t")
        if edge in edges:
            reference[name] = (edge, layer, float(x), float(y))
    current = {name: (edge, layer, x, y) for edge, name, layer, x, y in rows if edge in edges}
    differences = 0
    for name in sorted(set(reference) | set(current)):
        was, now = reference.get(name), current.get(name)
        if was is None or now is None or was[:2] != now[:2] or abs(was[2] - now[2]) > 5e-4 \
                or abs(was[3] - now[3]) > 5e-4:
            differences += 1
            if differences <= 20:
                print(f"FAIL: pin {name} was {was}, is {now}")
    print(f"{len(current)} pins on {', '.join(edges)} compared, {differences} differ")
    return differences == 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Figures of a placed or routed ctb layout from its DEF")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization", help="cells, spares, taps and macros over the core")
    command.add_argument("def_file", type=Path)
    command.add_argument("--lef", type=Path, nargs="+", required=True)
    command.add_argument("--min", type=float, default=0.0)
    command.add_argument("--max", type=float, default=100.0)
    command.set_defaults(run=utilization)

    command = commands.add_parser("vt-share", help="cells of each threshold flavour")
    command.add_argument("def_file", type=Path)
    command.add_argument("--max", type=float, default=32.0)
    command.set_defaults(run=vt_share)

    command = commands.add_parser("pins", help="pin coordinates by edge")
    command.add_argument("def_file", type=Path)
    command.add_argument("--out", type=Path)
    command.add_argument("--compare", type=Path, help="earlier pin file to hold the kept edges to")
    command.add_argument("--edges", nargs="+", default=["north", "south", "west"])
    command.set_defaults(run=pin_places)

    args = parser.parse_args()
    try:
        passed = args.run(args)
    except OSError as error:
        sys.exit(f"layout_figures: {error}")
    print(f"{args.command}: {'passes' if passed else 'FAILS'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
