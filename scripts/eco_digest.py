#!/usr/bin/env python3
# =============================================================================
# eco_digest.py  -  digests of a released layout, recorded and checked
# =============================================================================
"""Record or check the digests of a released routed layout.

record writes a TOML file with the release commit, digests of the routed
DEF's cells, their places and the fill, and one digest for each GDS
layer/datatype. check compares a layout with such a record and exits 1 on
any difference. A GDS layer's digest covers its shapes in the cell that holds
them and every placement of that cell, so a moved cell changes the layers
that the cell draws on, and a changed wire the layers that the wire is on.

A record names the flow of the release checkout that built the layout, and a
record whose flow, make arguments, target and folder do not belong together is
refused. A metal revision's result is recorded with --routing, which adds a
digest of every net's wiring; its target is the stage's, not the flow's.
"""

import argparse
import hashlib
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import FILL_MASTERS, Def, DefError, Tech, is_fill  # noqa: E402

DEF_PARTS = ("cells", "places", "fill")

# Flows of a release checkout: make arguments, target and work folder of each
FLOWS = {
    "first":  ("", "final", "build/flow"),
    "second": ("", "east", "build/east"),
    "1ghz":   ("GRADE=1ghz", "final", "build/1ghz"),
    "4lane":  ("GRADE=4lane", "final", "build/4lane"),
}


def digest(items):
    hasher = hashlib.sha256()
    for item in sorted(items):
        hasher.update(item.encode("utf-8", "surrogateescape"))
        hasher.update(b"\n")
    return hasher.hexdigest()


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def def_digests(path, fill_masters):
    layout = Def(path)
    if not layout.has("COMPONENTS"):
        raise DefError(f"{path}: no COMPONENTS section")
    cells, places, fill = [], [], []
    for name, (master, status, x, y, orientation) in layout.components().items():
        place = f"{name} {status} {x} {y} {orientation}"
        if is_fill(master, fill_masters):
            fill.append(f"{master} {place}")
        else:
            cells.append(f"{name} {master}")
            places.append(place)
    for _, _, tokens in layout.statements("FILLS"):
        fill.append(" ".join(tokens))
    return ({"cells": digest(cells), "places": digest(places), "fill": digest(fill)},
            {"cells": len(cells), "fill": len(fill)})


def routing_digest(path):
    """Digest of every net's statement, wiring included, in NETS and SPECIALNETS."""
    layout = Def(path)
    if not layout.has("NETS"):
        raise DefError(f"{path}: no NETS section")
    nets = [" ".join(tokens) for section in ("NETS", "SPECIALNETS")
            for _, _, tokens in layout.statements(section)]
    return digest(nets), len(nets)


def flow_problems(flow, make_args, target, routed_def, result=False):
    """Reasons why a record's flow, make arguments, target and DEF do not belong together."""
    if flow not in FLOWS:
        return [f"flow {flow!r} is none of {', '.join(FLOWS)}"]
    wanted_args, wanted_target, folder = FLOWS[flow]
    problems = []
    if " ".join(make_args.split()) != wanted_args:
        problems.append(f"flow {flow} takes make arguments {wanted_args!r}, the record gives {make_args!r}")
    if not result and target != wanted_target:
        problems.append(f"flow {flow} is built by target {wanted_target!r}, the record gives {target!r}")
    if not routed_def.startswith(folder + "/"):
        problems.append(f"flow {flow} works in {folder}, the record's routed DEF is {routed_def}")
    return problems


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
def gds_digests(path):
    try:
        import klayout.db as kdb
    except ImportError:
        raise DefError("the klayout Python module is missing") from None
    if not os.path.isfile(path):
        raise DefError(f"{path}: no such file")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DefError(f"{path}: {len(tops)} top cells")
    layers = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
              for index in layout.layer_indexes()}

    # Children first, so that each placement can take its cell's digest
    cell_digests = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        items = {index: [] for index in layers}
        for index in layers:
            for shape in cell.shapes(index).each():
                items[index].append(shape_text(shape))
        for instance in cell.each_inst():
            child = cell_digests[instance.cell_index]
            for transform in placements(instance):
                for index, value in child.items():
                    items[index].append(f"{value} {transform}")
        cell_digests[cell_index] = {index: digest(values) for index, values in items.items() if values}

    top = cell_digests[tops[0].cell_index()]
    result = {}
    for index, value in top.items():
        if layers[index] in result:
            raise DefError(f"{path}: layer {layers[index]} is defined twice")
        result[layers[index]] = value
    return result


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    raise DefError(f"unknown shape {shape}")


def placements(instance):
    if instance.is_regular_array():
        return [str(transform) for transform in instance.cell_inst.each_cplx_trans()]
    return [str(instance.cplx_trans)]


def layer_names(lyt):
    """GDS layer/datatype -> LEF layer name, from the layer map of a KLayout technology."""
    if not lyt:
        return {}
    try:
        text = open(lyt, encoding="utf-8").read()
    except OSError as error:
        raise DefError(f"{lyt}: {error.strerror}") from None
    names = {}
    for name, number in re.findall(r"'([^':]+?)\s*:\s*(\d+/\d+)'", text):
        names.setdefault(number, name)
    return names


# -----------------------------------------------------------------------------
# Record file
# -----------------------------------------------------------------------------
def write_record(arguments):
    problems = flow_problems(arguments.flow, arguments.make_args, arguments.target,
                             arguments.def_name or arguments.def_file, arguments.routing)
    if problems:
        raise DefError("; ".join(problems))
    def_part, counts = def_digests(arguments.def_file, arguments.fill)
    if arguments.routing:
        def_part["routing"], counts["nets"] = routing_digest(arguments.def_file)
    gds_part = gds_digests(arguments.gds)
    names = layer_names(arguments.lyt)
    title = os.path.basename(arguments.out)
    lines = [
        "# " + "=" * 78,
        f"# {title}  -  digests of a released routed layout",
        "# " + "=" * 78,
        "# Written by scripts/eco_digest.py record; change it only by recording again.",
        "",
        f'release       = "{arguments.commit}"',
        f'configuration = "{arguments.configuration}"',
        f'target        = "{arguments.target}"',
        f'make_args     = "{arguments.make_args}"',
        f'flow          = "{arguments.flow}"',
        f'chains        = "{arguments.chains}"',
        f'routed_def    = "{arguments.def_name or arguments.def_file}"',
        f'final_gds     = "{arguments.gds_name or arguments.gds}"',
        f"fill_masters  = [{', '.join(repr(pattern).replace(chr(39), chr(34)) for pattern in arguments.fill)}]",
        "",
        "[def]",
    ]
    width = max(len(part) for part in def_part)
    for part in def_part:
        lines.append(f'{part.ljust(width)} = "{def_part[part]}"')
    lines += ["", "[count]"]
    for part, count in counts.items():
        lines.append(f"{part.ljust(width)} = {count}")
    lines += ["", "[gds]"]
    for number in sorted(gds_part, key=lambda text: tuple(int(value) for value in text.split("/"))):
        key = f'"{number}"'
        lines.append(f'{key.ljust(9)} = {{ layer = "{names.get(number, "")}", digest = "{gds_part[number]}" }}')
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"recorded {arguments.out}: {counts['cells']} cells, {counts['fill']} fill, {len(gds_part)} GDS layers")
    return 0


def read_record(path):
    try:
        with open(path, "rb") as handle:
            record = tomllib.load(handle)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise DefError(f"{path}: {error}") from None
    for key in ("release", "def", "gds", "fill_masters"):
        if key not in record:
            raise DefError(f"{path}: no {key}")
    if not isinstance(record["def"], dict) or not all(part in record["def"] for part in DEF_PARTS):
        raise DefError(f"{path}: the DEF digests are incomplete")
    if not isinstance(record["gds"], dict) or not record["gds"]:
        raise DefError(f"{path}: no GDS digests")
    problems = flow_problems(record.get("flow", "first"), record.get("make_args", ""),
                             record.get("target", "final"), record.get("routed_def", ""),
                             "routing" in record["def"])
    if problems:
        raise DefError(f"{path}: " + "; ".join(problems))
    return record


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def check(arguments):
    record = read_record(arguments.record)
    failures = []
    if arguments.commit and not record["release"].startswith(arguments.commit) \
            and not arguments.commit.startswith(record["release"]):
        failures.append(f"commit {arguments.commit} is not the release {record['release']}")

    parts = arguments.parts or list(DEF_PARTS) + ["gds"]
    if not arguments.parts and "routing" in record["def"]:
        parts.insert(len(DEF_PARTS), "routing")
    def_parts = [part for part in parts if part in DEF_PARTS]
    if def_parts:
        def_part, _ = def_digests(arguments.def_file, record["fill_masters"])
        for part in def_parts:
            if def_part[part] != record["def"][part]:
                failures.append(f"DEF {part} differ")
    if "routing" in parts:
        if "routing" not in record["def"]:
            failures.append("the record holds no routing digest")
        elif routing_digest(arguments.def_file)[0] != record["def"]["routing"]:
            failures.append("DEF routing differs")

    if "gds" in parts:
        gds_part = gds_digests(arguments.gds)
        recorded = record["gds"]
        free = set(arguments.free or [])
        for number in sorted(set(recorded) | set(gds_part)):
            name = recorded.get(number, {}).get("layer", "")
            base = name.split(".")[0]
            if number in free or name in free or base in free:
                continue
            label = f"{number} ({name})" if name else number
            if number not in gds_part:
                failures.append(f"GDS layer {label} is missing")
            elif number not in recorded:
                failures.append(f"GDS layer {label} is not in the record")
            elif gds_part[number] != recorded[number]["digest"]:
                failures.append(f"GDS layer {label} differs")

    checked = ", ".join(parts) + (f" (free: {' '.join(sorted(arguments.free))})" if arguments.free else "")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"FAIL: {len(failures)} differences from {arguments.record}; checked {checked}")
        return 1
    print(f"layout agrees with {arguments.record} (release {record['release'][:12]}); checked {checked}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    record = commands.add_parser("record", help="write the digests of a released layout")
    record.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    record.add_argument("--gds", required=True, help="final GDS")
    record.add_argument("--commit", required=True, help="release commit")
    record.add_argument("--configuration", required=True, help="configuration's name, for the reader")
    record.add_argument("--target", default="final", help="make target that builds the layout (default %(default)s)")
    record.add_argument("--make-args", default="", help="make variables of the configuration, such as GRADE=1ghz")
    record.add_argument("--flow", choices=list(FLOWS), default="first",
                        help="configuration whose flow settings and folders the final steps take (default %(default)s)")
    record.add_argument("--routing", action="store_true",
                        help="record a digest of every net's wiring as well (a metal revision's result)")
    record.add_argument("--chains", default="", help="scan chain file of the routed layout, as named in the checkout")
    record.add_argument("--lyt", help="KLayout technology whose layer map names the GDS layers")
    record.add_argument("--def-name", help="DEF path to write into the record (default --def)")
    record.add_argument("--gds-name", help="GDS path to write into the record (default --gds)")
    record.add_argument("--fill", nargs="+", default=list(FILL_MASTERS), help="masters of fill cells")
    record.add_argument("--out", required=True, help="record file to write")

    compare = commands.add_parser("check", help="compare a layout with a record")
    compare.add_argument("--record", required=True)
    compare.add_argument("--def", dest="def_file", help="routed DEF")
    compare.add_argument("--gds", help="final GDS")
    compare.add_argument("--commit", help="commit that the layout was built from")
    compare.add_argument("--parts", nargs="+", choices=list(DEF_PARTS) + ["routing", "gds"],
                         help="parts to compare (default all)")
    compare.add_argument("--free", nargs="+", default=[],
                         help="GDS layers, by number or LEF name, that may differ (a metal-only change)")
    compare.add_argument("--free-between", nargs=2, metavar=("LOW", "HIGH"),
                         help="routing layers from LOW to HIGH, and the cuts between them, may differ")
    compare.add_argument("--tech-lef", help="technology LEF, for --free-between")

    arguments = parser.parse_args()
    try:
        if arguments.command == "record":
            return write_record(arguments)
        parts = arguments.parts or list(DEF_PARTS) + ["gds"]
        if any(part in DEF_PARTS + ("routing",) for part in parts) and not arguments.def_file:
            parser.error("check needs --def")
        if "gds" in parts and not arguments.gds:
            parser.error("check needs --gds")
        if arguments.free_between:
            if not arguments.tech_lef:
                parser.error("--free-between needs --tech-lef")
            arguments.free += Tech(arguments.tech_lef).between(*arguments.free_between)
        return check(arguments)
    except DefError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
