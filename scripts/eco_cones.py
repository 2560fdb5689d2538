#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py  -  terms of one netlist found again in another
# ==============================================================================
"""Find the nets of a new netlist that carry the function of named nets of an
old one, over flop outputs, macro outputs and ports.

Synthesis names most nets anew with every RTL change, so a change description
written against one netlist names terms that may not exist, or mean another
thing, in the next. Each net is given a signature: its value under the same
random values of every flop, clock gate, macro and port, which keep their
names across netlists. Nets of equal signature compute the same function of
those inputs; nets of complementary signature its inverse.

    eco_cones.py --old OLD.v --new NEW.v --liberty LIB... \
        [--description OLD.txt --out NEW.txt] [TERM...]

A term is INSTANCE/PIN. An output pin names the net that the pin drives, an
input pin the net that it reads, matched by a new instance of the same output
function that reads a net of the same signature on one pin. A term keeps its
name where that name matches, and otherwise takes its one match. A term with
no match, or with several, fails the run, and no description is written.
The signatures are values under 16384 random patterns, so a net that is
constant over them is reported and fails too.
"""
import argparse
import gzip
import hashlib
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def read_liberty(paths):
    """Cell name -> (output functions {pin: expression}, input pins, sequential)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            functions = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                cursor = pin_start
                while depth and cursor < len(body):
                    if body[cursor] == "{":
                        depth += 1
                    elif body[cursor] == "}":
                        depth -= 1
                    cursor += 1
                pin_body = body[pin_start:cursor]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    functions[pin.group(1)] = function.group(1) if function else None
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cells[name] = (functions, inputs, sequential)
    return cells


def compile_function(expression):
    """A Liberty function as a Python expression over a dict of pin words.

    Precedence: complement, then AND (* or juxtaposition), XOR, OR."""
    tokens = re.findall(r"\w+|[!*+^()&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {expression!r}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(f"({conjunction()})")
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    source = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {expression!r}")
    return compile(source, expression, "eval")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def read_netlist(path):
    """Instances {name: (cell, {pin: net})}, input ports, assigns {lhs: rhs}."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = []
    for match in re.finditer(r"\binput\s+(\[[^\]]+\]\s*)?([^;]+);", text):
        width, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.append(f"{name}[{bit}]")
            else:
                inputs.append(name)
    assigns = {}
    for match in re.finditer(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text):
        assigns[clean(match.group(1))] = clean(match.group(2))
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(name)] = (cell, pins)
    return instances, inputs, assigns


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------
def word(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Netlist:
    def __init__(self, path, cells):
        self.instances, inputs, assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.readers = {}
        for name, (cell, pins) in self.instances.items():
            functions, cell_inputs, _ = cells.get(cell, ({}, [], True))
            for pin, net in pins.items():
                if pin in functions:
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))
        self.assigns = assigns
        self.values = {}
        for port in inputs:
            self.values[port] = word("port:" + port)
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK
        self.compiled = {}

    def value(self, net):
        """Signature of a net, by an explicit stack to avoid deep recursion."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in self.assigns:
                source = self.assigns[top]
                if source in self.values:
                    self.values[top] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if top not in self.driver:
                self.values[top] = word("floating:" + top)
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell, pins = self.instances[name]
            functions, cell_inputs, sequential = self.cells.get(cell, ({}, [], True))
            expression = functions.get(pin)
            if sequential or expression is None:
                self.values[top] = word(f"cut:{name}/{pin}")
                stack.pop()
                continue
            missing = [pins[p] for p in cell_inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(expression)
            words = {p: self.values[pins[p]] if p in pins else 0 for p in cell_inputs}
            self.values[top] = eval(self.compiled[key], {"MASK": MASK}, {"v": words}) & MASK
            stack.pop()
        return self.values[net]

    def pin_net(self, term):
        name, pin = term.rsplit("/", 1)
        if name not in self.instances:
            raise KeyError(f"no instance {name}")
        cell, pins = self.instances[name]
        if pin not in pins:
            raise KeyError(f"{name} ({cell}) has no pin {pin}")
        functions = self.cells.get(cell, ({}, [], True))[0]
        return pins[pin], pin in functions

    def every_output(self):
        for net, (name, pin) in self.driver.items():
            yield f"{name}/{pin}", net, self.value(net)


def find(old, new, table, term):
    """Candidates in the new netlist for one term: (kind, names)."""
    net, is_output = old.pin_net(term)
    value = old.value(net)
    if value in (0, MASK):
        return "constant", []
    if is_output:
        return "driver", table.get(value, [])
    name = term.rsplit("/", 1)[0]
    cell, pins = old.instances[name]
    out_pins = [p for p in pins if p in old.cells.get(cell, ({}, [], True))[0]]
    out_value = old.value(pins[out_pins[0]]) if out_pins else None
    loads = []
    for candidate in table.get(out_value, []):
        candidate_name = candidate.rsplit("/", 1)[0]
        for pin, pin_net in new.instances[candidate_name][1].items():
            if pin not in out_pins and new.value(pin_net) == value:
                loads.append(f"{candidate_name}/{pin}")
    return "load", loads




def description_terms(text):
    terms = set(re.findall(r"(?:driver|load):([^\s]+/\w+)", text))
    terms |= set(re.findall(r"^rewire\s+(\S+/\w+)", text, re.M))
    return sorted(terms)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--description", help="change description whose terms are mapped")
    parser.add_argument("--out", help="the description with the new terms")
    parser.add_argument("terms", nargs="*")
    args = parser.parse_args(argv)
    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    table = {}
    for term, net, value in new.every_output():
        table.setdefault(value, []).append(term)
    text = open(args.description).read() if args.description else ""
    terms = args.terms + description_terms(text)
    status = 0
    mapping = {}
    for term in terms:
        kind, names = find(old, new, table, term)
        if term in names:
            choice = term
        elif len(names) == 1:
            choice = names[0]
        else:
            choice = None
            status = 1
        mapping[term] = choice
        shown = " ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
        print(f"{'keep ' if choice == term else 'map  ' if choice else 'FAIL '}{term} -> {choice or '-'}"
              f"  ({kind}: {shown or 'none'})")
    if args.out and status == 0:
        def substitute(match):
            return match.group(1) + mapping.get(match.group(2), match.group(2))
        text = re.sub(r"((?:driver|load):)([^\s]+/\w+)", substitute, text)
        text = re.sub(r"^(rewire\s+)(\S+/\w+)", substitute, text, flags=re.M)
        with open(args.out, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
