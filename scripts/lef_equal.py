#!/usr/bin/env python3
# ==============================================================================
# lef_equal.py  -  two abstracts equal pin by pin
# ==============================================================================
"""Compare two LEF abstracts of one block: the same macro header, the same
pins with the same shapes, and the same obstructions, in any pin order.
Comments are left out. Exits 1 on any difference."""

import argparse
import sys


def blocks(path):
    """(header lines, {pin: lines}, obstruction lines) of the file's macro."""
    try:
        lines = [line.split("#", 1)[0].rstrip() for line in open(path, encoding="utf-8")]
    except OSError as error:
        raise SystemExit(f"FAIL: {path}: {error.strerror}")
    header, pins, obstructions = [], {}, []
    current, name, macros = None, None, 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        if current is None and words[0] == "PIN" and len(words) == 2:
            name, current = words[1], []
            if name in pins:
                raise SystemExit(f"FAIL: {path}: pin {name} given twice")
            continue
        if current is not None and words == ["END", name]:
            pins[name], current = current, None
            continue
        if current is None and words == ["OBS"]:
            current, name = obstructions, None
            continue
        if current is obstructions and words == ["END"]:
            current = None
            continue
        (current if current is not None else header).append(" ".join(words))
    if macros != 1 or not pins:
        raise SystemExit(f"FAIL: {path}: {macros} macros and {len(pins)} pins, not one macro with pins")
    return header, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    header_a, pins_a, obstructions_a = blocks(arguments.first)
    header_b, pins_b, obstructions_b = blocks(arguments.second)
    differences = []
    if header_a != header_b:
        differences.append("the macro headers differ")
    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_b or pin not in pins_a:
            differences.append(f"pin {pin} is only in {arguments.first if pin in pins_a else arguments.second}")
        elif pins_a[pin] != pins_b[pin]:
            differences.append(f"pin {pin} differs")
    if obstructions_a != obstructions_b:
        differences.append("the obstructions differ")
    for difference in differences[:20]:
        print(f"FAIL: {difference}")
    if differences:
        print(f"FAIL: {len(differences)} differences between {arguments.first} and {arguments.second}")
        return 1
    print(f"abstracts equal: {len(pins_a)} pins, {len(obstructions_a)} obstruction lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
