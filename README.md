# ctb: VVC coding-tree syntax binarizer

`ctb` is the coding-tree syntax binarizer of an 8K VVC encoder. It takes the
coding decisions of mode decision as 64-bit CU records, one stream per CTU
row, and sends the bins of the coding-tree and intra syntax with their
context indices to the arithmetic coders, up to four bins a cycle on each
lane. It is one flat ASAP7 block at 850 MHz with three lanes, a shared
above-row line buffer of eight SRAM banks, and a register ring on its own
100 MHz clock. It is delivered in two revisions: the second has its east edge
moved in by 6% of the width, to give a strip to the arithmetic-coder cluster.
A 1 GHz grade of the first revision, with the same outline, macros and pins,
is a drop-in replacement for it.

| First revision, 185.76 x 133.92 um | Second revision, 174.61 x 133.92 um | 1 GHz grade, 185.76 x 133.92 um |
| --- | --- | --- |
| ![Layout of the first revision](doc/ctb_layout.png) | ![Layout of the second revision](doc/ctb_east_layout.png) | ![Layout of the 1 GHz grade](doc/ctb_1ghz_layout.png) |

All three configurations are signed off: the whole sign-off runs of run r11
ended in SIGNOFF PASS for `signoff/ctb.toml`, `signoff/ctb_east.toml` and
`signoff/ctb_1ghz.toml`, in one `make signoff` from a clean clone of commit
ce16843, whose sources the figures below come from. The releases are
described under Releases.

## Targets and results

The table gives each target of the specification against the figure
measured in each configuration, from run r11. Figures marked (est.) rest on
the typical-only SRAM views and are estimates.

| Target | Specification | First revision | Second revision | 1 GHz grade |
| --- | --- | --- | --- | --- |
| Core clock, setup slack (ps) | 850 MHz (1.176 ns); grade 1 GHz (1.000 ns) | +51.8 SS, +263.8 TT, +342.5 FF | +59.9 SS, +247.0 TT, +331.4 FF | +84.7 SS, +193.9 TT, +247.6 FF |
| Hold slack (ps), every corner | at least 0 | +49.0 SS, +31.8 TT, +20.0 FF | +32.7 SS, +24.5 TT, +15.8 FF | +35.8 SS, +24.9 TT, +13.9 FF |
| Scan shift, slack (ps) | 100 MHz | setup +641.9 SS, hold +20.0 FF | setup +794.1 SS, hold +15.8 FF | setup +672.3 SS, hold +13.9 FF |
| Uncertainty | setup 35 ps, hold 8 ps | in both modes' SDC, sdc check passes | same | same |
| Port budgets | CU 530 ps, bins 470 ps, ring 5 ns | met, port-register skew 7.3 ps | met, port-register skew 6.5 ps | met, port-register skew 9.8 ps |
| Clock insertion, every sink | at most 350 ps | 271 SS, 199 TT, 158 FF (ps) | 277 SS, 203 TT, 161 FF (ps) | 266 SS, 191 TT, 153 FF (ps) |
| Clock skew, every sink | at most 80 ps | 40 SS, 30 TT, 28 FF (ps) | 40 SS, 30 TT, 25 FF (ps) | 56 SS, 37 TT, 30 FF (ps) |
| SLVT share | at most 32% of cells | 2.46% | 3.61% | 2.45% |
| Routing layers | signals M1 to M7, power M8 and M9 | routing check passes, top layer M7 | same | same |
| Static IR drop | 2.5% a rail (block share 1.5%) | VDD 1.12%, VSS 1.38% (est.) | VDD 1.15%, VSS 1.39% (est.) | VDD 1.06%, VSS 1.41% (est.) |
| Utilization (own script) | 50% at the start; about 55% in the second | 49.5% placed, 52.8% final | 52.8% placed, 56.2% final | 50.0% placed, 51.8% final |
| Outline | 1.4:1; east edge in by 6%; grade as the first | 185.76 x 133.92 um, goal passes | 174.61 x 133.92 um, goal passes | 185.76 x 133.92 um, goal passes |
| Frozen netlist and pins | second revision: sizing and buffers only; kept edges identical; grade: every pin as the first | not applicable | frozen check passes (logic, pin order); 487 pins agree | 487 pins identical on all four edges |
| Size | about 48,000 cells | 47,830 cells synthesized, 59,442 placed | same netlist, 59,414 placed | 49,238 cells synthesized (no full adders), 57,758 placed |
| Throughput | 375 CUs per 1000 cycles (3 lanes) | 807 (269, 270, 269 a lane); 969 on one-CU CTUs | same RTL and bench | same RTL and bench |
| Latency, record to first bin | at most 10 cycles | 8 | same | same |
| Macros | 8 banks, 1 queue a lane | 8 banks, 3 queues | same, in the same places | same, in the same places |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS passes | same | same |
| Power on the workload | none set | 61.3 mW at TT (est.) | 61.4 mW at TT (est.) | 68.6 mW at TT (est.) |
| Hand-off views | GDS, LEF, Liberty, pin order | built; models within 1.06 ps of flat timing | built; models within 0.57 ps of flat timing | built; models within 0.88 ps of flat timing |
| Hold buffers (own script) | none set | 7,770 | 7,522 | 3,199 |

The insertion and skew come from the project's clock script
(`make clock-check`, `make east-clock-check`, `make GRADE=1ghz clock-check`),
because the sign-off command's own clock figures count registers only. The
bench figures are the same in every configuration, since they share the RTL
and bench. The first two columns equal those of run r07, since the revisions
were built again from the same sources and settings.

## Status

Closed:

* Specification, reference model, RTL at full size, testbench (12 runs) and
  the Murphi models of the wavefront rules. RTL freeze at commit b29365e.
* Both revisions from synthesis to GDS, with scan (16 core chains and a ring
  chain) and the clock tree, and the whole sign-off of each (r07, and again
  in r10 and r11).
* The second revision as a scripted change of the first revision's database:
  the netlist is frozen but for sizing and buffers, and the pins of the north,
  south and west edges are identical (`make pin-check`, 487 pins agree).
* The 1 GHz grade from the same RTL and testbench, synthesized and laid out
  at its own period, signed off in r11. Its path classes and hold buffers are
  recorded in run r09, against release 1.0. Its pins are identical to the
  first revision's on all four edges (`make pin-check-1ghz`).
* Hand-off views of all three configurations: GDS, abstract LEF, Liberty
  models at SS, TT and FF, routed netlist, SPEF, an SDC per mode and the pin
  table (`doc/integration.rst`). Each model agrees with flat timing within
  1.1 ps on the CU, bin and ring port arcs.
* `make signoff` from a clean clone: every step passes (run r11), and the
  three configurations pass their release runs (run r11).

Open:

* Timing, power and IR drop through the SRAMs rest on typical-only views and
  are estimates. Sign-off adds the specification's 1.5 and 1.8 mW a macro to
  the views' own macro power, so the drop is counted against more macro power
  (50.9 mW) than the requirements assume (17.4 mW).
* Four mutants survive every run (20, 21, 91 and 102). Their reasons and the
  other weaknesses of the bench are listed in `doc/verification.rst`.
* The timing models leave out the crossing bounds between `clk` and
  `ring_clk`, which name an end point. No port arc rests on them.
* The grade's scan chains are stitched by location before the clock tree, so
  links between flops of different leaves still take 2,225 of its 3,199 hold
  buffers and delay cells.
* The released revisions keep their own layout recipe, though the grade's
  settings gave the first revision fewer hold buffers and more setup slack in
  a trial without sign-off (run r09, section 6).

## Sign-off

`make signoff` builds every configuration from synthesis and runs, one line a
step with a closing count: for each the build, the clock script at SS, TT and
FF, the utilization, SLVT and pin figures, the scan shift through every chain
of the routed netlist, the hand-off views with their check against flat
timing, and the whole sign-off run (`signoff/ctb.toml`,
`signoff/ctb_east.toml`, `signoff/ctb_1ghz.toml`). It also runs the
four-state reset check, the pin comparison of the two revisions, and the
comparison of every pin of the grade with the first revision. Only a step
that ends in SIGNOFF PASS counts as signed off. `SIGNOFF_ARGS=--record` or
`--release` go to every sign-off run. Each whole sign-off run starts as soon
as its configuration is built, so the three run side by side. On this machine
(15 cores, 48 GB, 8 threads a stage) a whole `make signoff` from a clean
clone took 57 minutes in run r11, against 108 minutes in run r10 with the
three whole runs one after the other. Side by side the runs used up to 44 GB
of memory, and a fourth sign-off run beside them ran out of memory, so the
machine should run nothing else meanwhile.

The project needs the installed `signoff` command, which is the project's
sign-off. Synthesis, layout, simulation and equivalence run on the tools that
`tools/README.rst` names.

## Releases

Release 1.1 is commit ce16843 (ce168432cf2812cdaf9dd7a13435c6fc78690cc6).
It adds the 1 GHz grade and keeps both revisions as released in 1.0: their
RTL and layout settings are unchanged, and they are built again with the same
figures and the same views. `make signoff` from a
clean clone of it passed every step, and the three configurations then
passed their release runs (`signoff run ... --release`), which allow nothing
open (run r11). The commits after it add the sign-off record
(`runs/signoff.csv`) and the documents that give its figures, and change no
source of a build.

Release 1.0 is commit fb468aa (fb468aa25bfc6aacea1840ec426bd3fc094faee4),
with the first and second revisions. Its layouts were built from the sources
of commit 8957ec3 (run r07), and the later commits up to fb468aa add the
sign-off record and the documents that give its figures, and fold the stage
rules of both revisions into one make template with the same commands. Both
configurations passed a release run (run r08).

Each release hands over, for each configuration, the GDS, the abstract LEF
and the Liberty models at SS, TT and FF (committed under `views/` and held
equal to the rebuilt ones), the routed netlist, the SPEF, an SDC per mode and
the pin table, all rebuilt by `make signoff`. `doc/integration.rst` lists the
views, the pins, the clock insertion that the top balances against, and the
figures that rest on the typical-only SRAM views.

## Deviations from the plan

* `LANES` is 3, not 4. The first synthesis of the whole RTL gave about 60,000
  cells at four lanes. The netlist that is signed off has 47,830 cells
  (47,841 instances with the 11 macros), the count nearest the planned
  48,000, as the plan's sizing rule asks. Throughput scales to match
  (375 CUs per 1000 cycles). The block holds 11 macros, not 12. The 1 GHz
  grade is synthesized at its own period without full adders and has 49,238
  cells.
* The write-back writes one line-buffer entry every g columns, g being the
  narrowest CU width on the CTU's bottom row, so a CTU of one CU costs one
  write and the plan's 16-cycle case for such CTUs no longer applies.
* In the second revision the clock and reset pins, which keep their
  coordinates, stand east of the new south edge's centre, not west: the east
  edge moves in, so the centre moves west.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | Specification datasheet: units, pipeline, floorplan, clocks, budgets, second revision, 1 GHz grade |
| `doc/interface.rst` | Ports, records, bins, contexts, registers, resets, wavefront rules |
| `doc/verification.rst` | Test plan: the bench runs, what each checks, surviving mutants |
| `doc/design_review.rst` | Review findings with their fixes and covering runs |
| `doc/integration.rst` | Notes for chip integration: views, pins, clocks, power, both revisions and the grade |
| `runs/` | Run table and the records of runs that decided something |
| `tools/README.rst` | The tools behind each step, with their versions |

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's unit tests, the sign-off command on lock, design, bench,
coverage and mutants, the bench and the four-state reset check in the
simulator, synthesis and the flow through global placement with the
floorplan and scan checks, equivalence of the placed netlist with the RTL,
the early sign-off run on the placed design of each revision and of the
grade, and the own cases of the pin comparison in both of its modes. It
prints one line per step and closes with `N passed, N failed`. A CI run from
a clean clone took 21 minutes on this machine, beside other runs.

Other targets:

| Target | What it builds |
| --- | --- |
| `make synth` | Netlist at the slow corner, cells per unit |
| `make place` | Flow through placement and timing repair |
| `make final` | First revision through clock tree, routing, fill and GDS |
| `make east` | Second revision from the first revision's placed database to GDS |
| `make GRADE=1ghz final` | 1 GHz grade from synthesis to GDS; `GRADE=1ghz` also selects the grade for `place`, `views` and the checks |
| `make views`, `make views-east` | Hand-off views of each revision |
| `make pin-check`, `make pin-check-1ghz` | Pin comparison of the two revisions, and of the grade with the first revision |
| `make path-classes`, `make hold-classes` | Setup endpoints and hold buffers of a saved stage by class |
| `make picture` | Layout pictures of every configuration |
| `make signoff` | Every configuration, every own check and every whole sign-off run |
| `make model` | The Murphi models of the wavefront rules (outside CI) |

Make `build/` a link to a folder under /var/cache before building.
