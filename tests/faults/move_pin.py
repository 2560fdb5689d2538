#!/usr/bin/env python3
# =============================================================================
# move_pin.py  -  deliberate test bug: one edge pin moved 0.48 um
# =============================================================================
"""Move one pin of a DEF by one pin pitch (0.48 um), in place.

By default a west-edge pin moves in y: up, or down where the slot above is
taken or outside the die. With --axis x an east-edge pin moves west, off the
edge. The DEF is rewritten through a temporary file in its own folder.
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

# Edge, default pin and placement group of each axis
AXES = {
    "y": ("west", "cu_valid[0]", 5),
    "x": ("east", "bin_bypass[0]", 3),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="DEF to change in place")
    parser.add_argument("--pin", help="pin to move (default cu_valid[0] in y, bin_bypass[0] in x)")
    parser.add_argument("--axis", choices=sorted(AXES), default="y",
                        help="y moves a west pin, x an east pin (default %(default)s)")
    arguments = parser.parse_args()
    edge, default_pin, group = AXES[arguments.axis]
    pin = arguments.pin or default_pin

    try:
        layout = read_def(arguments.def_file)
    except DefError as error:
        print(f"error: {error}")
        return 1
    ports = layout.pins.get(pin)
    if ports is None:
        print(f"error: {arguments.def_file}: no pin {pin}")
        return 1
    port = next((port for port in ports if port.edge == edge), None)
    if port is None:
        print(f"error: {arguments.def_file}: pin {pin} is not on the {edge} edge")
        return 1

    # Free slot
    x, y = port.origin
    taken = {other.origin for name, others in layout.pins.items() if name != pin
             for other in others}
    step = PITCH_UM * layout.units
    left, bottom, _, top = layout.die
    if arguments.axis == "y":
        slots = [(x, y + move) for move in (step, -step) if bottom < y + move < top]
        sides = "above or below"
    else:
        slots = [(x - step, y)] if x - step > left else []
        sides = "west of"
    target = next((slot for slot in slots if slot not in taken), None)
    if target is None:
        print(f"error: no free slot 0.48 um {sides} {pin}")
        return 1

    # Rewrite the placement line
    path = arguments.def_file
    folder = os.path.dirname(os.path.abspath(path))
    value = target[1] if arguments.axis == "y" else target[0]
    moved = False
    with open(path, encoding="utf-8", errors="surrogateescape") as source, \
            tempfile.NamedTemporaryFile("w", dir=folder, delete=False, encoding="utf-8",
                                        errors="surrogateescape") as copy:
        for number, text in enumerate(source, 1):
            if number == port.line:
                match = PLACEMENT.search(text)
                if match is None or (Fraction(match.group(3)), Fraction(match.group(5))) != (x, y):
                    break
                written = str(value.numerator) if value.denominator == 1 else str(float(value))
                text = text[:match.start(group)] + written + text[match.end(group):]
                moved = True
            copy.write(text)
    if not moved:
        os.unlink(copy.name)
        print(f"error: {path}: line {port.line} does not hold the placement of {pin}")
        return 1
    os.chmod(copy.name, os.stat(path).st_mode & 0o777)
    os.replace(copy.name, path)

    def um(value):
        return f"{float(value / layout.units):.3f}"

    print(f"moved {pin} on the {edge} edge from ({um(x)} {um(y)}) "
          f"to ({um(target[0])} {um(target[1])}) um in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
