#!/usr/bin/env python3
# =============================================================================
# eco_def.py  -  DEF and LEF reading for metal-only changes
# =============================================================================
"""Read the parts of a routed DEF and of the technology LEF that the
metal-only change scripts need: sections, components, net statements with
their connections and routing layers, and the layers of every via."""

import fnmatch
import re

PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")
ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
FILL_MASTERS = ("DECAP*", "FILLER*")


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------
class Tech:
    """Layer order and via layers of a technology LEF."""

    def __init__(self, path):
        self.path = path
        self.layers = []
        self.kinds = {}
        self.vias = {}
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}") from None
        block, name = None, None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if block is None and words[0] in ("LAYER", "VIA") and len(words) >= 2 and words[-1] != ";":
                    block, name = words[0], words[1]
                    if block == "LAYER":
                        self.layers.append(name)
                    else:
                        self.vias[name] = []
                elif block and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    block, name = None, None
                elif block == "LAYER" and words[0] == "TYPE":
                    self.kinds[name] = words[1]
                elif block == "VIA" and words[0] == "LAYER":
                    self.vias[name].append(words[1])
        if not self.routing():
            raise DefError(f"{path}: no routing layer")

    def routing(self):
        return [layer for layer in self.layers if self.kinds.get(layer) == "ROUTING"]

    def rank(self, layer):
        try:
            return self.layers.index(layer)
        except ValueError:
            raise DefError(f"{self.path}: no layer {layer}") from None

    def between(self, low, high):
        """Every layer from routing layer low up to routing layer high, cuts included."""
        return self.layers[self.rank(low):self.rank(high) + 1]


def cell_pins(paths):
    """Master -> {pin: direction} over the cell LEFs."""
    result = {}
    for path in paths:
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}") from None
        macro, pin = None, None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                    result[macro] = {}
                elif macro and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    result[macro][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION" and len(words) >= 2:
                    result[macro][pin] = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return result


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
class Def:
    """A DEF file as lines, with the span of each section."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8", errors="surrogateescape") as handle:
                self.lines = handle.read().split("\n")
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}") from None
        self.sections = {}
        open_section = None
        for index, line in enumerate(self.lines):
            if not line or line[0].isspace() or line[0] == "#":
                continue
            words = line.split()
            if words[0] == "END" and len(words) > 1 and words[1] == open_section:
                self.sections[open_section] = (self.sections[open_section][0], index)
                open_section = None
            elif open_section is None and len(words) >= 3 and words[-1] == ";" and words[1].isdigit():
                open_section = words[0]
                self.sections[open_section] = (index, None)
        if open_section is not None:
            raise DefError(f"{path}: section {open_section} has no end")
        if "DESIGN" not in self.header_words():
            raise DefError(f"{path}: not a DEF file")

    def header_words(self):
        return [line.split()[0] for line in self.lines[:50] if line.strip() and not line.startswith("#")]

    def has(self, section):
        return section in self.sections

    def statements(self, section):
        """Yield (first line, last line, tokens) of each '- name ... ;' statement."""
        if section not in self.sections:
            return
        start, end = self.sections[section]
        tokens, first = [], None
        for index in range(start + 1, end):
            words = self.lines[index].split()
            if not words:
                continue
            if first is None:
                if words[0] != "-":
                    raise DefError(f"{self.path}:{index + 1}: unexpected text in {section}")
                first = index
            tokens.extend(words)
            if words[-1] == ";":
                yield first, index, tokens
                tokens, first = [], None
        if first is not None:
            raise DefError(f"{self.path}:{first + 1}: statement without ';' in {section}")

    def components(self):
        """Name -> (master, status, x, y, orientation)."""
        result = {}
        for first, _, tokens in self.statements("COMPONENTS"):
            name, master = tokens[1], tokens[2]
            place = ("UNPLACED", None, None, None)
            for index in range(3, len(tokens) - 1):
                if tokens[index - 1] == "+" and tokens[index] in PLACEMENTS:
                    if tokens[index] == "UNPLACED":
                        break
                    try:
                        place = (tokens[index], int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                    except (IndexError, ValueError):
                        raise DefError(f"{self.path}:{first + 1}: unreadable place of {name}") from None
                    break
            result[name] = (master,) + place
        return result

    def nets(self, section="NETS"):
        """Name -> Net, in file order."""
        result = {}
        for first, last, tokens in self.statements(section):
            net = Net(tokens, first, last, self.path)
            result[net.name] = net
        return result

    def block_pins(self):
        """Block pin -> direction."""
        result = {}
        for _, _, tokens in self.statements("PINS"):
            direction = "INPUT"
            for index, token in enumerate(tokens[:-1]):
                if token == "DIRECTION" and tokens[index - 1] == "+":
                    direction = tokens[index + 1]
            result[tokens[1]] = direction
        return result

    def via_layers(self, tech):
        """Via name -> layers, from the DEF's VIAS section and the technology."""
        result = {name: list(layers) for name, layers in tech.vias.items()}
        for first, _, tokens in self.statements("VIAS"):
            layers = []
            for index, token in enumerate(tokens):
                if token == "LAYERS" and tokens[index - 1] == "+":
                    layers.extend(tokens[index + 1:index + 4])
                elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                    layers.append(tokens[index + 1].split(":")[0])
            if not layers:
                raise DefError(f"{self.path}:{first + 1}: via {tokens[1]} has no layers")
            result[tokens[1]] = sorted(set(layers), key=tech.rank)
        return result

    def text(self, first, last):
        return "\n".join(self.lines[first:last + 1])


def is_fill(master, patterns=FILL_MASTERS):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


class Net:
    """One statement of NETS: its connections and its routing."""

    def __init__(self, tokens, first, last, path):
        self.name = tokens[1]
        self.first, self.last = first, last
        self.tokens = tokens
        self.pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise DefError(f"{path}:{first + 1}: open connection in net {self.name}") from None
            self.pins.append((tokens[index + 1], tokens[index + 2]))
            index = close + 1
        self.rest = index

    def routing(self):
        """Yield ('wire', layer) for each path and ('via', name) for each via."""
        tokens, index, layer = self.tokens, self.rest, None
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token == "+":
                key = tokens[index + 1]
                if key in ROUTING_STARTS:
                    layer = tokens[index + 2]
                    yield "wire", layer
                    index += 3
                else:
                    layer = None
                    index += 2
            elif layer is None or token == ";":
                index += 1
            elif token == "NEW":
                layer = tokens[index + 1]
                yield "wire", layer
                index += 2
            elif token == "(":
                index = tokens.index(")", index) + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token in ORIENTATIONS and tokens[index - 1] not in ("(", ")"):
                index += 1
            else:
                yield "via", token
                index += 1

    def routed(self):
        return any(True for _ in self.routing())

    def layers(self, via_layers):
        """Every layer that the net's wiring and vias touch."""
        used = set()
        for kind, name in self.routing():
            if kind == "wire":
                used.add(name)
            elif name in via_layers:
                used.update(via_layers[name])
            else:
                raise DefError(f"net {self.name}: via {name} is defined neither in the DEF nor in the LEF")
        return used


def top_metal(layers, tech):
    routing = [layer for layer in layers if tech.kinds.get(layer) == "ROUTING"]
    return max(routing, key=tech.rank) if routing else None


NAME = re.compile(r"^(.*)/([^/]+)$")


def split_pin(text):
    """'instance/pin' -> (instance, pin); a pin of the block is 'PIN/name'."""
    match = NAME.match(text)
    if not match:
        raise DefError(f"'{text}' is no instance/pin")
    return match.group(1), match.group(2)
