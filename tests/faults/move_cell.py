#!/usr/bin/env python3
# =============================================================================
# move_cell.py  -  deliberate test bug: one placed cell moved one site
# =============================================================================
"""Move one standard cell of a DEF by one site (0.054 um) along x, in place.

By default the first placed cell that is neither fill nor a tap moves. The
DEF is rewritten through a temporary file in its own folder.
"""

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_def import Def, DefError, is_fill  # noqa: E402

SITE_WIDTH = 54
PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="DEF to change in place")
    parser.add_argument("--cell", help="instance to move (default the first placed standard cell)")
    arguments = parser.parse_args()

    try:
        layout = Def(arguments.def_file)
        components = layout.components()
    except DefError as error:
        print(f"FAIL: {error}")
        return 1
    name = arguments.cell
    if name is None:
        name = next((cell for cell, (master, status, *_) in components.items()
                     if status == "PLACED" and not is_fill(master) and not master.startswith("TAPCELL")), None)
    if name not in components:
        print(f"FAIL: no cell {name} to move in {arguments.def_file}")
        return 1

    for first, last, tokens in layout.statements("COMPONENTS"):
        if tokens[1] != name:
            continue
        text = layout.text(first, last)
        match = PLACEMENT.search(text)
        if not match:
            print(f"FAIL: {name} has no place")
            return 1
        moved = f"+ {match.group(1)} ( {int(match.group(2)) + SITE_WIDTH} {match.group(3)} )"
        layout.lines[first:last + 1] = (text[:match.start()] + moved + text[match.end():]).split("\n")
        break

    folder = os.path.dirname(os.path.abspath(arguments.def_file))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, encoding="utf-8",
                                     errors="surrogateescape") as handle:
        handle.write("\n".join(layout.lines))
    os.replace(handle.name, arguments.def_file)
    print(f"moved {name} by {SITE_WIDTH} in x")
    return 0


if __name__ == "__main__":
    sys.exit(main())
