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
PIN_PAIR      = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLUS          = re.compile(r"(?:^|\s)\+(?:\s|$)")
TIE_LEVELS    = {"tiehi": "high", "tielo": "low"}
OUTPUT_PINS   = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS   = ("clk", "ring_clk")
TREE_CELL     = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER      = re.compile(r"^(INV|CKINV)")
CLOCK_GATE    = re.compile(r"^ICG")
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
            pin = None
            for line in lef:
                words = line.split()
                # A macro names its site with a closing semicolon, a definition without
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                    pin = None
                    masters[name] = {"size": (0.0, 0.0), "class": "", "inputs": [], "outputs": set()}
                elif name and len(words) == 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and words == ["END", pin]:
                    pin = None
                elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                    if words[1] == "INPUT":
                        masters[name]["inputs"].append(pin)
                    elif words[1] == "OUTPUT":
                        masters[name]["outputs"].add(pin)
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    """Units, rows, components and net connections of a DEF. Every component
    must be placed."""
    design = {"units": None, "rows": [], "components": [], "nets": {}}
    section = None
    statement = ""
    expected = None
    expected_nets = None
    net = None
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
                elif words[0] == "NETS":
                    section = "NETS"
                    expected_nets = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Connections come before the first option, routing after it
            if section == "NETS":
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
    if expected_nets is None or len(design["nets"]) != expected_nets:
        raise FigureError(f"{path}: read {len(design['nets'])} nets, the DEF announces {expected_nets}")
    return design


def pin_nets(nets):
    """Net on each pin of each instance."""
    pins = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = net
    return pins


# ------------------------------------------------------------------------------
# Free and used spares
# ------------------------------------------------------------------------------
def spare_cells(cells):
    """Spares among (name, master) pairs, as cluster, function and master by
    name, and the spare names that give no cluster or function."""
    spares = {}
    strays = []
    for name, master in cells:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = (name[:match.end(2)], match.group(3), master)
        else:
            strays.append(name)
    return spares, strays


def used_spares(spares, pins, nets, is_output, inputs=None):
    """Reason for each used spare. A spare is free while every input is on its
    own cluster's tie nets and its output drives nothing. A tie cell is free
    while its net reaches the free spares of its own cluster and nothing else."""
    # Without the input pins of each cell, every pin that some spare of the
    # same cell has connected, and that is no output, counts as an input.
    if inputs is None:
        inputs = {}
        for name, (_, _, master) in spares.items():
            for pin in pins.get(name, {}):
                if not is_output(master, pin) and pin not in inputs.setdefault(master, []):
                    inputs[master].append(pin)

    used = {}
    ties = []
    for name, (cluster, function, master) in spares.items():
        if function in TIE_LEVELS:
            ties.append(name)
            continue
        connected = pins.get(name, {})
        reasons = [f"{pin} on {connected.get(pin, 'no net')}" for pin in inputs.get(master, [])
                   if connected.get(pin) not in (f"{cluster}_low", f"{cluster}_high")]
        for pin, net in connected.items():
            if is_output(master, pin):
                loads = [other for other in nets.get(net, []) if other != (name, pin)]
                if loads:
                    reasons.append(f"{pin} drives {len(loads)} pin{'s' if len(loads) > 1 else ''}")
        if reasons:
            used[name] = ", ".join(reasons)

    for name in ties:
        cluster, function, master = spares[name]
        own = f"{cluster}_{TIE_LEVELS[function]}"
        outputs = [(pin, net) for pin, net in pins.get(name, {}).items() if is_output(master, pin)]
        if [net for _, net in outputs] != [own]:
            used[name] = f"output on {', '.join(net for _, net in outputs) or 'no net'}, not {own}"
            continue
        outside = [f"{instance}.{pin}" for instance, pin in nets.get(own, [])
                   if (instance, pin) != (name, outputs[0][0])
                   and not (spares.get(instance, ("",))[0] == cluster and instance not in used)]
        if outside:
            used[name] = f"{own} reaches {outside[0]}" + (f" and {len(outside) - 1} more" if len(outside) > 1 else "")
    return used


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


# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
def clock_leaves(design, masters, pins, port):
    """Leaf nets of one clock's tree that a tree buffer drives with no clock
    gate and an even count of inverters above it, as name, driver and sink
    cells, and the counts of the leaves left out."""
    nets = design["nets"]
    master_of = {component[0]: component[1] for component in design["components"]}
    roots = [net for net, connections in nets.items() if ("PIN", port) in connections]
    if len(roots) != 1:
        raise FigureError(f"port {port} is on {len(roots)} nets, not one")

    leaves = []
    left_out = {"gated": 0, "inverted": 0, "unbuffered": 0}
    waiting = [(roots[0], None, False, False)]
    seen = {roots[0]}
    while waiting:
        net, driver, gated, inverted = waiting.pop()
        sinks = []
        for instance, pin in nets[net]:
            if instance == "PIN" or pin in masters[master_of[instance]]["outputs"]:
                continue
            master = master_of[instance]
            if TREE_CELL.match(master) and pin == "A":
                output = pins[instance].get("Y")
                step = (instance, gated, inverted != bool(INVERTER.match(master)))
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output = pins[instance].get("GCLK")
                step = (instance, True, inverted)
            else:
                sinks.append(instance)
                continue
            if output and output not in seen:
                seen.add(output)
                waiting.append((output, *step))
        if not sinks:
            continue
        if gated:
            left_out["gated"] += 1
        elif inverted:
            left_out["inverted"] += 1
        elif driver is None:
            left_out["unbuffered"] += 1
        else:
            leaves.append((net, driver, sinks))
    return leaves, left_out


def nearest_leaves(design, masters, pins, centres, source, path):
    """Write the nearest clock leaf of each cluster centre for every clock."""
    units = design["units"]
    places = {}
    for component in design["components"]:
        box = cell_box(component, masters, units)
        places[component[0]] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    lines = []
    for port in CLOCK_PORTS:
        leaves, left_out = clock_leaves(design, masters, pins, port)
        if not leaves:
            raise FigureError(f"{port}: no leaf driven by a tree buffer outside the clock gates")
        nearest = {}
        for cluster, (x, y) in centres.items():
            distances = []
            for net, driver, sinks in leaves:
                reach = min(abs(places[cell][0] - x) + abs(places[cell][1] - y) for cell in (driver, *sinks))
                distances.append((reach, net, driver, len(sinks)))
            nearest[cluster] = min(distances)
        for cluster in sorted(nearest):
            reach, net, driver, sinks = nearest[cluster]
            lines.append(f"{cluster:12s} {port:9s} {net:32s} {driver:32s} {reach / units:11.2f} {sinks:6d}")

        farthest = max(nearest, key=lambda cluster: nearest[cluster][0])
        average = sum(entry[0] for entry in nearest.values()) / len(nearest)
        print(f"clock leaves of {port}: {len(leaves)} driven by tree buffers outside the clock gates "
              f"({left_out['gated']} gated, {left_out['inverted']} inverted, {left_out['unbuffered']} unbuffered "
              f"left out), nearest to a cluster {average / units:.2f} um on average and "
              f"{nearest[farthest][0] / units:.2f} um at most ({farthest})")

    with open(path, "w") as handle:
        handle.write(f"# Nearest clock leaf of each spare cluster of {source}, "
                     f"written by scripts/spare_figures.py --leaves\n")
        handle.write("# Leaves are driven by a tree buffer, with no clock gate above them. The distance\n")
        handle.write("# is x plus y from the cluster centre to the nearest cell on the leaf.\n")
        handle.write(f"# {'cluster':10s} {'clock':9s} {'leaf':32s} {'driver':32s} {'distance_um':>11s} {'sinks':>6s}\n")
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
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
    if not cells:
        raise FigureError(f"{args.def_file}: no standard cells")

    # Free and used spares
    pins = pin_nets(design["nets"])
    named, _ = spare_cells((component[0], component[1]) for component in spares)
    used = used_spares(named, pins, design["nets"], lambda master, pin: pin in masters[master]["outputs"],
                       {master: masters[master]["inputs"] for master in masters})
    free = [component for component in spares if component[0] not in used]
    free_area = sum(area(component[1]) for component in free)

    # Complete and whole clusters, and their centres
    wanted = {function: count for function, (_, count) in mix.items()}
    centres = []
    cluster_centres = {}
    map_rows = []
    complete = 0
    for key, members in sorted(clusters.items()):
        name = f"spare_{key[0]:02d}_{key[1]:02d}"
        held = {}
        for function, _ in members:
            held[function] = held.get(function, 0) + 1
        if held != wanted:
            short = [f"{function} {held.get(function, 0)} of {count}" for function, count in wanted.items()
                     if held.get(function, 0) != count]
            problems.append(f"cluster {key[0]:02d}_{key[1]:02d} differs from the mix: {', '.join(short)}")
        boxes = [cell_box(component, masters, units) for _, component in members]
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        cluster_centres[name] = centre
        if all(held.get(function, 0) >= 1 for function in wanted):
            complete += 1
            marks = [component[0][len(name) + 1:] for _, component in members if component[0] in used]
            map_rows.append((name, centre, len(members), marks))
            if not marks:
                centres.append(centre)

    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if len(problems) > 20:
        print(f"FAIL: {len(problems) - 20} more")

    # Table by function, with the used and free spares once a spare is used
    print(f"{'function':9s} {'cell':22s} {'count':>6s} {'area_um2':>9s}"
          + (f" {'used':>5s} {'free':>6s}" if used else ""))
    for function, (master, count) in mix.items():
        members = [component for members in clusters.values() for held, component in members if held == function]
        taken = sum(1 for component in members if component[0] in used)
        print(f"{function:9s} {master:22s} {len(members):6d} {sum(area(c[1]) for c in members):9.1f}"
              + (f" {taken:5d} {len(members) - taken:6d}" if used else ""))
    print(f"{'total':9s} {'':22s} {len(spares):6d} {sum(area(c[1]) for c in spares):9.1f}"
          + (f" {len(used):5d} {len(free):6d}" if used else ""))

    if used:
        print(f"\n{'used spare':24s} {'function':9s} {'nets on its pins':48s} reason")
        for name in sorted(used):
            cluster, function, master = named[name]
            signals = masters[master]["inputs"] + sorted(masters[master]["outputs"])
            nets = " ".join(f"{pin}={pins.get(name, {}).get(pin, '-')}" for pin in signals)
            print(f"{name:24s} {function:9s} {nets:48s} {used[name]}")
        print()

    # Figures, one line each, marked where a bar is missed
    def figure(text, met):
        print(text if met else f"FAIL: {text}")
        return met

    passed = not problems
    count_share = 100 * len(free) / len(cells)
    area_share = 100 * free_area / cell_area
    if used:
        passed &= figure(f"clusters: {len(clusters)} found, {complete} hold every function, {len(centres)} of them "
                         f"whole with every spare free, {expected_clusters} on the grid",
                         len(clusters) == expected_clusters)
        passed &= figure(f"spare cells: {len(free)} free of {len(cells)} placed standard cells, {count_share:.2f}% "
                         f"(at least {MIN_COUNT_PCT:.1f}%), {len(used)} used", count_share >= MIN_COUNT_PCT)
        passed &= figure(f"spare area: {free_area:.1f} um2 free of {cell_area:.1f} um2 of placed standard cells, "
                         f"{area_share:.2f}% (at most {MAX_AREA_PCT:.1f}%)", area_share <= MAX_AREA_PCT)
    else:
        passed &= figure(f"clusters: {len(clusters)} found, {len(centres)} hold every function, "
                         f"{expected_clusters} on the grid", len(clusters) == expected_clusters)
        passed &= figure(f"spare cells: {len(spares)} of {len(cells)} placed standard cells, {count_share:.2f}% "
                         f"(at least {MIN_COUNT_PCT:.1f}%)", count_share >= MIN_COUNT_PCT)
        passed &= figure(f"spare area: {free_area:.1f} of {cell_area:.1f} um2 of placed standard cells, "
                         f"{area_share:.2f}% (at most {MAX_AREA_PCT:.1f}%)", area_share <= MAX_AREA_PCT)
    if centres:
        reach, site = farthest_site(design, masters, centres)
        text = (f"reach: farthest row site {reach:.2f} um (x plus y) from a whole cluster's centre, at "
                f"{site[0] / units:.2f} {site[1] / units:.2f} um (at most {MAX_REACH_UM:.1f} um)")
        if args.changed:
            # A metal revision has used spares by design; the bar is the base
            # layout's, so the figure is given and not judged.
            print(text.replace("(at most", "(not judged after a change; the base layout's bar is"))
        else:
            passed &= figure(text, reach <= MAX_REACH_UM)
    elif used:
        passed = figure("reach: no cluster holds every function of the mix with every spare free", False)
    else:
        passed = figure("reach: no cluster holds every function of the mix", False)
    if args.by_function:
        for function in mix:
            boxes = [cell_box(component, masters, units) for members in clusters.values()
                     for held, component in members if held == function and component[0] not in used]
            points = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]
            if not points:
                print(f"reach of {function}: no free spare")
                continue
            reach, site = farthest_site(design, masters, points)
            print(f"reach of {function:6s} farthest row site {reach:6.2f} um from a free spare of the function, "
                  f"at {site[0] / units:.2f} {site[1] / units:.2f} um ({len(points)} free)")
    print("Placed standard cells are every component but macros, taps, fill and decap cells, spares included.")
    if used:
        print("A used spare counts as a placed standard cell and not as a spare.")

    if args.map:
        with open(args.map, "w") as handle:
            handle.write(f"# Spare clusters of {args.def_file.name}, written by scripts/spare_figures.py --map\n")
            handle.write("# cluster      x_um      y_um  cells" + ("  used" if used else "") + "\n")
            for name, (x, y), count, marks in map_rows:
                handle.write(f"{name:12s} {x / units:9.3f} {y / units:9.3f} {count:6d}"
                             + (f"  {' '.join(marks)}" if marks else "") + "\n")
    if args.leaves:
        nearest_leaves(design, masters, pins, cluster_centres, args.def_file.name, args.leaves)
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
    parser.add_argument("--map", type=Path, help="file to write each cluster's centre and used spares to")
    parser.add_argument("--changed", action="store_true",
                        help="a metal revision's layout: give the reach from whole clusters without judging it")
    parser.add_argument("--by-function", action="store_true",
                        help="give the farthest row site from a free spare of each function")
    parser.add_argument("--leaves", type=Path,
                        help="file to write the nearest ungated clock leaf of each cluster to, for clk and ring_clk")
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
