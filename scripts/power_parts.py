#!/usr/bin/env python3
# ==============================================================================
# power_parts.py  -  sign-off power by part, and SRAM access rates
# ==============================================================================
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_figures import spare_cells, used_spares  # noqa: E402

REPORT_KEYS = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
               "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
               "macro_power_mw", "pad_power_mw")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER      = re.compile(r"^(DFF|SDF)")
CLOCK_GATE    = re.compile(r"^ICG")
HOLD_BUFFER   = re.compile(r"^hold[0-9]+$")
SRAM_BUFFER   = re.compile(r"^sram_clock_buffer_[0-9]+$")

# Cells that carry a clock from their input pin to their output pin
CLOCK_PASSING = {re.compile(r"^(BUF|HB|INV|CKINV)"): ("A", "Y"), CLOCK_GATE: ("CLK", "GCLK")}
SINGLE_INPUT  = re.compile(r"^(BUF|HB|INV|CKINV)")
DRIVER_PINS   = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Enable pins of each macro, and what a high level on them means
ENABLES = {
    "fakeram7_256x32":    [("ce_in", "access"), ("we_in", "write")],
    "fakeregfile_128x64": [("ren_in", "read"), ("wen_in", "write")],
}

# Enable of the port that each macro clock pin clocks
PORT_ENABLE = {
    ("fakeram7_256x32", "clk"):     "ce_in",
    ("fakeregfile_128x64", "rclk"): "ren_in",
    ("fakeregfile_128x64", "wclk"): "wen_in",
}

PART_LABELS = {
    "clock/buffers":      "clock buffers and inverters",
    "clock/gates":        "clock gates",
    "clock/sram_buffers": "SRAM clock buffers",
    "hold":               "hold buffers",
    "spares":             "spare cells and their ties",
    "registers":          "registers",
    "logic":              "rest of the logic",
    "physical":           "fillers, decaps and taps",
}

ACTIVITY = re.compile(r'^set "::so::activity\((?P<key>.+)\)" \{(?P<toggles>\S+) (?P<duty>\S+)\}$')


class PartsError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise PartsError(f"{path}: {error.strerror}") from None


# ------------------------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------------------------
def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
        figures = report["checks"]["power"]["figures"]
        values = {key: float(figures[key]["value"]) for key in (*REPORT_KEYS, "workload_ns")}
    except json.JSONDecodeError as error:
        raise PartsError(f"{path}: not JSON ({error})") from None
    except (KeyError, TypeError) as error:
        raise PartsError(f"{path}: no power figure {error}") from None
    return values


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise PartsError(f"{path}: header is not {' '.join(TABLE_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:]])
        except ValueError:
            raise PartsError(f"{path}:{number}: unparsed line '{line[:80]}'") from None
    if not rows:
        raise PartsError(f"{path}: no instances")
    return rows


def read_activity(folder):
    """Toggles per second and duty of every pin and port, by name."""
    path = folder / "activity" / "activity.tcl"
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            key = re.sub(r"\\(.)", r"\1", match["key"])
            activity[key] = (float(match["toggles"]), float(match["duty"]))
        except ValueError:
            raise PartsError(f"{path}:{number}: unparsed line '{line[:80]}'") from None
    if not activity:
        raise PartsError(f"{path}: no activity")
    return activity


def read_limits(path):
    try:
        limits = tomllib.loads(read_text(path))
        macro_mw = dict(limits["power"]["macro_mw"])
        clocks = {name: float(clock["period_ns"]) for clock in limits["timing"]["clock"]
                  if "func" in clock["modes"] for name in clock["name"] if name != "*"}
    except tomllib.TOMLDecodeError as error:
        raise PartsError(f"{path}: {error}") from None
    except (KeyError, TypeError) as error:
        raise PartsError(f"{path}: no {error} among the power and clock limits") from None
    if "clk" not in clocks:
        raise PartsError(f"{path}: no period for clk in mode func")
    return macro_mw, clocks


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxzXZ]+|\d+|//[^\n]*|\S")


def net_name(statement, start):
    """A net name and the index past it, with any bit select."""
    name = statement[start].lstrip("\\")
    if start + 3 < len(statement) and statement[start + 1] == "[" and statement[start + 3] == "]":
        return f"{name}[{statement[start + 2]}]", start + 4
    return name, start + 1


def read_netlist(path):
    """Cell and pin connections of every instance of a flat netlist."""
    statements = [[]]
    for token in TOKEN.findall(read_text(path)):
        if token == ";":
            statements.append([])
        elif token == "endmodule":
            statements[-1].append(token)
            statements.append([])
        elif not token.startswith("//"):
            statements[-1].append(token)
    if statements[-1]:
        raise PartsError(f"{path}: statement at '{' '.join(statements[-1][:6])}' never ends")
    instances = {}
    ports = set()

    for statement in statements:
        if not statement or statement == ["endmodule"]:
            continue
        word = statement[0]
        if word in ("module", "wire"):
            continue
        if word == "assign":
            raise PartsError(f"{path}: assign statements are not handled ('{' '.join(statement[:6])}')")
        if word in ("input", "output", "inout"):
            names = [token.lstrip("\\") for token in statement[1:] if re.match(r"[\\A-Za-z_]", token)]
            if statement[1] == "[":
                high, low = int(statement[2]), int(statement[4])
                names = [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]
            ports.update(names)
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise PartsError(f"{path}: unparsed statement '{' '.join(statement[:8])}'")
        cell, name = statement[0], statement[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise PartsError(f"{path}: unparsed connection of {name} at '{' '.join(statement[index:index + 4])}'")
            pin = statement[index + 1]
            index += 3
            nets = []
            while statement[index] != ")":
                if statement[index] in ("{", "}", ","):
                    index += 1
                    continue
                net, index = net_name(statement, index)
                nets.append(net)
            index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        instances[name] = (cell, pins)
    if not instances:
        raise PartsError(f"{path}: no instances")
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return instances, ports, loads


def passing_pins(cell):
    for pattern, pins in CLOCK_PASSING.items():
        if pattern.match(cell):
            return pins
    return None


def clock_tree(instances, loads, clocks, sinks):
    """Buffers, inverters and clock gates reached from the clock ports, and
    any pin the clocks reach that is neither one of theirs nor a sink."""
    tree = set()
    stray = []
    waiting = list(clocks)
    seen = set(waiting)
    while waiting:
        net = waiting.pop()
        for name, pin in loads[net]:
            if pin in DRIVER_PINS:
                continue
            cell, pins = instances[name]
            passing = passing_pins(cell)
            if passing and pin == passing[0]:
                tree.add(name)
                output = pins.get(passing[1])
                if output and output not in seen:
                    seen.add(output)
                    waiting.append(output)
            elif not (REGISTER.match(cell) and pin == "CLK") and (cell, pin) not in sinks:
                stray.append(f"{name}.{pin} ({cell})")
    return tree, stray


def driver(instances, ports, loads, net):
    pins = [(name, pin) for name, pin in loads[net] if pin in DRIVER_PINS]
    if net in ports and not pins:
        return None, net
    if len(pins) != 1:
        raise PartsError(f"net {net} has {len(pins)} drivers in the netlist")
    return pins[0]


def origin(instances, ports, loads, net):
    """What an enable comes from: a register through buffers and inverters,
    or logic, with the registers and ports of its fan-in cone."""
    steps = 0
    start = net
    while True:
        name, pin = driver(instances, ports, loads, net)
        if name is None:
            return f"port {pin}"
        cell = instances[name][0]
        if REGISTER.match(cell):
            return f"register +{steps}" if steps else "register"
        if not SINGLE_INPUT.match(cell):
            break
        net = instances[name][1]["A"]
        steps += 1

    registers, inputs = set(), set()
    waiting, seen = [start], set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        name, pin = driver(instances, ports, loads, net)
        if name is None:
            inputs.add(pin)
        elif REGISTER.match(instances[name][0]):
            registers.add(name)
        else:
            waiting += [other for other_pin, other in instances[name][1].items() if other_pin not in DRIVER_PINS]
    return f"logic, {len(registers)} reg, {len(inputs)} port"


# ------------------------------------------------------------------------------
# Liberty of the macros
# ------------------------------------------------------------------------------
# The macros' Liberty leaves the semicolon off some values statements, so it
# is optional after a complex attribute.
STATEMENT = re.compile(r"""
      (?P<open>\w+)\s*\((?P<open_args>[^)]*)\)\s*\{
    | (?P<close>\})
    | (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;?
    | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]*);
    """, re.VERBOSE)


def read_liberty(path):
    """Groups as (kind, name, attributes, children), from the library down."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.DOTALL).replace("\\\n", " ")
    root = ("file", "", {}, [])
    stack = [root]
    for match in STATEMENT.finditer(text):
        if match["open"]:
            group = (match["open"], match["open_args"].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match["close"]:
            if len(stack) == 1:
                raise PartsError(f"{path}: unbalanced braces")
            stack.pop()
        elif match["complex"]:
            stack[-1][2][match["complex"]] = match["complex_args"]
        else:
            stack[-1][2][match["simple"]] = match["value"].strip().strip('"')
    if len(stack) != 1 or len(root[3]) != 1 or root[3][0][0] != "library":
        raise PartsError(f"{path}: not one complete library")
    return root[3][0]


def energy_unit(library, path):
    """Joules per unit of internal power: the voltage unit times the load unit."""
    voltage = re.fullmatch(r"1(m?)V", library[2].get("voltage_unit", ""))
    load = re.fullmatch(r"\s*1\s*,\s*(pf|ff)\s*", library[2].get("capacitive_load_unit", ""), re.IGNORECASE)
    if not voltage or not load:
        raise PartsError(f"{path}: voltage or load unit not read")
    return (1e-3 if voltage[1] else 1.0) * (1e-12 if load[1].lower() == "pf" else 1e-15)


def clock_pin_energy(paths):
    """Energy per edge of each macro clock pin, in pJ, and any when condition."""
    pins = {}
    for path in paths:
        library = read_liberty(path)
        scale = energy_unit(library, path) / 1e-12
        for cell in (group for group in library[3] if group[0] == "cell"):
            for pin in (group for group in cell[3] if group[0] == "pin" and group[2].get("clock") == "true"):
                groups = [group for group in pin[3] if group[0] == "internal_power"]
                if not groups:
                    raise PartsError(f"{path}: clock pin {pin[1]} of {cell[1]} has no internal power")
                edges = {}
                for group in groups:
                    for table in group[3]:
                        values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?",
                                                                         table[2].get("values", ""))]
                        if not values:
                            raise PartsError(f"{path}: no values in {table[0]} of {cell[1]}.{pin[1]}")
                        edges.setdefault(table[0], []).extend(value * scale for value in values)
                if set(edges) != {"rise_power", "fall_power"}:
                    raise PartsError(f"{path}: {cell[1]}.{pin[1]} lacks a rise or fall power table")
                whens = [group[2]["when"] for group in groups if "when" in group[2]]
                pins[(cell[1], pin[1])] = (edges["rise_power"], edges["fall_power"], whens)
    if not pins:
        raise PartsError("no clock pins with internal power in the macro Liberty")
    return pins


# ------------------------------------------------------------------------------
# Parts
# ------------------------------------------------------------------------------
def free_spares(instances, ports, loads):
    """Free spares of the netlist, and the used ones with the reason. A used
    spare is part of the logic."""
    spares, strays = spare_cells((name, cell) for name, (cell, _) in instances.items())
    if strays:
        raise PartsError(f"spare {strays[0]} does not name its cluster and function")
    nets = {net: loads[net] + ([("PIN", net)] if net in ports else [])
            for name in spares for net in instances[name][1].values()}
    used = used_spares(spares, {name: instances[name][1] for name in spares}, nets,
                       lambda cell, pin: pin in DRIVER_PINS)
    return set(spares) - set(used), used


def classify(rows, instances, tree, macro_mw, spares):
    parts = defaultdict(float)
    counts = defaultdict(int)
    macros = {}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if PHYSICAL_ONLY.match(cell):
            part = "physical"
        elif name not in instances:
            raise PartsError(f"instance {name} ({cell}) of the power table is not in the netlist")
        elif instances[name][0] != cell:
            raise PartsError(f"instance {name} is {cell} in the power table and {instances[name][0]} in the netlist")
        elif cell in macro_mw:
            part = "macro"
            macros[name] = (cell, internal, switching, leakage, total)
        elif name in tree:
            part = ("clock/gates" if CLOCK_GATE.match(cell) else
                    "clock/sram_buffers" if SRAM_BUFFER.match(name) else "clock/buffers")
        elif HOLD_BUFFER.match(name):
            part = "hold"
        elif name in spares:
            part = "spares"
        elif REGISTER.match(cell):
            part = "registers"
        else:
            part = "logic"
        parts[part] += total
        counts[part] += 1
    missing = set(instances) - set(rows)
    if missing:
        raise PartsError(f"{len(missing)} netlist instances have no power, such as {sorted(missing)[0]}")
    return parts, counts, macros


def print_report(report, config, rows_out):
    print(f"Sign-off power of {config}")
    for key in REPORT_KEYS:
        print(f"  {key:24s} {report[key]:9.3f} mW")
        rows_out.append((f"report/{key}", report[key]))


def print_parts(report, rows, parts, counts, macros, fixed, spares, used, rows_out):
    """Parts of the power table as a share of power_mw; true if they add up."""
    power = report["power_mw"]
    table_sum = sum(row[4] for row in rows.values())
    print(f"\n  {'part':44s} {'cells':>6s} {'mW':>9s} {'%':>6s}")
    for name, (cell, internal, switching, leakage, total) in sorted(macros.items()):
        print(f"  {name:44s} {1:6d} {total:9.3f} {100 * total / power:6.2f}")
        rows_out.append((f"tsv/macro/{name}", total))
    for part, label in PART_LABELS.items():
        print(f"  {label:44s} {counts[part]:6d} {parts[part]:9.3f} {100 * parts[part] / power:6.2f}")
        rows_out.append((f"tsv/{part}", parts[part]))
    print(f"  {'sum of the table':44s} {len(rows):6d} {table_sum:9.3f} {100 * table_sum / power:6.2f}")
    print(f"  {'fixed macro power of the limits':44s} {len(macros):6d} {fixed:9.3f} {100 * fixed / power:6.2f}")
    print(f"  {'sum with the fixed macro power':44s} {'':6s} {table_sum + fixed:9.3f} "
          f"{100 * (table_sum + fixed) / power:6.2f}")
    rows_out += [("tsv/total", table_sum), ("limits/macro_fixed", fixed)]

    # Free spares have tied inputs, so they should draw leakage alone
    spare_rows = [row for name, row in rows.items() if name in spares]
    spare_leakage = sum(row[3] for row in spare_rows)
    spare_total = sum(row[4] for row in spare_rows)
    print(f"  {'spare cells, leakage of the part':44s} {len(spare_rows):6d} {spare_leakage:9.4f} "
          f"{100 * spare_leakage / power:6.2f}")
    rows_out.append(("tsv/spares_leakage", spare_leakage))
    if spare_total - spare_leakage > 1e-4:
        print(f"  note: spare cells draw {spare_total - spare_leakage:.4f} mW beside leakage")
    print(f"  {'used spare cells, in the other parts':44s} {len(used):6d}")
    for name in sorted(used)[:10]:
        print(f"    {name} ({rows[name][0] if name in rows else 'no power'}): {used[name]}")
    if len(used) > 10:
        print(f"    {len(used) - 10} more")

    groups = sum(report[key] for key in REPORT_KEYS[4:])
    clock = sum(parts[part] for part in PART_LABELS if part.startswith("clock/"))
    differences = [
        ("power_mw - (table + fixed macro power)", power - table_sum - fixed),
        ("internal + switching + leakage - table", sum(report[key] for key in REPORT_KEYS[1:4]) - table_sum),
        ("groups of the report - power_mw", groups - power),
        ("macro_power_mw - (macros + fixed)",
         report["macro_power_mw"] - sum(row[4] for row in macros.values()) - fixed),
        ("clock_power_mw - clock tree", report["clock_power_mw"] - clock),
        ("sequential_power_mw - registers", report["sequential_power_mw"] - parts["registers"]),
        ("combinational_power_mw - (hold + logic + spares)",
         report["combinational_power_mw"] - parts["hold"] - parts["logic"] - parts["spares"]),
    ]
    print()
    for label, difference in differences:
        print(f"  {label:44s} {difference:+9.4f} mW")
    return abs(differences[0][1]) < 1e-3


def print_access(netlist, activity, macros, energies, period_ns):
    instances, ports, loads = netlist
    print(f"\nMacro pins on the workload, clk at {period_ns} ns")
    print(f"  {'instance':44s} {'pin':7s} {'toggles/s':>10s} {'duty':>7s} {'per cycle':>9s}  {'source':24s} net")
    rates = {}
    for name, (cell, *_) in sorted(macros.items()):
        pins = [(pin, "clock") for cell_name, pin in energies if cell_name == cell] + ENABLES[cell]
        for pin, meaning in pins:
            net = instances[name][1].get(pin)
            if net is None:
                raise PartsError(f"{name} has no net on {pin} in the netlist")
            key = f"{name}.{pin}"
            if key not in activity:
                raise PartsError(f"no activity for {key}")
            source, source_pin = driver(instances, ports, loads, net)
            source_key = source_pin if source is None else f"{source}.{source_pin}"
            if activity.get(source_key) != activity[key]:
                raise PartsError(f"activity of {key} differs from that of its driver {source_key}")
            toggles, duty = activity[key]
            per_cycle = toggles * period_ns * 1e-9 if meaning == "clock" else duty
            rates[(name, pin if meaning == "clock" else meaning)] = per_cycle
            start = origin(instances, ports, loads, net)
            print(f"  {name:44s} {pin:7s} {toggles:10.4g} {duty:7.4f} {per_cycle:9.4f}  {start:24s} {net}")

    print(f"\n  {'per cycle':44s} {'reads':>7s} {'writes':>7s} {'clock edges':>11s}")
    for name, (cell, *_) in sorted(macros.items()):
        writes = rates[(name, "write")]
        reads = rates[(name, "access")] - writes if (name, "access") in rates else rates[(name, "read")]
        edges = min(rates[(name, pin)] for cell_name, pin in energies if cell_name == cell)
        print(f"  {name:44s} {reads:7.4f} {writes:7.4f} {edges:11.3f}")


def print_clock_pins(activity, macros, energies, power, period_ns, rows_out):
    print("\nMacro clock pins, Liberty energy per edge times the simulated toggles")
    for (cell, pin), (rise, fall, whens) in sorted(energies.items()):
        condition = "when " + " / ".join(whens) if whens else "no when condition"
        print(f"  {cell}.{pin}: rise {min(rise):.3f} to {max(rise):.3f} pJ, "
              f"fall {min(fall):.3f} to {max(fall):.3f} pJ, {condition}")
    print(f"\n  {'mW':44s} {'pins':>7s} {'idle':>7s} {'internal':>9s}")
    total = idle = 0.0
    count = 0
    for name, (cell, internal, *_) in sorted(macros.items()):
        share = share_idle = 0.0
        for (cell_name, pin), (rise, fall, whens) in energies.items():
            if cell_name != cell:
                continue
            if (cell, pin) not in PORT_ENABLE:
                raise PartsError(f"no enable is known for the port that {cell}.{pin} clocks")
            per_edge_pj = (sum(rise) / len(rise) + sum(fall) / len(fall)) / 2
            pin_mw = activity[f"{name}.{pin}"][0] * per_edge_pj * 1e-9
            share += pin_mw
            # Pulses beyond the accesses, whether the clock runs free or is gated
            pulses = activity[f"{name}.{pin}"][0] / 2
            accesses = activity[f"{name}.{PORT_ENABLE[(cell, pin)]}"][1] / (period_ns * 1e-9)
            share_idle += pin_mw * max(0.0, 1 - accesses / pulses) if pulses else 0.0
            count += 1
        total += share
        idle += share_idle
        print(f"  {name:44s} {share:7.3f} {share_idle:7.3f} {internal:9.3f}")
    internal = sum(row[1] for row in macros.values())
    print(f"  {f'{count} clock pins':44s} {total:7.3f} {idle:7.3f} {internal:9.3f}")
    print(f"  clock pins {100 * total / power:.1f}% of power_mw ({power:.2f} mW), "
          f"{idle:.2f} mW of them in cycles with the port not enabled")
    rows_out += [("liberty/macro_clock_pins", total), ("liberty/macro_clock_pins_idle", idle)]


def check_line_buffer(folder, activity, macros, workload_ns, period_ns):
    """Line-buffer writes and reads from the duties against the testbench count."""
    path = folder / "activity" / "run.log"
    counted = re.search(r"^line buffer: (\d+) writes and (\d+) reads", read_text(path), re.MULTILINE)
    if not counted:
        raise PartsError(f"{path}: no line-buffer count")
    cycles = workload_ns / period_ns
    banks = [name for name, row in macros.items() if row[0] == "fakeram7_256x32"]
    writes = sum(activity[f"{name}.we_in"][1] for name in banks) * cycles
    reads = sum(activity[f"{name}.ce_in"][1] - activity[f"{name}.we_in"][1] for name in banks) * cycles
    print(f"\nLine buffer over {cycles:.1f} cycles: the duties give {writes:.1f} writes and {reads:.1f} reads, "
          f"the testbench counted {counted[1]} and {counted[2]}")
    return abs(writes - int(counted[1])) < 1 and abs(reads - int(counted[2])) < 1


def analyse(args):
    report = read_report(args.signoff)
    rows = read_instances(args.signoff)
    activity = read_activity(args.signoff)
    macro_mw, clocks = read_limits(args.limits)
    netlist = read_netlist(args.netlist)
    liberty = args.liberty or sorted((args.signoff / "power").glob("macro*.lib"))
    if not liberty:
        raise PartsError(f"no macro Liberty given, and none in {args.signoff / 'power'}")
    energies = clock_pin_energy(liberty)
    rows_out = []

    print_report(report, args.config, rows_out)
    tree, stray = clock_tree(netlist[0], netlist[2], clocks, set(energies))
    if stray:
        raise PartsError(f"the clocks reach {len(stray)} pins that take no clock, such as {stray[0]}")
    spares, used = free_spares(*netlist)
    parts, counts, macros = classify(rows, netlist[0], tree, macro_mw, spares)
    if parts["physical"] != 0.0:
        raise PartsError(f"fillers, decaps and taps draw {parts['physical']:.6f} mW, not zero")
    fixed = sum(macro_mw[cell] for cell, *_ in macros.values())
    adds_up = print_parts(report, rows, parts, counts, macros, fixed, spares, used, rows_out)
    print_access(netlist, activity, macros, energies, clocks["clk"])
    print_clock_pins(activity, macros, energies, report["power_mw"], clocks["clk"], rows_out)
    counts_agree = check_line_buffer(args.signoff, activity, macros, report["workload_ns"], clocks["clk"])

    if not adds_up:
        print("FAIL: the parts and the fixed macro power do not add up to power_mw")
    if not counts_agree:
        print("FAIL: the line-buffer duties disagree with the testbench count")
    if adds_up and counts_agree and args.csv:
        new = not args.csv.exists() or args.csv.stat().st_size == 0
        with open(args.csv, "a", newline="") as handle:
            writer = csv.writer(handle)
            if new:
                writer.writerow(["config", "part", "mW"])
            writer.writerows((args.config, part, f"{value:.4f}") for part, value in rows_out)
        print(f"{len(rows_out)} rows added to {args.csv}")
    return adds_up and counts_agree


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Sign-off power of ctb by part, and SRAM access rates")
    parser.add_argument("signoff", type=Path, help="output folder of one whole sign-off run")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of the same layout")
    parser.add_argument("--limits", type=Path, required=True, help="sign-off limits with power.macro_mw")
    parser.add_argument("--config", required=True, help="configuration name for the CSV rows")
    parser.add_argument("--liberty", type=Path, action="append",
                        help="macro Liberty; the sign-off folder's power/macro*.lib if not given")
    parser.add_argument("--csv", type=Path, help="CSV of config, part and mW, added to")
    args = parser.parse_args()
    try:
        passed = analyse(args)
    except (PartsError, OSError) as error:
        print(f"FAIL: {error}")
        passed = False
    print(f"power parts of {args.config}: {'pass' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
