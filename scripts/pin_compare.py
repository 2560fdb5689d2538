#!/usr/bin/env python3
# =============================================================================
# pin_compare.py  -  block pins of two layout revisions compared
# =============================================================================
"""Compare the pins of two DEF files of one block.

Pins on the north, south and west edges must be identical. Pins on the east
edge may move in x with the edge, and must keep their height, layer, shape
and order along it. With --same, pins on all four edges must be identical,
as for a configuration that keeps the first revision's outline. Exit status 0
means every pin agrees.
"""

import argparse
import re
import sys
from collections import Counter
from fractions import Fraction

EDGES = ("north", "south", "west", "east")

# Pin orientation as a map of the shape's offset from the placement point
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

PLACEMENTS = ("PLACED", "FIXED", "COVER")
SHAPE_OPTIONS = ("MASK", "SPACING", "DESIGNRULEWIDTH")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|#.*|[^\s"]+')


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        self.path = path
        self.line = 0
        self.ahead = None
        self.stream = self.read(path)

    def read(self, path):
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}") from None
        with handle:
            for number, text in enumerate(handle, 1):
                if '"' in text or "#" in text:
                    words = []
                    for word in TOKEN.findall(text):
                        if word.startswith("#"):
                            break
                        words.append(word)
                else:
                    words = text.split()
                for word in words:
                    yield number, word

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, None)
        return None if self.ahead is None else self.ahead[1]

    def next(self, what="a statement"):
        if self.peek() is None:
            self.fail(f"file ends inside {what}")
        self.line, word = self.ahead
        self.ahead = None
        return word

    def expect(self, *words):
        for word in words:
            found = self.next()
            if found != word:
                self.fail(f"expected '{word}', found '{found}'")

    def number(self):
        word = self.next()
        try:
            return Fraction(word)
        except ValueError:
            self.fail(f"expected a number, found '{word}'")

    def point(self, previous=None):
        self.expect("(")
        values = []
        for axis in range(2):
            if self.peek() == "*" and previous is not None:
                self.next()
                values.append(previous[axis])
            else:
                values.append(self.number())
        self.expect(")")
        return tuple(values)

    def skip_statement(self):
        while self.next() != ";":
            pass

    def fail(self, message):
        raise DefError(f"{self.path}: line {self.line}: {message}")


class Port:
    def __init__(self):
        self.shapes = []
        self.status = None
        self.origin = None
        self.orient = None
        self.line = None
        self.edge = None
        self.outside = False


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}

    def um(self, value):
        return value / self.units


def read_def(path):
    layout = Layout(path)
    tokens = Tokens(path)
    while tokens.peek() is not None:
        word = tokens.next()
        if word == "UNITS":
            tokens.expect("DISTANCE", "MICRONS")
            layout.units = tokens.number()
            tokens.expect(";")
            if layout.units <= 0:
                tokens.fail("UNITS must be positive")
        elif word == "DIEAREA":
            layout.die = read_die(tokens)
        elif word == "PINS":
            if layout.units is None or layout.die is None:
                tokens.fail("PINS comes before UNITS and DIEAREA")
            read_pins(tokens, layout)
            return layout
        elif word == "END":
            tokens.next()
        else:
            tokens.skip_statement()
    raise DefError(f"{path}: no PINS section")


def read_die(tokens):
    points = [tokens.point()]
    while tokens.peek() != ";":
        points.append(tokens.point(points[-1]))
    tokens.next()
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 2 or len(ys) != 2 or len(points) not in (2, 4):
        tokens.fail("DIEAREA is not a rectangle")
    return xs[0], ys[0], xs[1], ys[1]


def read_pins(tokens, layout):
    declared = tokens.number()
    tokens.expect(";")
    while True:
        word = tokens.next("PINS")
        if word == "END":
            tokens.expect("PINS")
            break
        if word != "-":
            tokens.fail(f"expected '-' or END PINS, found '{word}'")
        name = tokens.next("a pin")
        if name in layout.pins:
            tokens.fail(f"pin {name} appears twice")
        layout.pins[name] = read_pin(tokens, name, layout)
    if len(layout.pins) != declared:
        tokens.fail(f"PINS declares {declared} pins and holds {len(layout.pins)}")
    if not layout.pins:
        tokens.fail("PINS holds no pin")


def read_pin(tokens, name, layout):
    ports = []
    port = None
    while True:
        word = tokens.next(f"pin {name}")
        if word == ";":
            break
        if word != "+":
            continue
        keyword = tokens.next(f"pin {name}")
        if keyword == "PORT":
            port = Port()
            ports.append(port)
            continue
        if keyword not in ("LAYER", "POLYGON", "VIA") + PLACEMENTS:
            continue
        if port is None:
            port = Port()
            ports.append(port)
        if keyword in PLACEMENTS:
            port.status = keyword
            port.line = tokens.line
            port.origin = tokens.point()
            port.orient = tokens.next(f"pin {name}")
            if port.orient not in ORIENTATIONS:
                tokens.fail(f"pin {name}: unknown orientation '{port.orient}'")
        elif keyword == "VIA":
            via = tokens.next(f"pin {name}")
            skip_shape_options(tokens)
            port.shapes.append(("VIA", via, (tokens.point(),)))
        else:
            layer = tokens.next(f"pin {name}")
            skip_shape_options(tokens)
            points = [tokens.point()]
            while tokens.peek() == "(":
                points.append(tokens.point(points[-1]))
            if keyword == "LAYER":
                if len(points) != 2:
                    tokens.fail(f"pin {name}: a LAYER rectangle needs two points")
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            port.shapes.append((keyword, layer, tuple(points)))

    if not ports:
        tokens.fail(f"pin {name} has no placement")
    for number, port in enumerate(ports, 1):
        if port.origin is None:
            tokens.fail(f"pin {name}: port {number} has no placement")
        if not port.shapes:
            tokens.fail(f"pin {name}: port {number} has no shape")
        classify(port, layout)
    return ports


def skip_shape_options(tokens):
    while tokens.peek() in SHAPE_OPTIONS:
        tokens.next()
        tokens.next()


# -----------------------------------------------------------------------------
# Edges
# -----------------------------------------------------------------------------
def classify(port, layout):
    """Set the die edge that the port's shapes reach, east taking precedence."""
    transform = ORIENTATIONS[port.orient]
    ox, oy = port.origin
    corners = [transform(x, y) for _, _, points in port.shapes for x, y in points]
    xs = [ox + x for x, _ in corners]
    ys = [oy + y for _, y in corners]
    left, bottom, right, top = layout.die

    touched = {
        "north": max(ys) >= top,
        "south": min(ys) <= bottom,
        "west":  min(xs) <= left,
        "east":  max(xs) >= right,
    }
    port.outside = max(ys) > top or min(ys) < bottom or min(xs) < left or max(xs) > right
    port.edge = "interior"
    for edge in ("east", "north", "south", "west"):
        if touched[edge]:
            port.edge = edge
            break


def pin_edge(ports):
    edges = [edge for edge in EDGES if any(port.edge == edge for port in ports)]
    return "+".join(edges) if edges else "interior"


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
class Report:
    def __init__(self, first, second):
        self.first = first
        self.second = second
        self.rows = []

    def add(self, pin, edge, what, first, second):
        self.rows.append((pin, edge, what, first, second))

    def length(self, layout, value):
        micrometres = layout.um(value)
        if (micrometres * 1000).denominator == 1:
            return f"{float(micrometres):.3f}"
        return f"{float(micrometres):.6g}"

    def points(self, layout, points):
        return " ".join(f"({self.length(layout, x)} {self.length(layout, y)})" for x, y in points)

    def shapes(self, layout, port):
        return ", ".join(f"{kind} {layer} {self.points(layout, points)}"
                         for kind, layer, points in sorted(port.shapes))


def fixed_key(layout, port):
    shapes = tuple(sorted((kind, layer, tuple((layout.um(x), layout.um(y)) for x, y in points))
                          for kind, layer, points in port.shapes))
    x, y = port.origin
    return shapes, layout.um(x), layout.um(y), port.orient


def east_key(layout, port):
    shapes, x, y, orient = fixed_key(layout, port)
    return shapes, x - layout.um(layout.die[2]), y, orient


def compare_ports(report, name, edge, first_ports, second_ports, key):
    """Report the ports of one kind that differ, paired in order of position."""
    first_keys = {id(port): key(report.first, port) for port in first_ports}
    second_keys = {id(port): key(report.second, port) for port in second_ports}
    unmatched = Counter(first_keys.values()) - Counter(second_keys.values())
    extra = Counter(second_keys.values()) - Counter(first_keys.values())
    left = [p for p in first_ports if consume(unmatched, first_keys[id(p)])]
    right = [p for p in second_ports if consume(extra, second_keys[id(p)])]

    for index in range(max(len(left), len(right))):
        if index >= len(left):
            report.add(name, edge, "extra port", "-", describe(report, report.second, right[index]))
            continue
        if index >= len(right):
            report.add(name, edge, "port missing", describe(report, report.first, left[index]), "-")
            continue
        one, two = left[index], right[index]
        a, b = key(report.first, one), key(report.second, two)
        if a[0] != b[0]:
            layers_one = sorted(layer for _, layer, _ in one.shapes)
            layers_two = sorted(layer for _, layer, _ in two.shapes)
            what = "layer" if layers_one != layers_two else "shape"
            report.add(name, edge, what, report.shapes(report.first, one),
                       report.shapes(report.second, two))
        if key is east_key:
            if a[2] != b[2]:
                report.add(name, edge, "y", report.length(report.first, one.origin[1]),
                           report.length(report.second, two.origin[1]))
            if a[1] != b[1]:
                report.add(name, edge, "x from edge", f"{float(a[1]):.3f}", f"{float(b[1]):.3f}")
        elif a[1:3] != b[1:3]:
            report.add(name, edge, "placement", report.points(report.first, [one.origin]),
                       report.points(report.second, [two.origin]))
        if a[3] != b[3]:
            report.add(name, edge, "orientation", one.orient, two.orient)


def consume(counter, key):
    if counter[key] > 0:
        counter[key] -= 1
        return True
    return False


def describe(report, layout, port):
    return f"{report.shapes(layout, port)} at {report.points(layout, [port.origin])} {port.orient}"


def east_order(layout, names):
    """Position of each pin along the east edge, from the south, by its lowest east port."""
    lowest = sorted(min((layout.um(port.origin[1]), layout.um(port.origin[0]), name)
                        for port in layout.pins[name] if port.edge == "east")
                    for name in names)
    return {name: position for position, (_, _, name) in enumerate(lowest, 1)}


def compare(first, second, same=False):
    report = Report(first, second)
    counts = Counter()
    east_names = []

    for name in sorted(first.pins.keys() | second.pins.keys()):
        ports_one = first.pins.get(name)
        ports_two = second.pins.get(name)
        edge = pin_edge(ports_one or ports_two)
        for part in edge.split("+"):
            counts[part] += 1
        if ports_one is None or ports_two is None:
            report.add(name, edge, "missing", "present" if ports_one else "missing",
                       "present" if ports_two else "missing")
            continue
        if edge != pin_edge(ports_two):
            report.add(name, edge, "edge", edge, pin_edge(ports_two))
            continue

        outside = [any(port.outside for port in ports) for ports in (ports_one, ports_two)]
        if any(outside):
            report.add(name, edge, "outside die", *("yes" if flag else "no" for flag in outside))
        if edge == "interior":
            continue
        if same:
            compare_ports(report, name, edge, ports_one, ports_two, fixed_key)
            continue

        compare_ports(report, name, edge,
                      [p for p in ports_one if p.edge != "east"],
                      [p for p in ports_two if p.edge != "east"], fixed_key)
        compare_ports(report, name, edge,
                      [p for p in ports_one if p.edge == "east"],
                      [p for p in ports_two if p.edge == "east"], east_key)
        if "east" in edge:
            east_names.append(name)

    order_one = east_order(first, east_names)
    order_two = east_order(second, east_names)
    for name in east_names:
        if order_one[name] != order_two[name]:
            report.add(name, "east", "order", f"position {order_one[name]} of {len(east_names)}",
                       f"position {order_two[name]} of {len(east_names)}")
    return report, counts


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def print_table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("first", help="DEF of the first revision")
    parser.add_argument("second", help="DEF of the second revision")
    parser.add_argument("--same", action="store_true",
                        help="east pins must be identical too (same outline)")
    arguments = parser.parse_args()

    try:
        first = read_def(arguments.first)
        second = read_def(arguments.second)
    except DefError as error:
        print(f"error: {error}")
        print("FAIL: pins not compared")
        return 1

    report, counts = compare(first, second, arguments.same)

    rows = [("layout", "die (um)", "pins", "file")]
    for label, layout in (("first", first), ("second", second)):
        left, bottom, right, top = (float(layout.um(value)) for value in layout.die)
        rows.append((label, f"({left:.3f} {bottom:.3f}) ({right:.3f} {top:.3f})",
                     len(layout.pins), layout.path))
    print_table(rows)
    print()

    rows = [("edge", "pins")]
    rows += [(edge, counts[edge]) for edge in EDGES]
    rows.append(("interior", f"{counts['interior']} (presence only)"))
    print_table(rows)
    print()

    compared = sum(counts[edge] for edge in EDGES)
    if compared == 0:
        print("FAIL: no pin lies on a die edge")
        return 1
    if report.rows:
        print_table([("pin", "edge", "differs", "first", "second")] + report.rows)
        print()
        pins = len({row[0] for row in report.rows})
        print(f"FAIL: {plural(len(report.rows), 'difference')} in {plural(pins, 'pin')}")
        return 1
    print(f"PASS: {len(first.pins)} pins agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
