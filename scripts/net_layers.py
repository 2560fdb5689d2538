#!/usr/bin/env python3
# =============================================================================
# net_layers.py  -  metal revision nets kept to the lower layers
# =============================================================================
"""Check that the nets of the metal revision cells stay on the lower layers.

Every net with a pin on an instance that matches --cells (default: every
revision cell's tie cells) must have its wiring and vias on --top (default M3)
or below, so that a later metal revision rewires only those layers. Exactly
--expect of these nets must reach a load, one a revision bit. Exit status 0
means every net passes.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import Def, DefError, Tech, top_metal, unescape  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--cells", nargs="+", default=["*u_revision_cell*"],
                        help="instances whose nets are checked; '*' matches any text")
    parser.add_argument("--top", default="M3", help="highest layer allowed (default %(default)s)")
    parser.add_argument("--expect", type=int, default=8, help="nets that reach a load (default %(default)s)")
    arguments = parser.parse_args()

    try:
        tech = Tech(arguments.tech_lef)
        top_rank = tech.rank(arguments.top)
        layout = Def(arguments.def_file)
        if not layout.has("NETS"):
            raise DefError(f"{arguments.def_file}: no NETS section")
        expressions = [re.compile("^" + ".*".join(re.escape(part) for part in unescape(pattern).split("*")) + "$")
                       for pattern in arguments.cells]
        via_layers = layout.via_layers(tech)
        checked, loaded, failures = 0, 0, []
        print(f"{'net':50s} {'pins':>4s}  top  layers")
        for net in layout.nets().values():
            if not any(expression.match(unescape(instance)) for instance, _ in net.pins for expression in expressions):
                continue
            layers = net.layers(via_layers)
            highest = top_metal(layers, tech)
            checked += 1
            if len(net.pins) > 1:
                loaded += 1
            print(f"{unescape(net.name):50s} {len(net.pins):4d}  {highest or '-':4s} "
                  f"{' '.join(sorted(layers, key=tech.rank)) or 'no wiring'}")
            above = sorted((layer for layer in layers if tech.rank(layer) > top_rank), key=tech.rank)
            if above:
                failures.append(f"net {unescape(net.name)} uses {' '.join(above)}, above {arguments.top}")
            elif len(net.pins) > 1 and not layers:
                failures.append(f"net {unescape(net.name)} has {len(net.pins)} pins and no wiring")
        if checked == 0:
            failures.append(f"no net has a pin on {' or '.join(arguments.cells)}")
        elif loaded != arguments.expect:
            failures.append(f"{loaded} of the nets reach a load, {arguments.expect} expected")
    except DefError as error:
        failures = [str(error)]
        checked = 0

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"{checked} nets on {arguments.top} or below, {loaded} of them loaded: {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
