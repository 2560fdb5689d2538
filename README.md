# ctb: VVC coding-tree syntax binarizer

`ctb` is the coding-tree syntax binarizer of an 8K VVC encoder. It takes the
coding decisions of mode decision as 64-bit CU records, one stream per CTU
row, and sends the bins of the coding-tree and intra syntax with their
context indices to the arithmetic coders, up to four bins a cycle on each
lane. It is one flat ASAP7 block at 850 MHz with three lanes, a shared
above-row line buffer of eight SRAM banks, and a register ring on its own
100 MHz clock.

![Layout of the first revision](doc/ctb_layout.png)

The first revision is signed off: the whole sign-off run r05 ended in
SIGNOFF PASS (28 checks passed, the rest not applicable), on the sources of
commit 0cc5448. The second revision, with the east edge moved in, is not
built yet, so the hand-off is not complete (see Status).

## Targets and results

The table gives each target of the specification against the figure
measured, and the run that measured it. Figures marked (est.) rest on the
typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 850 MHz (1.176 ns) | setup slack +106.0 ps SS, +263.9 TT, +340.8 FF | r05 |
| Hold, every corner | at least 0 | +34.9 ps SS, +21.1 TT, +12.2 FF | r05 |
| Scan shift | 100 MHz | setup +645.0 ps SS, hold +12.2 ps FF | r05 |
| Uncertainty | setup 35 ps, hold 8 ps | in both modes' SDC, sdc check passes | r05 |
| Port budgets | CU 530 ps, bins 470 ps, ring 5 ns | met, port-register skew 7.4 ps | r05 |
| Clock insertion | at most 350 ps | 271 ps SS, 199 TT, 158 FF, over every sink with the SRAM clock pins | r05, own clock script |
| Clock skew | at most 80 ps | 39 ps SS, 30 TT, 27 FF, same sinks | r05, own clock script |
| SLVT share | at most 32% of cells | 3.5% | r05, own script |
| Routing layers | signals M1 to M7, power on M8 and M9 | routing check with top layer M7 passes | r05 |
| Static IR drop | 2.5% a rail (block share 1.5%) | VDD 1.12%, VSS 1.38% (est.) | r05 |
| Utilization | 50% at the start | 49.5% placed, 51.3% final | r05, own script |
| Size | about 48,000 cells | 47,830 cells synthesized, 3 lanes | r05 |
| Throughput | one CU every 8 cycles a lane (375 CUs per 1000 cycles) | 807 (269, 270, 269 a lane); 969 on one-CU CTUs | bench test=workload, test=one_cu |
| Latency, record to first bin | at most 10 cycles | 8 (7 but for the first record after reset) | bench test=latency |
| Macros | 8 banks, 1 queue a lane | 8 banks, 3 queues | r05 goal |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS passes | r05 |
| Power on the workload | none set | 61.3 mW at TT, SRAMs 50.9 mW (est.) | r05 |
| Second revision | every target above | not built | none |

Run r05 is recorded in `runs/r05_signoff.rst` and `runs/signoff.csv`; the
bench figures come from the same run. The insertion and skew come from the
project's clock script (`make clock-check`), because the sign-off command's
own clock figures count registers only (220 ps and 16 ps in r05).

## Status

Closed:

* Specification, reference model, RTL at full size, testbench (12 runs) and
  the Murphi models of the wavefront rules.
* Synthesis, floorplan, scan (16 core chains and a ring chain), clock tree,
  routing, GDS, and the whole sign-off of the first revision (r05, SIGNOFF
  PASS). The scan chains of the routed netlist flush in simulation
  (`make -f tools/scan.mk scan-check`).
* RTL freeze at commit b29365e. Coverage passes the 90% bar and runs in CI.
  Later RTL changes need a reason from a report, a review or a failing test.

Open:

* The second revision (east edge in by 6% of the width), its sign-off
  configuration with a `[frozen]` table, and the check that the kept pins
  have identical coordinates. Pin coordinates of the first revision are
  written by `make layout-check`.
* Hand-off views: the abstract LEF and the Liberty model of each corner are
  not built yet.
* Hold at FF has +12.2 ps of margin, the thinnest figure of r05.
* Timing, power and IR drop through the SRAMs rest on typical-only views and
  are estimates. Sign-off adds the specification's 1.5 and 1.8 mW a macro to
  the views' own macro power, so the drop is counted against more macro power
  than the requirements assume.
* Known weaknesses of the bench are listed in `doc/verification.rst`.

## Deviations from the plan

* `LANES` is 3, not 4. The first synthesis of the whole RTL gave about 60,000
  cells at four lanes; three lanes give 48,179, the count nearest the planned
  48,000, as the plan's sizing rule asks. Throughput scales to match
  (375 CUs per 1000 cycles). The block holds 11 macros, not 12.
* The write-back writes one line-buffer entry every g columns, g being the
  narrowest CU width on the CTU's bottom row, so a CTU of one CU costs one
  write and the plan's 16-cycle case for such CTUs no longer applies.
* In the second revision the clock and reset pins, which keep their
  coordinates, stand east of the new south edge's centre, not west: the east
  edge moves in, so the centre moves west.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | Specification datasheet: units, pipeline, floorplan, clocks, budgets |
| `doc/interface.rst` | Ports, records, bins, contexts, registers, resets, wavefront rules |
| `doc/verification.rst` | Test plan: the bench runs and what each checks |
| `doc/design_review.rst` | Review findings with their fixes and covering runs |
| `doc/integration.rst` | Notes for chip integration |
| `runs/` | Run table and the records of runs that decided something |
| `tools/README.rst` | The tools behind each step, with their versions |

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's unit tests, the sign-off command on lock, design, bench,
coverage and mutants, the bench and the four-state reset check in the
simulator, synthesis and the flow through global placement with the
floorplan and scan checks, equivalence of the placed netlist with the RTL,
and the early sign-off run on the placed design. It prints one line per step
and closes with `N passed, N failed`.

Other targets:

| Target | What it builds |
| --- | --- |
| `make synth` | Netlist at the slow corner, cells per unit |
| `make place` | Flow through placement and timing repair |
| `make route` | Flow through clock tree, routing, fill and GDS |
| `make signoff` | The whole sign-off run on the routed layout |
| `make model` | The Murphi models of the wavefront rules (outside CI) |

The project needs the installed `signoff` command, which is the project's
sign-off; only SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence run on the tools that `tools/README.rst` names.
Make `build/` a link to a folder under /var/cache before building.
