#!/usr/bin/env python3
# =============================================================================
# run_cases.py  -  pin comparison cases with all four edges held
# =============================================================================
"""Run pin_compare.py on edited copies of first.def and second.def.

first.def has pins on all four edges. second.def is first.def with the east
edge moved 1.2 um west, which the default comparison accepts and --same must
not. Each case edits the file that first.def is compared with, using regular
expressions, and names the exit status and the texts that the comparison must
give.
"""

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
FAULT = os.path.join(ROOT, "tests", "faults", "move_pin.py")

NOT_PORT = r"(?:(?!\n    - )[\s\S])*?"


def on_pin(name, old, new):
    """Edit that replaces the first OLD inside pin NAME."""
    return (r"(\n    - " + re.escape(name) + " " + NOT_PORT + ")" + old, r"\g<1>" + new)


def missing(name):
    return [(r"PINS 10", "PINS 9"), (r"\n    - " + re.escape(name) + " " + NOT_PORT + ";", "")]


def extra(name, layer, rectangle, x, y):
    pin = (f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
           f"      + PORT\n"
           f"        + LAYER {layer} {rectangle}\n"
           f"        + FIXED ( {x} {y} ) N ;\n")
    return [(r"PINS 10", "PINS 11"), (r"END PINS", pin + "END PINS")]


VERTICAL = "( -12 -42 ) ( 12 42 )"
HORIZONTAL = "( -42 -12 ) ( 42 12 )"

# name, options, second file, its edits, exit status, expected texts
CASES = [
    ("same clean",        ["--same"], "first.def", [], 0, "PASS: 10 pins agree"),

    # north
    ("north x",           ["--same"], "first.def", [(r"\( 6000 11958 \)", "( 6480 11958 )")],
                          1, "n[0] north placement (6.000 11.958) (6.480 11.958)"),
    ("north y",           ["--same"], "first.def", [(r"\( 6000 11958 \)", "( 6000 11478 )")],
                          1, "n[0] north edge north interior"),
    ("north layer",       ["--same"], "first.def", [on_pin("n[0]", "M5", "M7")], 1, "n[0] north layer"),
    ("north shape",       ["--same"], "first.def", [on_pin("n[0]", r"\( 12 42 \)", "( 18 42 )")],
                          1, "n[0] north shape"),
    ("north orient",      ["--same"], "first.def", [(r"\( 6384 11958 \) N", "( 6384 11958 ) FN")],
                          1, "n[1] north orientation N FN"),
    ("north missing",     ["--same"], "first.def", missing("n[1]"), 1, "n[1] north missing present missing"),
    ("north extra",       ["--same"], "first.def", extra("n[2]", "M5", VERTICAL, 6768, 11958),
                          1, "n[2] north missing missing present"),

    # south
    ("south x",           ["--same"], "first.def", [(r"\( 12000 42 \)", "( 11616 42 )")],
                          1, "clk south placement (12.000 0.042) (11.616 0.042)"),
    ("south y",           ["--same"], "first.def", [(r"\( 12000 42 \)", "( 12000 522 )")],
                          1, "clk south edge south interior"),
    ("south layer",       ["--same"], "first.def", [on_pin("clk", "M5", "M3")], 1, "clk south layer"),
    ("south shape",       ["--same"], "first.def", [on_pin("rst_n", r"\( -12 -42 \) \( 12 42 \)", "( -18 -42 ) ( 18 42 )")],
                          1, "rst_n south shape"),
    ("south missing",     ["--same"], "first.def", missing("rst_n"), 1, "rst_n south missing present missing"),
    ("south extra",       ["--same"], "first.def", extra("test", "M5", VERTICAL, 12768, 42),
                          1, "test south missing missing present"),

    # west
    ("west x",            ["--same"], "first.def", [(r"\( 42 3000 \)", "( 522 3000 )")],
                          1, "w[0] west edge west interior"),
    ("west y",            ["--same"], "first.def", [(r"\( 42 3000 \)", "( 42 2520 )")],
                          1, "w[0] west placement (0.042 3.000) (0.042 2.520)"),
    ("west layer",        ["--same"], "first.def", [on_pin("w[1]", "M4", "M6")], 1, "w[1] west layer"),
    ("west shape",        ["--same"], "first.def", [on_pin("w[1]", r"\( 42 12 \)", "( 42 18 )")],
                          1, "w[1] west shape"),
    ("west missing",      ["--same"], "first.def", missing("w[0]"), 1, "w[0] west missing present missing"),
    ("west extra",        ["--same"], "first.def", extra("w[2]", "M4", HORIZONTAL, 42, 3960),
                          1, "w[2] west missing missing present"),

    # east
    ("east x",            ["--same"], "first.def", [(r"\( 23958 3000 \)", "( 23478 3000 )")],
                          1, "e[0] east edge east interior"),
    ("east x past edge",  ["--same"], "first.def", [(r"\( 23958 3000 \)", "( 23966 3000 )")],
                          1, ("e[0] east outside die no yes", "e[0] east placement (23.958 3.000) (23.966 3.000)")),
    ("east y",            ["--same"], "first.def", [(r"\( 23958 3000 \)", "( 23958 3048 )")],
                          1, "e[0] east placement (23.958 3.000) (23.958 3.048)"),
    ("east layer",        ["--same"], "first.def", [on_pin("e[2]", "M6", "M7")], 1, "e[2] east layer"),
    ("east shape",        ["--same"], "first.def", [on_pin("e[1]", r"\( -42 -12 \)", "( -42 -18 )")],
                          1, "e[1] east shape"),
    ("east missing",      ["--same"], "first.def", missing("e[1]"), 1, "e[1] east missing present missing"),
    ("east extra",        ["--same"], "first.def", extra("e[3]", "M4", HORIZONTAL, 23958, 3960),
                          1, "e[3] east missing missing present"),
    ("east port lost",    ["--same"], "first.def",
                          [(r" N\n      \+ PORT\n\s+\+ LAYER M6" + NOT_PORT + ";", " N ;")],
                          1, ("e[2] east port missing", "FAIL: 1 difference in 1 pin")),
    ("east swapped",      ["--same"], "first.def",
                          [(r"23958 3000", "SWAP"), (r"23958 3480", "23958 3000"), (r"SWAP", "23958 3480")],
                          1, "FAIL: 2 differences in 2 pins"),

    # second revision
    ("revision",          [], "second.def", [], 0, "PASS: 10 pins agree"),
    ("revision east y",   [], "second.def", [(r"\( 22758 3000 \)", "( 22758 3048 )")], 1, "e[0] east y"),
    ("revision west y",   [], "second.def", [(r"\( 42 3000 \)", "( 42 2520 )")],
                          1, "w[0] west placement (0.042 3.000) (0.042 2.520)"),
    ("revision held",     ["--same"], "second.def", [],
                          1, ("e[2] east placement (23.958 6.480) (22.758 6.480)", "FAIL: 4 differences in 3 pins")),
    ("same unreadable",   ["--same"], "first.def", [(r"\( 42 3000 \)", "( 42 3k00 )")],
                          1, ("expected a number, found '3k00'", "FAIL: pins not compared")),
]


def edited(source, edits, target):
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, count=1)
        if count == 0:
            raise SystemExit(f"case error: '{pattern}' matches nothing in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def check(name, command, status, expected):
    """Run one step, print its result and return 1 if it failed."""
    texts = (expected,) if isinstance(expected, str) else expected
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode == status and all(squeeze(text) in squeeze(output) for text in texts):
        print(f"pass  {name}")
        return 0
    wanted = "' and '".join(texts)
    print(f"FAIL  {name}: wanted exit {status} and '{wanted}', got exit {result.returncode}")
    print("      " + output.strip().replace("\n", "\n      "))
    return 1


def squeeze(text):
    return re.sub(r" +", " ", text)


def main():
    compare = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "scripts", "pin_compare.py")
    first = os.path.join(HERE, "first.def")
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, options, source, edits, status, expected in CASES:
            second = edited(os.path.join(HERE, source), edits, os.path.join(folder, source))
            failures += check(name, [sys.executable, compare, *options, first, second], status, expected)

        # Planted fault
        copy = edited(first, [], os.path.join(folder, "fault.def"))
        steps = [
            ("fault moves east pin", [sys.executable, FAULT, copy, "--axis", "x", "--pin", "e[0]"], 0,
                                     "moved e[0] on the east edge from (23.958 3.000) to (23.478 3.000) um"),
            ("fault caught",         [sys.executable, compare, "--same", first, copy], 1,
                                     ("e[0] east edge east interior", "FAIL: 1 difference in 1 pin")),
            ("fault caught default", [sys.executable, compare, first, copy], 1,
                                     ("e[0] east edge east interior", "FAIL: 1 difference in 1 pin")),
            ("fault west pin in x",  [sys.executable, FAULT, copy, "--axis", "x", "--pin", "w[0]"], 1,
                                     "pin w[0] is not on the east edge"),
            ("fault default pin",    [sys.executable, FAULT, copy, "--axis", "x"], 1, "no pin bin_bypass[0]"),
            ("fault west pin in y",  [sys.executable, FAULT, copy, "--pin", "w[0]"], 0,
                                     "moved w[0] on the west edge from (0.042 3.000) to (0.042 2.520) um"),
            ("fault both caught",    [sys.executable, compare, "--same", first, copy], 1,
                                     ("w[0] west placement (0.042 3.000) (0.042 2.520)",
                                      "FAIL: 2 differences in 2 pins")),
        ]
        for name, command, status, expected in steps:
            failures += check(name, command, status, expected)

    total = len(CASES) + len(steps)
    print(f"{total - failures} of {total} cases pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
