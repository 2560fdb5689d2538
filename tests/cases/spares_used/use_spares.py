#!/usr/bin/env python3
# =============================================================================
# use_spares.py  -  bad input: spares taken by a metal-only change
# =============================================================================
"""Copy a routed DEF, and optionally its netlist, with spare cells in use.

Each spare of --use has its inputs moved to the nearest functional nets and
its output joined to the input of a nearby logic cell, on a new net. The
spare of --foreign keeps its input level but moves it to the tie net of
another cluster. Names stay as they were, so a count by name still takes
every one of them for a free spare.
"""

import argparse
import re
import sys

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLUS = re.compile(r"(?:^|\s)\+(?:\s|$)")
PLACE = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
LOGIC = re.compile(r"^(INV|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI)[0-9]")
SPARE_INPUTS = {"inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"],
                "xor2": ["A", "B"], "xnor2": ["A", "B"]}


class CaseError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------
def read(path):
    with open(path, encoding="utf-8", errors="surrogateescape") as handle:
        lines = handle.read().split("\n")
    places, nets = {}, {}
    section, net, joining = None, None, False
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and words[-1] == ";":
            section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section == "COMPONENTS":
            match = PLACE.match(line)
            if match:
                places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                nets[net] = {"first": index, "lines": [], "pins": [], "clock": False}
                joining = True
            if net is None:
                continue
            if "USE CLOCK" in line:
                nets[net]["clock"] = True

            # Connections come before the first option
            if joining:
                connections = PLUS.split(line, maxsplit=1)
                nets[net]["lines"].append(index)
                nets[net]["pins"] += PIN_PAIR.findall(connections[0])
                joining = len(connections) == 1
            if line.rstrip().endswith(";"):
                net = None
    return lines, places, nets


# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
class Case:
    def __init__(self, lines, places, nets):
        self.lines, self.places, self.nets = lines, places, nets
        self.net_of = {}
        for name, net in nets.items():
            for instance, pin in net["pins"]:
                self.net_of[(instance, pin)] = name
        self.taken = set()
        self.new_nets = []
        self.verilog = []

    def distance(self, first, second):
        return abs(self.places[first][1] - self.places[second][1]) + abs(self.places[first][2] - self.places[second][2])

    def remove(self, instance, pin):
        name = self.net_of.pop((instance, pin))
        token = f"( {instance} {pin} )"
        hits = [index for index in self.nets[name]["lines"] if token in self.lines[index]]
        if len(hits) != 1:
            raise CaseError(f"{instance} {pin} is not on one connection line of {name}")
        self.lines[hits[0]] = self.lines[hits[0]].replace(token + " ", "").replace(" " + token, "")
        return name

    def add(self, name, instance, pin):
        first = self.nets[name]["first"]
        self.lines[first] = re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} ( {instance} {pin} )",
                                   self.lines[first], count=1)
        self.net_of[(instance, pin)] = name

    def logic_pins(self, spare, pins, wanted):
        """Nearest simple-named logic cells' pins of one kind on signal nets."""
        found = []
        for (instance, pin), net in self.net_of.items():
            if pin not in pins or instance in self.taken or instance.startswith("spare_") \
                    or not SIMPLE.match(instance) or not SIMPLE.match(net) or self.nets[net]["clock"] \
                    or net.startswith("spare_") or not LOGIC.match(self.places.get(instance, ("",))[0]):
                continue
            found.append((self.distance(spare, instance), instance, pin, net))
        found.sort()
        if len(found) < wanted:
            raise CaseError(f"fewer than {wanted} logic pins near {spare}")
        return found

    def use(self, spare):
        function = re.match(r"^spare_\d+_\d+_([a-z]+[0-9]*)_\d+$", spare)
        if spare not in self.places or not function or function.group(1) not in SPARE_INPUTS:
            raise CaseError(f"{spare} is no combinational spare of the DEF")
        self.taken.add(spare)
        inputs = SPARE_INPUTS[function.group(1)]

        # Inputs to the nets that the nearest logic drives, one net a pin
        drivers = []
        for _, instance, _, net in self.logic_pins(spare, ("Y",), len(inputs)):
            if net not in (entry[1] for entry in drivers):
                drivers.append((instance, net))
        if len(drivers) < len(inputs):
            raise CaseError(f"fewer than {len(inputs)} functional nets near {spare}")
        for pin, (instance, net) in zip(inputs, drivers):
            tie = self.remove(spare, pin)
            self.add(net, spare, pin)
            self.taken.add(instance)
            self.verilog.append((spare, pin, tie, net))

        # Output to the first input of the nearest other logic cell
        _, instance, pin, old = self.logic_pins(spare, ("A", "A1"), 1)[0]
        self.taken.add(instance)
        self.remove(instance, pin)
        new = f"eco_{spare}_Y"
        self.new_nets.append(f"    - {new} ( {spare} Y ) ( {instance} {pin} ) + USE SIGNAL ;")
        self.verilog += [(spare, "Y", None, new), (instance, pin, old, new)]
        print(f"{spare}: {', '.join(f'{p} to {n}' for p, (_, n) in zip(inputs, drivers))}, Y drives "
              f"{instance} {pin} (was on {old})")

    def foreign(self, spare, cluster):
        pins = [(pin, net) for (instance, pin), net in self.net_of.items() if instance == spare]
        if not pins or not re.match(r"^spare_\d+_\d+$", cluster):
            raise CaseError(f"no spare {spare} or no cluster {cluster}")
        pin, tie = pins[0]
        level = tie.rsplit("_", 1)[1]
        other = f"{cluster}_{level}"
        if other not in self.nets:
            raise CaseError(f"no tie net {other}")
        self.remove(spare, pin)
        self.add(other, spare, pin)
        self.verilog.append((spare, pin, tie, other))
        print(f"{spare}: {pin} from {tie} to {other}")

    def write_def(self, path):
        end = next(index for index, line in enumerate(self.lines) if line.startswith("END NETS"))
        start = next(index for index, line in enumerate(self.lines) if line.startswith("NETS "))
        count = int(self.lines[start].split()[1]) + len(self.new_nets)
        self.lines[start] = f"NETS {count} ;"
        lines = self.lines[:end] + self.new_nets + self.lines[end:]
        with open(path, "w", encoding="utf-8", errors="surrogateescape") as handle:
            handle.write("\n".join(lines))

    def write_netlist(self, source, path):
        with open(source, encoding="utf-8") as handle:
            text = handle.read()
        for instance, pin, old, new in self.verilog:
            statement = re.search(rf"^\s*\S+ {re.escape(instance)} \((?:[^;])*?\);", text, re.MULTILINE)
            if not statement:
                raise CaseError(f"{source}: no instance {instance}")
            body = statement.group(0)
            if old is None:
                changed = body[:-2] + f",\n    .{pin}({new}));"
            else:
                connection = f".{pin}({old})"
                if body.count(connection) != 1:
                    raise CaseError(f"{source}: {instance} has no {connection}")
                changed = body.replace(connection, f".{pin}({new})")
            text = text[:statement.start()] + changed + text[statement.end():]
        wires = "".join(f" wire {net};\n" for instance, pin, old, net in self.verilog if old is None)
        first_wire = re.search(r"^ wire ", text, re.MULTILINE)
        text = text[:first_wire.start()] + wires + text[first_wire.start():]
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(text)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="routed DEF to copy")
    parser.add_argument("out", help="DEF to write")
    parser.add_argument("--use", nargs="+", default=["spare_00_00_inv_1", "spare_05_03_nand2_1"],
                        help="spares to use")
    parser.add_argument("--foreign", nargs=2, metavar=("SPARE", "CLUSTER"),
                        default=["spare_07_04_inv_2", "spare_06_04"],
                        help="spare whose input moves to the tie net of another cluster")
    parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"), help="netlist to copy with the same changes")
    arguments = parser.parse_args()

    try:
        case = Case(*read(arguments.def_file))
        for spare in arguments.use:
            case.use(spare)
        case.foreign(*arguments.foreign)
        case.write_def(arguments.out)
        if arguments.netlist:
            case.write_netlist(*arguments.netlist)
    except (OSError, CaseError, StopIteration) as error:
        print(f"FAIL: {error or 'no NETS section'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
