#!/usr/bin/env python3
# =============================================================================
# eco_splice.py  -  metal-only change: plan and splice into the start DEF
# =============================================================================
"""Plan a metal-only change on a routed DEF, and splice its routing back.

plan reads a change file and the start DEF, resolves every name, applies the
connections to a copy of the netlist and writes them as a Tcl plan for the
routing session. splice takes the changed nets, as that session routed them,
into the start DEF and writes the patched DEF, in which every other line of
the start is kept as it was.

Change file, one statement a line ('#' starts a comment; '*' in an instance
name matches any text, and must match exactly one instance):

    layers    M1 M3                 layers that the change may route on
    spare     spare_03_05_nand2_1   spare cell that the change uses
    revision  INSTANCE              revision cell that the change uses
    break     INSTANCE/PIN          disconnect a pin
    make      INSTANCE/PIN net NET               connect a pin to a net
    make      INSTANCE/PIN driver INSTANCE/PIN   ... to a driver's net
    move      INSTANCE/PIN INSTANCE/PIN          every load of the first
                                                 driver's net to the second's
    chain     INDEX AFTER NEW ...   flops that join a scan chain after AFTER;
                                    read by eco_spares.py chains, not here

A changed net is routed again in full within the layers. A net left without
a load loses its wiring. The plan refuses a change to a net whose present
wiring leaves the layers, since rerouting it would alter held layers.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import Def, DefError, Tech, cell_pins, split_pin, unescape  # noqa: E402

SPARE = re.compile(r"^spare_")
REVISION = re.compile(r"u_revision_cell")
DRIVING = ("OUTPUT", "INOUT")


# -----------------------------------------------------------------------------
# Change file
# -----------------------------------------------------------------------------
class Change:
    def __init__(self, path):
        self.path = path
        self.layers = None
        self.spares, self.revisions, self.edits = [], [], []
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
        if not self.edits:
            raise DefError(f"{path}: no connection to break, make or move")

    def statement(self, words, where):
        key, values = words[0], words[1:]
        if key == "chain":
            if len(values) < 3:
                raise DefError(f"{where}: chain INDEX AFTER NEW ...")
            return
        shapes = {"layers": 2, "spare": 1, "revision": 1, "break": 1, "make": 3, "move": 2}
        if key not in shapes:
            raise DefError(f"{where}: unknown statement '{key}'")
        if len(values) != shapes[key]:
            raise DefError(f"{where}: {key} takes {shapes[key]} words")
        if key == "layers":
            if self.layers is not None:
                raise DefError(f"{where}: a second layers line")
            self.layers = tuple(values)
        elif key == "spare":
            self.spares.append((values[0], where))
        elif key == "revision":
            self.revisions.append((values[0], where))
        elif key == "break":
            self.edits.append(("break", split_pin(values[0]), where))
        elif key == "make":
            if values[1] not in ("net", "driver"):
                raise DefError(f"{where}: make INSTANCE/PIN net NET, or make INSTANCE/PIN driver INSTANCE/PIN")
            target = split_pin(values[2]) if values[1] == "driver" else values[2]
            self.edits.append(("make", split_pin(values[0]), values[1], target, where))
        else:
            self.edits.append(("move", split_pin(values[0]), split_pin(values[1]), where))


# -----------------------------------------------------------------------------
# Resolution on the start DEF
# -----------------------------------------------------------------------------
class Plan:
    """The change applied to the start DEF's connections."""

    def __init__(self, change, layout, tech, pins):
        self.change, self.layout, self.tech = change, layout, tech
        self.components = layout.components()
        self.by_plain = {}
        for name in self.components:
            self.by_plain.setdefault(unescape(name), name)
        self.block_pins = layout.block_pins()
        self.masters = pins
        self.nets = layout.nets()
        self.net_plain = {unescape(name): name for name in self.nets}
        self.connections = {}
        for net in self.nets.values():
            for pin in net.pins:
                self.connections[pin] = net.name
        self.members = {name: list(net.pins) for name, net in self.nets.items()}

        low, high = change.layers
        self.allowed = set(tech.between(low, high))
        self.low, self.high = low, high
        self.cells = {"spare": [], "revision": []}
        for kind, entries in (("spare", change.spares), ("revision", change.revisions)):
            for pattern, where in entries:
                self.cells[kind].append(self.instance(pattern, where))

        self.edits, self.changed, self.created = [], [], []
        actions = {"break": self.do_break, "make": self.do_make, "move": self.do_move}
        for edit in change.edits:
            actions[edit[0]](*edit[1:])
        self.judge()

    # Names
    def instance(self, pattern, where):
        if "*" not in pattern:
            name = self.by_plain.get(unescape(pattern))
            if name is None:
                raise DefError(f"{where}: no instance {pattern}")
            return name
        expression = re.compile("^" + ".*".join(re.escape(part) for part in unescape(pattern).split("*")) + "$")
        found = [name for plain, name in self.by_plain.items() if expression.match(plain)]
        if len(found) != 1:
            listed = ", ".join(unescape(name) for name in found[:5])
            raise DefError(f"{where}: {pattern} matches {len(found)} instances" + (f" ({listed})" if found else ""))
        return found[0]

    def pin(self, instance_pin, where):
        instance, pin = instance_pin
        name = self.instance(instance, where)
        master = self.components[name][0]
        if pin not in self.masters.get(master, {}):
            raise DefError(f"{where}: {master} ({unescape(name)}) has no pin {pin}")
        for kind, pattern in (("spare", SPARE), ("revision", REVISION)):
            if pattern.search(unescape(name)) and name not in self.cells[kind]:
                raise DefError(f"{where}: {unescape(name)} is a {kind} cell that no '{kind}' line names")
        return (name, pin)

    def direction(self, pin):
        instance, name = pin
        if instance == "PIN":
            return "OUTPUT" if self.block_pins.get(name) == "INPUT" else "INPUT"
        return self.masters.get(self.components[instance][0], {}).get(name, "INPUT")

    def touch(self, net):
        if net not in self.changed:
            self.changed.append(net)

    # Edits
    def disconnect(self, pin, where):
        net = self.connections.pop(pin, None)
        if net is None:
            raise DefError(f"{where}: {unescape(pin[0])}/{pin[1]} is not connected")
        self.members[net].remove(pin)
        self.edits.append(("break", pin[0], pin[1], net))
        self.touch(net)

    def connect(self, pin, net, where):
        if pin in self.connections:
            raise DefError(f"{where}: {unescape(pin[0])}/{pin[1]} is still on {unescape(self.connections[pin])}; break it first")
        self.connections[pin] = net
        self.members.setdefault(net, []).append(pin)
        self.edits.append(("make", pin[0], pin[1], net))
        self.touch(net)

    def driver_net(self, driver):
        net = self.connections.get(driver)
        if net is None:
            net = f"{driver[0]}_{driver[1]}"
            if net in self.nets or net in self.created:
                raise DefError(f"a new net for {unescape(driver[0])}/{driver[1]} would take the name of net {net}")
            self.created.append(net)
            self.members[net] = [driver]
            self.connections[driver] = net
            self.edits.append(("make", driver[0], driver[1], net))
            self.touch(net)
        return net

    def loads(self, net):
        return [pin for pin in self.members.get(net, []) if self.direction(pin) not in DRIVING]

    def drivers(self, net):
        return [pin for pin in self.members.get(net, []) if self.direction(pin) in DRIVING]

    def do_break(self, pin, where):
        self.disconnect(self.pin(pin, where), where)

    def do_make(self, pin, kind, target, where):
        pin = self.pin(pin, where)
        if kind == "driver":
            net = self.driver_net(self.pin(target, where))
        else:
            net = self.net_plain.get(unescape(target)) or (target if target in self.created else None)
            if net is None:
                raise DefError(f"{where}: no net {target}")
        self.connect(pin, net, where)

    def do_move(self, source, target, where):
        source, target = self.pin(source, where), self.pin(target, where)
        if self.direction(source) not in DRIVING or self.direction(target) not in DRIVING:
            raise DefError(f"{where}: move takes two driver pins")
        old = self.connections.get(source)
        loads = self.loads(old) if old else []
        if not loads:
            raise DefError(f"{where}: {unescape(source[0])}/{source[1]} drives no load to move")
        new = self.driver_net(target)
        if new == old:
            raise DefError(f"{where}: both drivers are on net {unescape(old)}")
        for load in loads:
            self.disconnect(load, where)
            self.connect(load, new, where)

    # Result
    def judge(self):
        self.route, self.strip, self.removed = [], [], []
        via_layers = self.layout.via_layers(self.tech)
        for net in self.changed:
            drivers, loads = self.drivers(net), self.loads(net)
            if len(drivers) > 1:
                raise DefError(f"net {unescape(net)} would have {len(drivers)} drivers")
            if loads and not drivers:
                raise DefError(f"net {unescape(net)} would have loads and no driver")
            if net in self.nets:
                outside = self.nets[net].layers(via_layers) - self.allowed
                if outside:
                    layers = " ".join(sorted(outside, key=self.tech.rank))
                    raise DefError(f"net {unescape(net)} has wiring on {layers}, outside {self.low} to {self.high}: "
                                   f"routing it again would change held layers")
            if not self.members[net]:
                self.removed.append(net)
            elif loads:
                self.route.append(net)
            else:
                self.strip.append(net)

    def expected(self, net):
        return sorted(self.members.get(net, []))

    def tcl(self):
        quote = lambda text: "{" + text + "}"  # noqa: E731
        lines = [f"set eco_layers {{{self.low} {self.high}}}", "set eco_edits {"]
        for kind, instance, pin, net in self.edits:
            lines.append(f"  {{{kind} {quote(instance)} {quote(pin)} {quote(net)}}}")
        lines.append("}")
        for name, nets in (("eco_route", self.route), ("eco_strip", self.strip), ("eco_removed", self.removed),
                           ("eco_created", self.created)):
            lines.append(f"set {name} {{{' '.join(quote(net) for net in nets)}}}")
        return "\n".join(lines) + "\n"

    def summary(self):
        lines = [f"change {self.change.path}: layers {self.low} to {self.high}"]
        for kind in ("spare", "revision"):
            for name in self.cells[kind]:
                lines.append(f"  {kind:8s} {unescape(name)} ({self.components[name][0]})")
        for kind, instance, pin, net in self.edits:
            lines.append(f"  {kind:8s} {unescape(instance)}/{pin} {'from' if kind == 'break' else 'to'} {unescape(net)}")
        for label, nets in (("routed", self.route), ("stripped", self.strip), ("removed", self.removed)):
            for net in nets:
                lines.append(f"  {label:8s} {unescape(net)}: {len(self.loads(net))} loads")
        return "\n".join(lines)


# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------
def splice(plan, routed, out):
    layout = plan.layout
    scratch = routed.nets()
    replaced = {}
    via_layers = routed.via_layers(plan.tech)
    for net in plan.route + plan.strip:
        if net not in scratch:
            raise DefError(f"{routed.path}: no net {unescape(net)}")
        statement = scratch[net]
        if sorted(statement.pins) != plan.expected(net):
            raise DefError(f"{routed.path}: net {unescape(net)} has other connections than the plan")
        used = statement.layers(via_layers)
        if net in plan.strip and used:
            raise DefError(f"{routed.path}: net {unescape(net)} kept wiring although it has no load")
        if net in plan.route:
            if not used:
                raise DefError(f"{routed.path}: net {unescape(net)} was not routed")
            outside = used - plan.allowed
            if outside:
                raise DefError(f"{routed.path}: net {unescape(net)} was routed on "
                               f"{' '.join(sorted(outside, key=plan.tech.rank))}")
        replaced[net] = routed.text(statement.first, statement.last)

    # Vias of the new wiring that the start does not define
    start_vias = {tokens[1] for _, _, tokens in layout.statements("VIAS")} | set(plan.tech.vias)
    routed_vias = {tokens[1]: (first, last) for first, last, tokens in routed.statements("VIAS")}
    missing = []
    for net in plan.route:
        for kind, name in scratch[net].routing():
            if kind == "via" and name not in start_vias and name not in missing:
                if name not in routed_vias:
                    raise DefError(f"{routed.path}: via {name} has no definition")
                missing.append(name)

    lines = list(layout.lines)
    edits = []
    for net, text in replaced.items():
        if net in plan.nets:
            edits.append((plan.nets[net].first, plan.nets[net].last, text.split("\n")))
    for net in plan.removed:
        if net in plan.nets:
            edits.append((plan.nets[net].first, plan.nets[net].last, []))
    end = layout.sections["NETS"][1]
    new_nets = [replaced[net] for net in plan.created if net in replaced]
    if new_nets:
        edits.append((end, end - 1, "\n".join(new_nets).split("\n")))
    if missing:
        if not layout.has("VIAS"):
            raise DefError(f"{layout.path}: no VIAS section for the new vias")
        via_end = layout.sections["VIAS"][1]
        text = [routed.text(*routed_vias[name]) for name in missing]
        edits.append((via_end, via_end - 1, "\n".join(text).split("\n")))

    for first, last, text in sorted(edits, key=lambda edit: edit[0], reverse=True):
        lines[first:last + 1] = text

    count = len(plan.nets) + len(new_nets) - len([net for net in plan.removed if net in plan.nets])
    lines = recount(lines, "NETS", count)
    if missing:
        vias = sum(1 for _ in layout.statements("VIAS")) + len(missing)
        lines = recount(lines, "VIAS", vias)
    with open(out, "w", encoding="utf-8", errors="surrogateescape") as handle:
        handle.write("\n".join(lines))
    return missing


def recount(lines, section, count):
    for index, line in enumerate(lines):
        if line.startswith(section + " ") and line.rstrip().endswith(";"):
            lines[index] = f"{section} {count} ;"
            return lines
    raise DefError(f"no {section} section")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["plan", "splice"])
    parser.add_argument("--change", required=True, help="change file")
    parser.add_argument("--def", dest="def_file", required=True, help="start DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--routed", help="DEF of the routing session (splice)")
    parser.add_argument("--out", required=True, help="Tcl plan (plan) or patched DEF (splice)")
    arguments = parser.parse_args()

    try:
        change = Change(arguments.change)
        tech = Tech(arguments.tech_lef)
        layout = Def(arguments.def_file)
        plan = Plan(change, layout, tech, cell_pins(arguments.lef))
        if arguments.command == "plan":
            with open(arguments.out, "w", encoding="utf-8") as handle:
                handle.write(plan.tcl())
            print(plan.summary())
            return 0
        if not arguments.routed:
            parser.error("splice needs --routed")
        missing = splice(plan, Def(arguments.routed), arguments.out)
        print(f"spliced {len(plan.route)} routed, {len(plan.strip)} stripped and {len(plan.removed)} removed nets"
              f" into {arguments.out}" + (f"; vias added: {' '.join(missing)}" if missing else ""))
        return 0
    except DefError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
