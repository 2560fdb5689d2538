#!/usr/bin/env python3
# =============================================================================
# def_pins.py  -  outline and pins of a DEF, as a small DEF
# =============================================================================
"""Write the header, DIEAREA and PINS section of a DEF file as a DEF of its
own, so that a release's pins can be kept and compared with
scripts/pin_compare.py."""

import argparse
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def extract(path, note):
    lines = [f"# {note}\n"] if note else []
    found = set()
    in_pins = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if in_pins:
                lines.append(line)
                if word == "END" and line.split()[1:2] == ["PINS"]:
                    in_pins = False
                    found.add("PINS")
            elif word in HEADER:
                lines.append(line)
                found.add(word)
            elif word == "PINS":
                lines.append(line)
                in_pins = True
    missing = [name for name in HEADER + ("PINS",) if name not in found]
    if in_pins:
        missing.append("END PINS")
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    lines.append("END DESIGN\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--note", default="", help="comment line at the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = extract(args.def_file, args.note)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.writelines(lines)
    print(f"{args.out}: {sum(1 for line in lines if line.lstrip().startswith('- '))} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
