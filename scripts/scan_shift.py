#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  -  scan chain trace and shift simulation
# =============================================================================
"""Trace every scan chain of a routed netlist and shift patterns through it."""

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FLOP_PREFIX = "SDFH"
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FLAVOURS = ("L", "SL")
TEMPLATE = Path(__file__).with_name("scan_tb.sv.in")


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------
def read_chains(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"chain file {path}: {error.strerror}")

    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split(None, 4)
        if len(fields) < 4 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            raise InputError(f"chain file {path}, line {number}: not 'chain N CLOCK LENGTH {{flop}} ...'")
        flops = [re.sub(r"\\([\[\]])", r"\1", name) for name in re.findall(r"\{([^}]*)\}", line)]
        chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]), "flops": flops})

    if not chains:
        raise InputError(f"chain file {path}: no chains")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise InputError(f"chain file {path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"netlist {path}: {getattr(error, 'strerror', None) or error}")

    header = re.search(r"\bmodule\s+ctb\b(.*?)\bendmodule\b", text, re.S)
    if not header:
        raise InputError(f"netlist {path}: no module ctb")
    body = header.group(1)

    ports = {}
    for direction, high, name in re.findall(r"\b(input|output)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", body):
        ports[name] = (direction, int(high) + 1 if high else 1)

    # Each pin's net, and the loads of every net
    cells = {}
    loads = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
    for text_part in body.split(";"):
        match = statement.match(text_part)
        if not match or match.group(1) in ("input", "output", "wire", "assign"):
            continue
        cell, instance = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in connection.findall(match.group(3)) if net}
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((instance, pin))
    return ports, cells, loads


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------
def endpoints(net, cells, loads):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        net, inversions = pending.pop()
        if net.startswith("scan_out["):
            found.append((net, inversions))
        for instance, pin in loads.get(net, []):
            cell, pins = cells[instance]
            if cell.startswith(FLOP_PREFIX) and pin == "SI":
                found.append((instance, inversions))
                continue
            if pin != "A" or "Y" not in pins:
                continue
            if cell.startswith(BUFFER_PREFIXES):
                step = 0
            elif cell.startswith(INVERTER_PREFIXES):
                step = 1
            else:
                continue
            if pins["Y"] not in seen:
                seen.add(pins["Y"])
                pending.append((pins["Y"], inversions + step))
    return found


def trace(chain, cells, loads):
    """Walk one chain as listed and count the inverters between its stages."""
    index = chain["index"]
    stages = [f"scan_in[{index}]"] + chain["flops"] + [f"scan_out[{index}]"]
    faults = []
    inverters = 0

    for flop in chain["flops"]:
        if flop not in cells:
            faults.append(f"{flop} not in netlist")
        elif not cells[flop][0].startswith(FLOP_PREFIX):
            faults.append(f"{flop} is a {cells[flop][0]}")
    if faults:
        return inverters, faults

    for source, target in zip(stages, stages[1:]):
        net = source if source.startswith("scan_in[") else cells[source][1].get("QN")
        reached = dict(endpoints(net, cells, loads)) if net else {}
        if target in reached:
            inverters += reached.pop(target)
        else:
            faults.append(f"{target} not reached from {source}")
        for other in reached:
            faults.append(f"{source} also reaches {other}")
        if len(faults) > 3:
            break
    return inverters, faults


# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
def cell_models(cell_dir, work):
    """Kit models for RVT as they lie, and run-time copies renamed for L and SL."""
    originals = sorted(Path(cell_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not originals:
        raise InputError(f"no RVT cell models in {cell_dir}")
    models = [str(path) for path in originals]
    (work / "cells").mkdir(exist_ok=True)
    for flavour in FLAVOURS:
        for path in originals:
            copy = work / "cells" / path.name.replace("_RVT_", f"_{flavour}VT_")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", path.read_text()))
            models.append(str(copy))
    return models


def write_bench(chains, polarities, work, margin, seed):
    longest = max(chain["length"] for chain in chains)
    load = longest + margin
    cycles = 3 * load + longest

    # Zeros, ones, a random load, then zeros to unload it
    generator = random.Random(seed)
    stream = []
    for cycle in range(cycles):
        phase = cycle // load
        if phase == 2:
            stream.append(generator.getrandbits(len(chains)))
        else:
            stream.append((1 << len(chains)) - 1 if phase == 1 else 0)
    width = len(chains)
    (work / "stimulus.mem").write_text("".join(f"{word:0{width}b}\n" for word in stream))

    values = {
        "CHAINS": str(len(chains)),
        "LOAD": str(load),
        "CYCLES": str(cycles),
        "LENGTHS": ", ".join(str(chain["length"]) for chain in chains),
        "POLARITIES": ", ".join(str(polarity) for polarity in polarities),
        "CLOCKS": ", ".join(f'"{chain["clock"]}"' for chain in chains),
        "STIMULUS": str(work / "stimulus.mem"),
    }
    bench = re.sub(r"@(\w+)@", lambda match: values[match.group(1)], TEMPLATE.read_text())
    (work / "scan_tb.sv").write_text(bench)
    return cycles


def simulate(command, work):
    log = work / "simulation.log"
    with open(log, "w") as output:
        status = subprocess.call(f"{command} {work / 'files.f'}", shell=True, cwd=work,
                                 stdout=output, stderr=subprocess.STDOUT)
    results = {}
    verdict = None
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) > 3 and fields[0] == "SHIFT" and fields[1].isdigit():
            results[int(fields[1])] = fields
        elif line.strip() in ("SHIFT PASS", "SHIFT FAIL"):
            verdict = line.strip()
    return status, results, verdict, log


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="lines of: chain N CLOCK LENGTH {flop} {flop} ...")
    parser.add_argument("--cells", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--macros", nargs="*", default=[], help="Verilog models of the SRAM macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its last argument")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Inputs are copied first because the flow may rewrite them during a run.
    try:
        for source in (args.netlist, args.chains):
            if not Path(source).is_file():
                raise InputError(f"{source}: no such file")
            shutil.copy(source, work)
        netlist = work / Path(args.netlist).name
        chains = read_chains(work / Path(args.chains).name)
        ports, cells, loads = read_netlist(netlist)
        for port in ("scan_in", "scan_out"):
            if ports.get(port, (None, 0))[1] != len(chains):
                raise InputError(f"{port} has {ports.get(port, (None, 0))[1]} bits, the chain file {len(chains)} chains")
        models = cell_models(args.cells, work) + [str(Path(path).resolve()) for path in args.macros]
    except InputError as error:
        print(f"error: {error}")
        print("SCAN FAIL")
        return 1

    # Expected inversions: one a flop, plus every inverter on the path
    static = []
    for chain in chains:
        inverters, faults = trace(chain, cells, loads)
        if len(chain["flops"]) != chain["length"]:
            faults.insert(0, f"{len(chain['flops'])} flops listed")
        static.append((chain["length"] + inverters, faults))
    polarities = [inversions % 2 for inversions, _ in static]

    cycles = write_bench(chains, polarities, work, args.margin, args.seed)
    (work / "files.f").write_text("\n".join(models + [str(netlist), str(work / "scan_tb.sv")]) + "\n")
    status, results, verdict, log = simulate(args.simulator, work)

    # One line a chain
    passed = status == 0 and verdict == "SHIFT PASS"
    for chain, (inversions, faults) in zip(chains, static):
        fields = results.get(chain["index"])
        if fields:
            measured, polarity, unknown, zeros, ones, randoms, shift = (fields[i] for i in (6, 8, 10, 12, 14, 16, 17))
            outcome = (f"measured {measured:>4}  polarity {polarity}  unknown {unknown:>4}  "
                       f"mismatches {zeros}/{ones}/{randoms}")
        else:
            shift, outcome = "FAIL", "no result from the simulation"
        chain_passed = shift == "pass" and not faults
        passed = passed and chain_passed
        print(f"chain {chain['index']:2}  {chain['clock']:<8}  length {chain['length']:4}  "
              f"inversions {inversions:4}  {outcome}  {'pass' if chain_passed else 'FAIL'}")
        for fault in faults[:4]:
            print(f"    trace: {fault}")

    if status != 0 or verdict is None:
        print(f"simulation ended with status {status}, see {log}")
    print(f"{len(chains)} chains, {cycles} shift cycles, {time.time() - start:.0f} s")
    print("SCAN PASS" if passed else "SCAN FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
