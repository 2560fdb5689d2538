#!/usr/bin/env python3
# =============================================================================
# move_pin.py  -  deliberate test bug: one west pin moved 0.48 um
# =============================================================================
"""Move one west-edge pin of a DEF by one pin pitch (0.48 um) in y, in place.

The pin moves up, or down where the slot above is taken or outside the die.
The DEF is rewritten through a temporary file in its own folder.
"""

import argparse
import os
import re
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from pin_compare import DefError, read_def  # noqa: E402

PITCH_UM = Fraction("0.48")
PLACEMENT = re.compile(r"\b(PLACED|FIXED|COVER)(\s*\(\s*)(-?[\d.]+)(\s+)(-?[\d.]+)(\s*\))")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="DEF to change in place")
    parser.add_argument("--pin", default="cu_valid[0]", help="west-edge pin to move (default %(default)s)")
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_file)
    except DefError as error:
        print(f"error: {error}")
        return 1
    ports = layout.pins.get(arguments.pin)
    if ports is None:
        print(f"error: {arguments.def_file}: no pin {arguments.pin}")
        return 1
    port = next((port for port in ports if port.edge == "west"), None)
    if port is None:
        print(f"error: {arguments.def_file}: pin {arguments.pin} is not on the west edge")
        return 1

    # Free slot above or below
    x, y = port.origin
    taken = {other.origin for name, others in layout.pins.items() if name != arguments.pin
             for other in others}
    step = PITCH_UM * layout.units
    _, bottom, _, top = layout.die
    target = next((y + move for move in (step, -step)
                   if bottom < y + move < top and (x, y + move) not in taken), None)
    if target is None:
        print(f"error: no free slot 0.48 um above or below {arguments.pin}")
        return 1

    # Rewrite the placement line
    path = arguments.def_file
    folder = os.path.dirname(os.path.abspath(path))
    moved = False
    with open(path, encoding="utf-8", errors="surrogateescape") as source, \
            tempfile.NamedTemporaryFile("w", dir=folder, delete=False, encoding="utf-8",
                                        errors="surrogateescape") as copy:
        for number, text in enumerate(source, 1):
            if number == port.line:
                match = PLACEMENT.search(text)
                if match is None or Fraction(match.group(5)) != y:
                    break
                value = str(target.numerator) if target.denominator == 1 else str(float(target))
                text = text[:match.start(5)] + value + text[match.end(5):]
                moved = True
            copy.write(text)
    if not moved:
        os.unlink(copy.name)
        print(f"error: {path}: line {port.line} does not hold the placement of {arguments.pin}")
        return 1
    os.chmod(copy.name, os.stat(path).st_mode & 0o777)
    os.replace(copy.name, path)

    def um(value):
        return f"{float(value / layout.units):.3f}"

    print(f"moved {arguments.pin} on the west edge from ({um(x)} {um(y)}) to ({um(x)} {um(target)}) um in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
