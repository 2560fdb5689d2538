#!/usr/bin/env python3
# =============================================================================
# eco_spares.py  -  spare cells chosen for a functional metal-only change
# =============================================================================
"""Map a gate-level change onto the free spare cells of a routed DEF.

change reads a description of the change and the start DEF, puts each new
cell on the nearest free spare of its function, and writes the change file
that the metal-only stage routes, with a table of the spares used. chains
writes the scan chain file of the result from the start's chain file and the
change file.

Description, one statement a line ('#' starts a comment):

    layers  M1 M7
    cell    NAME FUNCTION PIN=SIGNAL ...     a new cell on a spare of FUNCTION
    rewire  INSTANCE/PIN SIGNAL              an existing input moves to SIGNAL
    revision BIT                             metal revision bit BIT set to 1
    scan    CLOCK CELL/PIN NAME ... [delay=NAME]
                                             new flops into that clock's chain,
                                             after a flop on CELL/PIN's leaf,
                                             the link into the first of them
                                             through the delay cell NAME, a
                                             cell of function hold without pins

A SIGNAL is driver:INSTANCE/PIN (the net that the pin drives in the start),
load:INSTANCE/PIN (the net on that input), NAME/PIN (a new cell's output),
or tree:driver:INSTANCE/PIN or tree:port:PORT for the nearest leaf net of the
clock tree below that point, reached through buffers only, so never behind a
clock gate. Signals are named by pins, not by nets, since the repair steps
name their nets differently in each layout.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import Def, DefError, cell_pins, is_fill, unescape  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+[0-9]*)_(\d+)$")
TREE_BUFFER = re.compile(r"^(BUF|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUTS = ("OUTPUT", "INOUT")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG)")


# -----------------------------------------------------------------------------
# Description
# -----------------------------------------------------------------------------
class Description:
    def __init__(self, path):
        self.path = path
        self.layers = None
        self.cells, self.rewires, self.scans, self.revisions = {}, [], [], []
        self.delays = []
        try:
            handle = open(path, encoding="utf-8")
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}") from None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if words:
                    self.statement(words, f"{path}:{number}")
        if self.layers is None:
            raise DefError(f"{path}: no layers line")
        if not self.cells:
            raise DefError(f"{path}: no cell")
        for name, cell in self.cells.items():
            for pin, signal in cell["pins"].items():
                self.check_signal(signal, cell["where"])
        for _, signal, where in self.rewires:
            self.check_signal(signal, where)
        for clock, leaf, names, where in self.scans:
            if leaf.split("/", 1)[0] not in self.cells:
                raise DefError(f"{where}: scan names no cell's clock pin {leaf}")
            for name in names:
                if name not in self.cells:
                    raise DefError(f"{where}: scan names no cell {name}")
        for (_, _, _, where), delay in zip(self.scans, self.delays):
            if delay is not None and (delay not in self.cells or self.cells[delay]["function"] != "hold"
                                      or self.cells[delay]["pins"]):
                raise DefError(f"{where}: delay {delay} is no cell of function hold without pins")
        for name, cell in self.cells.items():
            if not cell["pins"] and name not in self.delays:
                raise DefError(f"{cell['where']}: cell {name} has no pins and is no scan's delay")

    def statement(self, words, where):
        key = words[0]
        if key == "layers":
            if len(words) != 3 or self.layers is not None:
                raise DefError(f"{where}: one 'layers LOW HIGH' line")
            self.layers = (words[1], words[2])
        elif key == "cell":
            if len(words) < 3:
                raise DefError(f"{where}: cell NAME FUNCTION PIN=SIGNAL ...")
            name, function = words[1], words[2]
            if name in self.cells:
                raise DefError(f"{where}: cell {name} given twice")
            pins = {}
            for word in words[3:]:
                if "=" not in word:
                    raise DefError(f"{where}: '{word}' is no PIN=SIGNAL")
                pin, signal = word.split("=", 1)
                pins[pin] = signal
            self.cells[name] = {"function": function, "pins": pins, "where": where}
        elif key == "rewire":
            if len(words) != 3:
                raise DefError(f"{where}: rewire INSTANCE/PIN SIGNAL")
            self.rewires.append((words[1], words[2], where))
        elif key == "revision":
            if len(words) != 2 or not words[1].isdigit() or int(words[1]) > 7:
                raise DefError(f"{where}: revision BIT, a bit of 0 to 7")
            self.revisions.append(int(words[1]))
        elif key == "scan":
            if len(words) < 4 or "/" not in words[2]:
                raise DefError(f"{where}: scan CLOCK CELL/PIN NAME ...")
            names = [word for word in words[3:] if not word.startswith("delay=")]
            delays = [word[len("delay="):] for word in words[3:] if word.startswith("delay=")]
            if not names or len(delays) > 1:
                raise DefError(f"{where}: scan CLOCK CELL/PIN NAME ... [delay=NAME]")
            self.scans.append((words[1], words[2], names, where))
            self.delays.append(delays[0] if delays else None)
        else:
            raise DefError(f"{where}: unknown statement '{key}'")

    def check_signal(self, signal, where):
        if signal.startswith(("driver:", "load:", "tree:driver:", "tree:port:")):
            return
        name = signal.split("/", 1)[0]
        if "/" not in signal or name not in self.cells:
            raise DefError(f"{where}: signal '{signal}' names no new cell's output")


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def cell_sizes(paths):
    """Master -> (width, height) in microns, from the cell LEFs."""
    sizes, macro = {}, None
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


class Layout:
    def __init__(self, def_path, lefs):
        self.layout = Def(def_path)
        units = [line.split() for line in self.layout.lines[:60] if line.startswith("UNITS DISTANCE MICRONS")]
        if not units:
            raise DefError(f"{def_path}: no UNITS line")
        self.dbu = float(units[0][3])
        self.components = {unescape(name): value for name, value in self.layout.components().items()}
        self.masters = cell_pins(lefs)
        self.sizes = cell_sizes(lefs)
        self.nets = {}
        self.net_of = {}
        for name, net in self.layout.nets().items():
            plain = unescape(name)
            pins = [(unescape(instance), pin) for instance, pin in net.pins]
            self.nets[plain] = pins
            for pin in pins:
                self.net_of[pin] = plain

    def centre(self, instance):
        if instance not in self.components:
            raise DefError(f"no instance {instance} in {self.layout.path}")
        master, status, x, y, orientation = self.components[instance]
        if x is None:
            raise DefError(f"{instance} is not placed")
        width, height = self.sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.dbu + width / 2, y / self.dbu + height / 2)

    def direction(self, instance, pin):
        if instance == "PIN":
            return "INPUT"
        return self.masters.get(self.components[instance][0], {}).get(pin)

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN" or self.direction(instance, pin) in OUTPUTS:
                return instance, pin
        return None

    def sinks(self, net):
        return [(i, p) for i, p in self.nets.get(net, []) if i != "PIN" and self.direction(i, p) not in OUTPUTS]

    def tree_leaves(self, net):
        """Last-level nets below NET, reached through tree buffers only."""
        leaves, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            buffered = False
            for instance, pin in self.sinks(current):
                master = self.components[instance][0]
                if TREE_BUFFER.match(master):
                    buffered = True
                    outputs = [(instance, p) for p, d in self.masters[master].items() if d in OUTPUTS]
                    queue.extend(self.net_of[o] for o in outputs if o in self.net_of)
            if self.sinks(current) and not buffered:
                leaves.append(current)
        return leaves


def spare_pool(layout):
    """Free spares by function: every input on the cluster's own tie nets, output open."""
    pool = {}
    for name, (master, *_rest) in layout.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        column, row, function, _ = match.groups()
        ties = {f"spare_{column}_{row}_low", f"spare_{column}_{row}_high"}
        free = True
        for pin, direction in layout.masters.get(master, {}).items():
            net = layout.net_of.get((name, pin))
            if direction in OUTPUTS:
                free = free and (net is None or not layout.sinks(net))
            elif direction == "INPUT":
                free = free and net in ties
        if free:
            pool.setdefault(function, []).append(name)
    return pool


# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Mapping:
    def __init__(self, description, layout, chains):
        self.description, self.layout = description, layout
        self.pool = spare_pool(layout)
        self.spare = {}
        self.resolved = {}
        self.chains = read_chains(chains) if chains else []

        # Fixed pins that each new cell joins
        anchors = {name: [] for name in description.cells}
        for name, cell in description.cells.items():
            for pin, signal in cell["pins"].items():
                anchors[name].extend(self.anchor(signal))
        for target, signal, where in description.rewires:
            instance = target.rsplit("/", 1)[0]
            if "/" in signal and signal.split("/", 1)[0] in description.cells:
                anchors[signal.split("/", 1)[0]].append(layout.centre(instance))

        # Cells with fixed anchors first, the rest from their neighbours
        delays = [delay for delay in description.delays if delay is not None]
        order = sorted((n for n in description.cells if n not in delays),
                       key=lambda n: (not anchors[n], description.cells[n]["where"]))
        positions = {}
        for sweep in range(3):
            for name in order:
                points = list(anchors[name])
                for other in self.neighbours(name):
                    if other in positions:
                        points.append(positions[other])
                if not points:
                    raise DefError(f"cell {name} joins nothing placed")
                target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                if sweep == 2:
                    self.place(name, target)
                    positions[name] = layout.centre(self.spare[name])
                else:
                    positions[name] = target
        self.positions = positions
        self.anchors = anchors

        for name, cell in description.cells.items():
            for pin, signal in cell["pins"].items():
                if signal.startswith("tree:"):
                    self.resolved[(name, pin)] = self.leaf(signal, positions[name], cell["where"])
        self.links = [self.link(clock, leaf, names, where) for clock, leaf, names, where in description.scans]

        # Each delay cell goes between the link's first flop and the first new flop
        for link, delay in zip(self.links, description.delays):
            if delay is None:
                continue
            before, first = layout.centre(link[2]), positions[link[4][0]]
            anchors[delay] = [before, first]
            self.place(delay, ((before[0] + first[0]) / 2, (before[1] + first[1]) / 2))
            positions[delay] = layout.centre(self.spare[delay])
        broken = [(link[1], link[2]) for link in self.links]
        if len(set(broken)) != len(broken):
            raise DefError("two runs of new flops would break the same link")

    def neighbours(self, name):
        result = []
        for other, cell in self.description.cells.items():
            for signal in cell["pins"].values():
                if other != name and signal.split("/", 1)[0] == name:
                    result.append(other)
        for signal in self.description.cells[name]["pins"].values():
            head = signal.split("/", 1)[0]
            if head in self.description.cells and head != name:
                result.append(head)
        return result

    def anchor(self, signal):
        if signal.startswith(("driver:", "load:")):
            instance = signal.split(":", 1)[1].rsplit("/", 1)[0]
            return [self.layout.centre(instance)] if instance != "PIN" else []
        return []

    def net(self, signal, where):
        kind, _, pin = signal.partition(":")
        if kind in ("driver", "load"):
            instance, pin_name = pin.rsplit("/", 1)
            if instance not in self.layout.components:
                raise DefError(f"{where}: no instance {instance}")
            direction = self.layout.direction(instance, pin_name)
            if direction is None:
                raise DefError(f"{where}: {instance} has no pin {pin_name}")
            if (direction in OUTPUTS) != (kind == "driver"):
                raise DefError(f"{where}: {instance}/{pin_name} is no {kind} pin")
            net = self.layout.net_of.get((instance, pin_name))
            if net is None:
                raise DefError(f"{where}: {instance}/{pin_name} is on no net")
            return net
        raise DefError(f"{where}: '{signal}' is no net of the start")

    def leaf(self, signal, position, where):
        root = signal[len("tree:"):]
        if root.startswith("port:"):
            start = root[len("port:"):]
            if start not in self.layout.nets:
                raise DefError(f"{where}: no net {start}")
        else:
            start = self.net(root, where)
        best = None
        for leaf in self.layout.tree_leaves(start):
            sinks = [i for i, _ in self.layout.sinks(leaf) if not TREE_BUFFER.match(self.layout.components[i][0])]
            # A leaf that clocks only clock gates has no flop for a scan run to enter from.
            if all(CLOCK_GATE.match(self.layout.components[i][0]) for i in sinks):
                continue
            reach = min(distance(position, self.layout.centre(i)) for i in sinks)
            if best is None or reach < best[1]:
                best = (leaf, reach)
        if best is None:
            raise DefError(f"{where}: no leaf below {root}")
        return best[0]

    def place(self, name, target):
        function = self.description.cells[name]["function"]
        free = self.pool.get(function, [])
        if not free:
            raise DefError(f"{self.description.cells[name]['where']}: no free spare of function {function}")
        best = min(free, key=lambda spare: (distance(target, self.layout.centre(spare)), spare))
        free.remove(best)
        self.spare[name] = best

    def link(self, clock, leaf, names, where):
        """The link nearest the new flops whose first flop is on LEAF's net, and their order through it."""
        chains = [chain for chain in self.chains if chain["clock"] == clock]
        if not chains:
            raise DefError(f"{where}: no chain of clock {clock}")
        cell, pin = leaf.split("/", 1)
        signal = self.description.cells[cell]["pins"].get(pin)
        if signal is None:
            raise DefError(f"{where}: cell {cell} has no {pin} connection")
        kind, net = self.signal_net(cell, pin, signal, where)
        if kind != "net":
            raise DefError(f"{where}: {leaf} is on a new net, which no chain flop is on")
        best = None
        for chain in chains:
            flops = chain["flops"]
            for index in range(len(flops) - 1):
                before, after = flops[index], flops[index + 1]
                if before not in self.layout.components or after not in self.layout.components:
                    raise DefError(f"chain {chain['index']} names {before} or {after}, which the DEF lacks")
                if self.layout.net_of.get((before, "CLK")) != net:
                    continue
                order = self.order(before, after, names)
                length = self.path_length(before, after, order)
                if best is None or length < best[0]:
                    best = (length, chain["index"], before, after, order)
        if best is None:
            raise DefError(f"{where}: no link of a {clock} chain starts on the leaf of {leaf} ({net})")
        return best

    def order(self, before, after, names):
        """Nearest neighbour from the link's first flop through the new flops."""
        left, here, result = list(names), self.layout.centre(before), []
        while left:
            name = min(left, key=lambda n: (distance(here, self.positions[n]), n))
            result.append(name)
            left.remove(name)
            here = self.positions[name]
        return result

    def path_length(self, before, after, order):
        points = [self.layout.centre(before)] + [self.positions[n] for n in order] + [self.layout.centre(after)]
        return sum(distance(a, b) for a, b in zip(points, points[1:])) - distance(points[0], points[-1])

    # Output
    def signal_net(self, name, pin, signal, where):
        if (name, pin) in self.resolved:
            return ("net", self.resolved[(name, pin)])
        if signal.startswith(("driver:", "load:")):
            return ("net", self.net(signal, where))
        cell, out_pin = signal.split("/", 1)
        return ("driver", f"{self.spare[cell]}/{out_pin}")

    def change_lines(self, source):
        low, high = self.description.layers
        lines = [f"# Generated by scripts/eco_spares.py from {source.description}",
                 f"# and the routed start {source.start}; make it again, never edit it.",
                 "", f"layers  {low} {high}", ""]
        for name in self.description.cells:
            lines.append(f"spare   {self.spare[name]}")
        lines.append("")
        for bit in self.description.revisions:
            cell = f"*[{bit}].u_revision_cell"
            lines.append(f"# metal revision bit {bit}: its load moves from the tie-low to the tie-high")
            lines.append(f"revision {cell}.u_tie_low")
            lines.append(f"revision {cell}.u_tie_high")
            lines.append(f"move    {cell}.u_tie_low/L  {cell}.u_tie_high/H")
            lines.append("")
        scanned = {name for link in self.links for name in link[4]}
        for name, cell in self.description.cells.items():
            spare = self.spare[name]
            lines.append(f"# {name} ({cell['function']})")
            for pin, signal in cell["pins"].items():
                kind, target = self.signal_net(name, pin, signal, cell["where"])
                lines.append(f"break   {spare}/{pin}")
                lines.append(f"make    {spare}/{pin} {kind} {target}")
            if name in scanned and "SI" not in cell["pins"]:
                lines.append(f"break   {spare}/SI")
        lines.append("")
        for target, signal, where in self.description.rewires:
            kind, net = self.signal_net(None, None, signal, where) if not signal.startswith(("driver:", "load:")) \
                else ("net", self.net(signal, where))
            lines.append(f"break   {target}")
            lines.append(f"make    {target} {kind} {net}")
        for (_, chain, before, after, order), delay in zip(self.links, self.description.delays):
            lines.append("")
            through = f" -> {delay}" if delay else ""
            lines.append(f"# scan chain {chain}: {before}{through} -> {' -> '.join(order)} -> {after}")
            link_net = self.layout.net_of.get((after, "SI"))
            if link_net is None:
                raise DefError(f"{after}/SI is on no net")
            first = self.spare[order[0]]
            if delay:
                lines.append(f"break   {self.spare[delay]}/A")
                lines.append(f"make    {self.spare[delay]}/A net {link_net}")
                lines.append(f"make    {first}/SI driver {self.spare[delay]}/Y")
            else:
                lines.append(f"make    {first}/SI net {link_net}")
            for previous, name in zip(order, order[1:]):
                lines.append(f"make    {self.spare[name]}/SI driver {self.spare[previous]}/QN")
            lines.append(f"break   {after}/SI")
            lines.append(f"make    {after}/SI driver {self.spare[order[-1]]}/QN")
            lines.append(f"chain   {chain} {before} {' '.join(self.spare[n] for n in order)}")
        return "\n".join(lines) + "\n"

    def table(self):
        rows = [f"{'cell':12s} {'function':8s} {'spare':24s} {'cluster':8s} {'to pins um':>10s} {'farthest um':>11s}"]
        for name, cell in self.description.cells.items():
            spare = self.spare[name]
            column, row = SPARE.match(spare).groups()[:2]
            here = self.layout.centre(spare)
            points = self.anchors[name] + [self.positions[o] for o in self.neighbours(name) if o in self.positions]
            mean = sum(distance(here, p) for p in points) / len(points)
            far = max(distance(here, p) for p in points)
            rows.append(f"{name:12s} {cell['function']:8s} {spare:24s} {column}_{row:5s} {mean:10.1f} {far:11.1f}")
        for _, chain, before, after, order in self.links:
            rows.append(f"scan chain {chain}: between {before} and {after}")
        return "\n".join(rows)


# -----------------------------------------------------------------------------
# Chain files
# -----------------------------------------------------------------------------
def read_chains(path):
    chains = []
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split(None, 4)
        if len(fields) < 4 or fields[0] != "chain":
            raise DefError(f"{path}:{number}: not 'chain N CLOCK LENGTH {{flop}} ...'")
        flops = [re.sub(r"\\([\[\]])", r"\1", name) for name in re.findall(r"\{([^}]*)\}", line)]
        if len(flops) != int(fields[3]):
            raise DefError(f"{path}:{number}: {len(flops)} flops, length {fields[3]}")
        chains.append({"index": int(fields[1]), "clock": fields[2], "flops": flops})
    if not chains:
        raise DefError(f"{path}: no chain")
    return chains


def write_chains(chains, path):
    with open(path, "w", encoding="utf-8") as handle:
        for chain in chains:
            names = " ".join("{" + re.sub(r"([\[\]])", r"\\\1", flop) + "}" for flop in chain["flops"])
            handle.write(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])} {names}\n")


def insert_chains(chain_path, change_path, out):
    chains = read_chains(chain_path)
    inserted = 0
    with open(change_path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "chain":
                continue
            if len(words) < 4:
                raise DefError(f"{change_path}:{number}: chain INDEX AFTER NEW ...")
            index, after, new = int(words[1]), words[2], words[3:]
            chain = next((c for c in chains if c["index"] == index), None)
            if chain is None or after not in chain["flops"]:
                raise DefError(f"{change_path}:{number}: chain {index} has no flop {after}")
            position = chain["flops"].index(after) + 1
            chain["flops"][position:position] = new
            inserted += len(new)
    if not inserted:
        raise DefError(f"{change_path}: no chain statement")
    write_chains(chains, out)
    return inserted


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["change", "chains"])
    parser.add_argument("--description", help="description of the change (change)")
    parser.add_argument("--def", dest="def_file", help="routed start DEF (change)")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (change)")
    parser.add_argument("--chains", required=True, help="scan chain file of the start")
    parser.add_argument("--change", help="change file (chains)")
    parser.add_argument("--start-name", help="the start as named in the change file's header")
    parser.add_argument("--out", required=True, help="change file (change) or chain file (chains)")
    parser.add_argument("--table", help="table of the spares used (change)")
    arguments = parser.parse_args()

    try:
        if arguments.command == "chains":
            if not arguments.change:
                parser.error("chains needs --change")
            count = insert_chains(arguments.chains, arguments.change, arguments.out)
            print(f"{count} flops joined the chains in {arguments.out}")
            return 0
        if not (arguments.description and arguments.def_file and arguments.lef):
            parser.error("change needs --description, --def and --lef")
        description = Description(arguments.description)
        layout = Layout(arguments.def_file, arguments.lef)
        mapping = Mapping(description, layout, arguments.chains)
        source = argparse.Namespace(description=arguments.description,
                                    start=arguments.start_name or arguments.def_file)
        with open(arguments.out, "w", encoding="utf-8") as handle:
            handle.write(mapping.change_lines(source))
        table = mapping.table()
        print(table)
        if arguments.table:
            with open(arguments.table, "w", encoding="utf-8") as handle:
                handle.write(table + "\n")
        return 0
    except DefError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
