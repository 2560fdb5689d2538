#!/usr/bin/env python3
# ==============================================================================
# spare_figures.py  -  spare cells of a placed or routed layout
# ==============================================================================
import argparse
import gzip
import re
import sys
from pathlib import Path

SPARE_NAME    = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+[0-9]*)(?:_(\d+))?$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MIN_COUNT_PCT = 1.0
MAX_AREA_PCT  = 3.0
MAX_REACH_UM  = 20.0


class FigureError(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
def read_settings(path, root):
    """Exported variables of a flow settings file and the files it includes."""
    values = {}
    lines = path.read_text().splitlines()
    joined = []
    for line in lines:
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + " " + line.strip()
        else:
            joined.append(line)
    for line in joined:
        line = line.split("#", 1)[0].strip()
        include = re.match(r"^include\s+(\S+)$", line)
        if include:
            target = include.group(1).replace("$(CTB_ROOT)", str(root))
            if "$(" not in target:
                values.update(read_settings(Path(target), root))
            continue
        setting = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*)$", line)
        if setting:
            values[setting.group(1)] = setting.group(2).strip()
    return values


def spare_mix(settings):
    """Function, cell and count of each kind of cell in a cluster."""
    words = settings.get("CTB_SPARE_MIX", "").split()
    if not words or len(words) % 3:
        raise FigureError("the settings give no CTB_SPARE_MIX of function, cell and count")
    mix = {}
    for function, master, count in zip(words[0::3], words[1::3], words[2::3]):
        mix[function] = (master, int(count))
    return mix


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------
def read_lef(paths):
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
    """Units, rows and components of a DEF. Every component must be placed."""
    design = {"units": None, "rows": [], "components": []}
    section = None
    statement = ""
    expected = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
                    if not row:
                        raise FigureError(f"{path}:{number}: unread row: {line.strip()}")
                    site, x, y, count_x, count_y, step_x, step_y = row.groups()
                    design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    expected = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            component = re.match(r"^ - (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ", statement)
            if not component:
                raise FigureError(f"{path}:{number}: unplaced or unread component: {statement.strip()[:120]}")
            name, master, x, y, orient = component.groups()
            design["components"].append((name, master, int(x), int(y), orient))
            statement = ""
    if design["units"] is None or not design["rows"]:
        raise FigureError(f"{path}: no UNITS or no ROW statements")
    if expected is None or len(design["components"]) != expected:
        raise FigureError(f"{path}: read {len(design['components'])} components, the DEF announces {expected}")
    return design


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def cell_box(component, masters, units):
    name, master, x, y, orient = component
    width, height = masters[master]["size"]
    width, height = round(width * units), round(height * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def clusters_of(design, masters, mix):
    """Spare cells by cluster, each with its function and master."""
    clusters = {}
    problems = []
    for component in design["components"]:
        name, master = component[0], component[1]
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"spare {name} does not name its cluster and function")
            continue
        column, row, function, _ = match.groups()
        if function not in mix:
            problems.append(f"spare {name} has a function that the mix does not hold")
            continue
        if master != mix[function][0]:
            problems.append(f"spare {name} is {master}, the mix has {mix[function][0]}")
        clusters.setdefault((int(column), int(row)), []).append((function, component))
    return clusters, problems


def farthest_site(design, masters, centres):
    """Largest x plus y distance from a row site's centre, outside every macro,
    to the nearest centre, with the site where it occurs."""
    units = design["units"]
    macros = [cell_box(component, masters, units) for component in design["components"]
              if masters[component[1]]["class"].startswith("BLOCK")]
    levels = {}
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = (round(value * units) for value in masters[site]["size"])
        for index in range(count_y):
            levels.setdefault(y + index * step_y, []).append((x, count_x, step_x, width, height))

    site_width = min(row[3] for rows in levels.values() for row in rows)
    if site_width <= 0:
        raise FigureError("the LEF gives the row site no size")
    left = min(row[0] for rows in levels.values() for row in rows)
    right = max(row[0] + (row[1] - 1) * row[2] + row[3] for rows in levels.values() for row in rows)
    columns = (right - left) // site_width + 1

    worst = (-1.0, None)
    for y, rows in sorted(levels.items()):
        height = rows[0][4]
        centre_y = y + height / 2
        # Distance along the row through a forward and a backward pass, seeded
        # at the two sites on either side of each centre
        reach = [float("inf")] * columns
        for x, cy in centres:
            offset = abs(cy - centre_y)
            position = (x - left - site_width / 2) / site_width
            for index in (int(position // 1), int(position // 1) + 1):
                if 0 <= index < columns:
                    site_x = left + index * site_width + site_width / 2
                    reach[index] = min(reach[index], offset + abs(site_x - x))
        for index in range(1, columns):
            reach[index] = min(reach[index], reach[index - 1] + site_width)
        for index in range(columns - 2, -1, -1):
            reach[index] = min(reach[index], reach[index + 1] + site_width)

        for x, count, step, width, _ in rows:
            for number in range(count):
                site_x = x + number * step
                if any(box[0] < site_x + width and site_x < box[2] and box[1] < y + height and y < box[3]
                       for box in macros):
                    continue
                distance = reach[(site_x - left) // site_width]
                if distance > worst[0]:
                    worst = (distance, (site_x + width / 2, centre_y))
    return worst[0] / units, worst[1]


def figures(args):
    root = Path(__file__).resolve().parent.parent
    settings = read_settings(args.settings, root)
    mix = spare_mix(settings)
    grid = settings.get("CTB_SPARE_GRID", "").split()
    if len(grid) != 2:
        raise FigureError(f"{args.settings} gives no CTB_SPARE_GRID of columns and rows")
    expected_clusters = int(grid[0]) * int(grid[1])

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    for component in design["components"]:
        if component[1] not in masters:
            raise FigureError(f"no LEF for {component[1]} ({component[0]})")
    for master, _ in mix.values():
        if master not in masters:
            raise FigureError(f"no LEF for the mix's {master}")

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    cells = [component for component in design["components"]
             if not masters[component[1]]["class"].startswith("BLOCK") and not PHYSICAL_ONLY.match(component[1])]
    cell_area = sum(area(component[1]) for component in cells)
    clusters, problems = clusters_of(design, masters, mix)
    spares = [component for members in clusters.values() for _, component in members]
    spare_area = sum(area(component[1]) for component in spares)
    if not cells:
        raise FigureError(f"{args.def_file}: no standard cells")

    # Complete clusters and their centres
    wanted = {function: count for function, (_, count) in mix.items()}
    centres = []
    map_rows = []
    for key, members in sorted(clusters.items()):
        held = {}
        for function, _ in members:
            held[function] = held.get(function, 0) + 1
        if held != wanted:
            short = [f"{function} {held.get(function, 0)} of {count}" for function, count in wanted.items()
                     if held.get(function, 0) != count]
            problems.append(f"cluster {key[0]:02d}_{key[1]:02d} differs from the mix: {', '.join(short)}")
        if all(held.get(function, 0) >= 1 for function in wanted):
            boxes = [cell_box(component, masters, units) for _, component in members]
            centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
            map_rows.append((f"spare_{key[0]:02d}_{key[1]:02d}", centres[-1], len(members)))

    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if len(problems) > 20:
        print(f"FAIL: {len(problems) - 20} more")

    # Table by function
    print(f"{'function':9s} {'cell':22s} {'count':>6s} {'area_um2':>9s}")
    for function, (master, count) in mix.items():
        members = [component for members in clusters.values() for held, component in members if held == function]
        print(f"{function:9s} {master:22s} {len(members):6d} {sum(area(c[1]) for c in members):9.1f}")
    print(f"{'total':9s} {'':22s} {len(spares):6d} {spare_area:9.1f}")

    # Figures, one line each, marked where a bar is missed
    def figure(text, met):
        print(text if met else f"FAIL: {text}")
        return met

    passed = not problems
    count_share = 100 * len(spares) / len(cells)
    area_share = 100 * spare_area / cell_area
    passed &= figure(f"clusters: {len(clusters)} found, {len(centres)} hold every function, "
                     f"{expected_clusters} on the grid", len(clusters) == expected_clusters)
    passed &= figure(f"spare cells: {len(spares)} of {len(cells)} placed standard cells, {count_share:.2f}% "
                     f"(at least {MIN_COUNT_PCT:.1f}%)", count_share >= MIN_COUNT_PCT)
    passed &= figure(f"spare area: {spare_area:.1f} of {cell_area:.1f} um2 of placed standard cells, "
                     f"{area_share:.2f}% (at most {MAX_AREA_PCT:.1f}%)", area_share <= MAX_AREA_PCT)
    if centres:
        reach, site = farthest_site(design, masters, centres)
        passed &= figure(f"reach: farthest row site {reach:.2f} um (x plus y) from a whole cluster's centre, at "
                         f"{site[0] / units:.2f} {site[1] / units:.2f} um (at most {MAX_REACH_UM:.1f} um)",
                         reach <= MAX_REACH_UM)
    else:
        passed = figure("reach: no cluster holds every function of the mix", False)
    print("Placed standard cells are every component but macros, taps, fill and decap cells, spares included.")

    if args.map:
        with open(args.map, "w") as handle:
            handle.write(f"# Spare clusters of {args.def_file.name}, written by scripts/spare_figures.py --map\n")
            handle.write("# cluster      x_um      y_um  cells\n")
            for name, (x, y), count in map_rows:
                handle.write(f"{name:12s} {x / units:9.3f} {y / units:9.3f} {count:6d}\n")
    return passed


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or routed ctb layout, from its DEF")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--settings", type=Path, required=True,
                        help="the configuration's flow settings, which give the mix and the grid")
    parser.add_argument("--map", type=Path, help="file to write each whole cluster's centre to")
    args = parser.parse_args()
    try:
        passed = figures(args)
    except (OSError, ValueError, FigureError) as error:
        print(f"spare_figures: {error}")
        print("spare figures: FAILS")
        sys.exit(2)
    print(f"spare figures: {'passes' if passed else 'FAILS'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
