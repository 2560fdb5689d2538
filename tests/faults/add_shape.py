#!/usr/bin/env python3
# =============================================================================
# add_shape.py  -  deliberate test bug: a wire added on a held layer
# =============================================================================
"""Add one wire on a given layer to the first routed signal net of a DEF, in
place, 2 um long from the net's first routing point."""

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_def import Def, DefError  # noqa: E402

POINT = re.compile(r"\( (-?\d+) (-?\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF to change in place")
    parser.add_argument("--layer", default="M8", help="layer of the added wire (default %(default)s)")
    arguments = parser.parse_args()

    try:
        layout = Def(arguments.def_file)
        nets = layout.nets()
    except DefError as error:
        print(f"FAIL: {error}")
        return 1
    net = next((net for net in nets.values() if net.routed()), None)
    if net is None:
        print(f"FAIL: {arguments.def_file} has no routed net")
        return 1
    text = layout.text(net.first, net.last)
    start = text.find(" ROUTED ")
    match = POINT.search(text, start)
    if start < 0 or not match:
        print(f"FAIL: net {net.name} has no routing point")
        return 1
    x, y = int(match.group(1)), int(match.group(2))
    wire = f"\n      NEW {arguments.layer} ( {x} {y} ) ( {x + 2000} * )"
    end = text.rstrip().rfind(";")
    text = text[:end].rstrip() + wire + " ;"
    layout.lines[net.first:net.last + 1] = text.split("\n")

    folder = os.path.dirname(os.path.abspath(arguments.def_file))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, encoding="utf-8",
                                     errors="surrogateescape") as handle:
        handle.write("\n".join(layout.lines))
    os.replace(handle.name, arguments.def_file)
    print(f"added a {arguments.layer} wire to net {net.name} at ({x}, {y})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
