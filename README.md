# ctb: VVC coding-tree syntax binarizer

`ctb` is the coding-tree syntax binarizer of an 8K VVC encoder. It takes the
coding decisions of mode decision as 64-bit CU records, one stream per CTU
row, and sends the bins of the coding-tree and intra syntax with their
context indices to the arithmetic coders, up to four bins a cycle on each
lane. It is one flat ASAP7 block at 850 MHz with three lanes, a shared
above-row line buffer of eight SRAM banks, and a register ring on its own
100 MHz clock. It is delivered in two revisions: the second has its east edge
moved in by 6% of the width, to give a strip to the arithmetic-coder cluster.

| First revision, 185.76 x 133.92 um | Second revision, 174.61 x 133.92 um |
| --- | --- |
| ![Layout of the first revision](doc/ctb_layout.png) | ![Layout of the second revision](doc/ctb_east_layout.png) |

Both revisions are signed off: the whole sign-off runs of run r07 ended in
SIGNOFF PASS for `signoff/ctb.toml` and `signoff/ctb_east.toml`, in one
`make signoff` from a clean clone of commit 8957ec3, whose sources the
figures below come from. Release 1.0 is described under Release.

## Targets and results

The table gives each target of the specification against the figure
measured in each revision, from run r07. Figures marked (est.) rest on the
typical-only SRAM views and are estimates.

| Target | Specification | First revision | Second revision |
| --- | --- | --- | --- |
| Core clock, setup slack (ps) | 850 MHz (1.176 ns) | +51.8 SS, +263.8 TT, +342.5 FF | +59.9 SS, +247.0 TT, +331.4 FF |
| Hold slack (ps), every corner | at least 0 | +49.0 SS, +31.8 TT, +20.0 FF | +32.7 SS, +24.5 TT, +15.8 FF |
| Scan shift, slack (ps) | 100 MHz | setup +641.9 SS, hold +20.0 FF | setup +794.1 SS, hold +15.8 FF |
| Uncertainty | setup 35 ps, hold 8 ps | in both modes' SDC, sdc check passes | same |
| Port budgets | CU 530 ps, bins 470 ps, ring 5 ns | met, port-register skew 7.3 ps | met, port-register skew 6.5 ps |
| Clock insertion, every sink | at most 350 ps | 271 SS, 199 TT, 158 FF (ps) | 277 SS, 203 TT, 161 FF (ps) |
| Clock skew, every sink | at most 80 ps | 40 SS, 30 TT, 28 FF (ps) | 40 SS, 30 TT, 25 FF (ps) |
| SLVT share | at most 32% of cells | 2.46% | 3.61% |
| Routing layers | signals M1 to M7, power M8 and M9 | routing check passes, top layer M7 | same |
| Static IR drop | 2.5% a rail (block share 1.5%) | VDD 1.12%, VSS 1.38% (est.) | VDD 1.15%, VSS 1.39% (est.) |
| Utilization (own script) | 50% at the start; about 55% in the second | 49.5% placed, 52.8% final | 52.8% placed, 56.2% final |
| Outline | 1.4:1; east edge in by 6% | 185.76 x 133.92 um, goal passes | 174.61 x 133.92 um, goal passes |
| Frozen netlist and pins | second revision: sizing and buffers only; kept edges identical | not applicable | frozen check passes (logic, pin order); 487 pins agree |
| Size | about 48,000 cells | 47,830 cells synthesized, 59,442 placed | same netlist, 59,414 placed |
| Throughput | 375 CUs per 1000 cycles (3 lanes) | 807 (269, 270, 269 a lane); 969 on one-CU CTUs | same RTL and bench |
| Latency, record to first bin | at most 10 cycles | 8 | same |
| Macros | 8 banks, 1 queue a lane | 8 banks, 3 queues | same, in the same places |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS passes | same |
| Power on the workload | none set | 61.3 mW at TT (est.) | 61.4 mW at TT (est.) |
| Hand-off views | GDS, LEF, Liberty, pin order | built; models within 1.06 ps of flat timing | built; models within 0.57 ps of flat timing |

The insertion and skew come from the project's clock script
(`make clock-check`, `make east-clock-check`), because the sign-off command's
own clock figures count registers only. The bench figures are the same in
both revisions, since they share the RTL and bench.

## Status

Closed:

* Specification, reference model, RTL at full size, testbench (12 runs) and
  the Murphi models of the wavefront rules. RTL freeze at commit b29365e.
* Both revisions from synthesis to GDS, with scan (16 core chains and a ring
  chain) and the clock tree, and the whole sign-off of each (r07).
* The second revision as a scripted change of the first revision's database:
  the netlist is frozen but for sizing and buffers, and the pins of the north,
  south and west edges are identical (`make pin-check`, 487 pins agree).
* Hand-off views of both revisions: GDS, abstract LEF, Liberty models at SS,
  TT and FF, routed netlist, SPEF, an SDC per mode and the pin table
  (`doc/integration.rst`). Each model agrees with flat timing within 1.1 ps on
  the CU, bin and ring port arcs.
* `make signoff` from a clean clone: every step passes (run r07), and both
  configurations pass their release runs (run r08).

Open:

* Timing, power and IR drop through the SRAMs rest on typical-only views and
  are estimates. Sign-off adds the specification's 1.5 and 1.8 mW a macro to
  the views' own macro power, so the drop is counted against more macro power
  (50.9 mW) than the requirements assume (17.4 mW).
* Four mutants survive every run (20, 21, 91 and 102). Their reasons and the
  other weaknesses of the bench are listed in `doc/verification.rst`.
* The timing models leave out the crossing bounds between `clk` and
  `ring_clk`, which name an end point. No port arc rests on them.

## Sign-off

`make signoff` builds both revisions from synthesis and runs, one line a step
with a closing count: for each revision the build, the clock script at SS, TT
and FF, the utilization, SLVT and pin figures, the scan shift through every
chain of the routed netlist, the hand-off views with their check against flat
timing, and the whole sign-off run (`signoff/ctb.toml`, `signoff/ctb_east.toml`).
It also runs the four-state reset check and the pin comparison of the two
revisions. Only a step that ends in SIGNOFF PASS counts as signed off.
`SIGNOFF_ARGS=--record` or `--release` go to both sign-off runs. On this
machine (15 cores, 8 threads a stage) a whole `make signoff` from a clean clone took 62 minutes in
run r07: 4 minutes to build the first revision, 2.5 for the second from the
first's placed database, about 1 minute each for the own checks and views of
a revision, and 22 and 30 minutes for the two whole sign-off runs, which
`scripts/signoff.sh` runs one after the other. Other runs shared the machine
during both sign-off runs.

The project needs the installed `signoff` command, which is the project's
sign-off. Synthesis, layout, simulation and equivalence run on the tools that
`tools/README.rst` names.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layouts were built from the
sources of commit 8957ec3, and the later commits add the sign-off record
(`runs/signoff.csv`) and the documents that give its figures, and fold the
stage rules of both revisions into one make template with the same commands. Both configurations passed a release
run (`signoff run ... --release`, run r08), which allows nothing open. It
hands over, for each revision, the GDS, the abstract LEF and the Liberty
models at SS, TT and FF (committed under `views/` and held equal to the
rebuilt ones), the routed netlist, the SPEF, an SDC per mode and the pin
table, all rebuilt by `make signoff`. `doc/integration.rst` lists the views,
the pins, the clock insertion that the top balances against, and the figures
that rest on the typical-only SRAM views.

## Deviations from the plan

* `LANES` is 3, not 4. The first synthesis of the whole RTL gave about 60,000
  cells at four lanes. The netlist that is signed off has 47,830 cells
  (47,841 instances with the 11 macros), the count nearest the planned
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
| `doc/plan.rst` | Specification datasheet: units, pipeline, floorplan, clocks, budgets, second revision |
| `doc/interface.rst` | Ports, records, bins, contexts, registers, resets, wavefront rules |
| `doc/verification.rst` | Test plan: the bench runs, what each checks, surviving mutants |
| `doc/design_review.rst` | Review findings with their fixes and covering runs |
| `doc/integration.rst` | Notes for chip integration: views, pins, clocks, power, both revisions |
| `runs/` | Run table and the records of runs that decided something |
| `tools/README.rst` | The tools behind each step, with their versions |

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's unit tests, the sign-off command on lock, design, bench,
coverage and mutants, the bench and the four-state reset check in the
simulator, synthesis and the flow through global placement with the
floorplan and scan checks, equivalence of the placed netlist with the RTL,
the early sign-off run on the placed design of each revision, and the pin
comparison's own cases. It prints one line per step and closes with
`N passed, N failed`.

Other targets:

| Target | What it builds |
| --- | --- |
| `make synth` | Netlist at the slow corner, cells per unit |
| `make place` | Flow through placement and timing repair |
| `make final` | First revision through clock tree, routing, fill and GDS |
| `make east` | Second revision from the first revision's placed database to GDS |
| `make views`, `make views-east` | Hand-off views of each revision |
| `make pin-check` | Pin comparison of the two revisions |
| `make picture` | Layout pictures of both revisions |
| `make signoff` | Both revisions, every own check and both whole sign-off runs |
| `make model` | The Murphi models of the wavefront rules (outside CI) |

Make `build/` a link to a folder under /var/cache before building.
