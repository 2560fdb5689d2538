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
is a drop-in replacement for it. A four-lane derivative, the same RTL at the
planned four lanes with twelve SRAM macros in an outline of its own, serves a
chip that needs 500 CUs in 1000 cycles.

| First revision, 185.76 x 133.92 um | Second revision, 174.61 x 133.92 um | 1 GHz grade, 185.76 x 133.92 um |
| --- | --- | --- |
| ![Layout of the first revision](doc/ctb_layout.png) | ![Layout of the second revision](doc/ctb_east_layout.png) | ![Layout of the 1 GHz grade](doc/ctb_1ghz_layout.png) |

| Four-lane derivative, 203.904 x 146.88 um |
| --- |
| ![Layout of the four-lane derivative](doc/ctb_4lane_layout.png) |

All four configurations are signed off in release 1.3: the whole sign-off
runs of run r16 ended in SIGNOFF PASS for `signoff/ctb.toml`,
`signoff/ctb_east.toml`, `signoff/ctb_1ghz.toml` and `signoff/ctb_4lane.toml`,
in one `make signoff` from a clean clone of commit 516fe79, whose sources the
figures below come from. Release 1.3 adds the four-lane derivative and keeps
the three-lane configurations as released in 1.2: their netlists, layouts and
views are rebuilt byte for byte, so their figures are those of release 1.2
(run r14). The releases are described under Releases.

## Targets and results

The table gives each target of the specification against the figure
measured in each configuration, from run r14 (three lanes) and run r16 (four
lanes), which agree with run r16's rebuilds of the three-lane
configurations. Figures marked (est.) rest on
the typical-only SRAM views and are estimates.

| Target | Specification | First revision | Second revision | 1 GHz grade | Four lanes |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup slack (ps) | 850 MHz (1.176 ns); grade 1 GHz (1.000 ns) | +80.6 SS, +241.5 TT, +326.6 FF | +86.6 SS, +249.6 TT, +335.3 FF | +90.1 SS, +200.9 TT, +258.6 FF | +102.1 SS, +264.6 TT, +341.1 FF |
| Hold slack (ps), every corner | at least 0 | +36.5 SS, +24.9 TT, +14.9 FF | +32.6 SS, +21.6 TT, +11.3 FF | +42.7 SS, +24.8 TT, +13.7 FF | +39.9 SS, +22.2 TT, +11.9 FF |
| Scan shift, slack (ps) | 100 MHz | setup +640.7 SS, hold +14.9 FF | setup +679.1 SS, hold +11.3 FF | setup +795.0 SS, hold +13.7 FF | setup +710.9 SS, hold +11.9 FF |
| Uncertainty | setup 35 ps, hold 8 ps | in both modes' SDC, sdc check passes | same | same | same |
| Port budgets | CU 530 ps, bins 470 ps, ring 5 ns | met, port-register skew 13.2 ps | met, port-register skew 14.0 ps | met, port-register skew 19.3 ps | met, port-register skew 10.6 ps |
| Clock insertion, every sink | at most 350 ps | 280.5 SS, 203.4 TT, 159.9 FF (ps) | 258.5 SS, 188.9 TT, 151.9 FF (ps) | 277.4 SS, 204.0 TT, 163.4 FF (ps) | 295.3 SS, 215.8 TT, 171.0 FF (ps) |
| Clock skew, every sink | at most 80 ps | 44.3 SS, 31.0 TT, 24.0 FF (ps) | 29.9 SS, 24.6 TT, 23.7 FF (ps) | 62.2 SS, 49.1 TT, 41.7 FF (ps) | 34.1 SS, 25.7 TT, 21.9 FF (ps) |
| SLVT share | at most 32% of cells | 3.31% | 3.29% | 1.73% | 3.17% |
| Routing layers | signals M1 to M7, power M8 and M9 | routing check passes, top layer M7 | same | same | same |
| Static IR drop | 2.5% a rail (block share 1.5%) | VDD 0.63%, VSS 0.77% (est.) | VDD 0.88%, VSS 0.84% (est.) | VDD 0.66%, VSS 0.78% (est.) | VDD 0.66%, VSS 0.66% (est.) |
| Utilization (own script) | 50% at the start; about 55% in the second | 49.9% placed, 51.1% final | 53.1% placed, 54.8% final | 49.7% placed, 51.3% final | 50.8% placed, 52.1% final |
| Outline | 1.4:1; east edge in by 6%; grade as the first; four lanes: aspect 1.38 to 1.42, final fill 48% to 56% | 185.76 x 133.92 um, goal passes | 174.61 x 133.92 um, goal passes | 185.76 x 133.92 um, goal passes | 203.904 x 146.88 um, aspect 1.40, fill 51.4%, goals pass |
| Frozen netlist and pins | second revision: sizing and buffers only; kept edges identical; every pin as in release 1.1; four lanes: as its own pin table | 487 pins identical to release 1.1 | frozen check passes (logic, pin order); 487 pins identical to release 1.1 | 487 pins identical to the first revision and to release 1.1 | 602 pins identical to its committed pin table |
| Size | about 48,000 cells | 49,592 cells synthesized, 55,647 placed | same netlist, 56,985 placed | 48,873 cells synthesized, 55,224 placed | 64,149 cells synthesized, 71,276 placed |
| Throughput | 125 CUs per 1000 cycles a lane (375 at 3 lanes, 500 at 4) | 807 (269, 270, 269 a lane); 969 on one-CU CTUs | same RTL and bench | same RTL and bench | 1,047 (269, 268, 269, 238); 1,292 on one-CU CTUs |
| Latency, record to first bin | at most 10 cycles | 8 | same | same | 8 |
| Macros | 8 banks, 1 queue a lane (12 at 4 lanes) | 8 banks, 3 queues, each clock pin gated by its access | same, in the same places | same, in the same places | 8 banks, 4 queues, each clock pin gated by its access |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS passes | same | same | same |
| Power on the workload | none set; release 1.2 at least a quarter below release 1.1 | 34.6 mW at TT (est.) | 34.7 mW at TT (est.) | 37.4 mW at TT (est.) | 41.0 mW at TT (est.) |
| Hand-off views | GDS, LEF, Liberty, pin order | built; models within 1.00 ps of flat timing | built; models within 0.39 ps of flat timing | built; models within 0.61 ps of flat timing | built; models within 0.59 ps of flat timing |
| Hold buffers (own script) | release 1.2: scan links a quarter of release 1.1 (first, grade), second at most half; four lanes: at most 4% of placed cells | 1,754 (355 on scan links) | 3,127 | 1,295 (396 on scan links) | 1,630 (373 on scan links), 2.3% of placed cells |

The insertion and skew come from the project's clock script
(`make clock-check`, `make east-clock-check`, `make GRADE=1ghz clock-check`,
`make GRADE=4lane clock-check`), because the sign-off command's own clock
figures count registers only. The bench figures are the same in the three
three-lane configurations, since they share the RTL and bench. At four lanes
the bench runs the four-lane cases (`doc/verification.rst`, section 6).

### Release 1.2 against release 1.1

The table compares the two releases, each from its own whole sign-off runs
(r11 and r14) and the hold buffers by class (`make hold-classes`, runs r09 and
r13). Power is sign-off's at TT on the workload, in mW, split into its groups
(macros include the specification's 1.5 and 1.8 mW a macro, 17.4 mW in all).

| Figure | First 1.1 | First 1.2 | Second 1.1 | Second 1.2 | Grade 1.1 | Grade 1.2 |
| --- | --- | --- | --- | --- | --- | --- |
| Power, total (est.) | 61.30 | 34.60 | 61.40 | 34.70 | 68.58 | 37.45 |
| Macros (est.) | 50.88 | 24.50 | 50.88 | 24.50 | 56.52 | 25.46 |
| Clock tree | 2.89 | 2.75 | 2.92 | 2.82 | 3.38 | 3.34 |
| Registers | 5.48 | 5.49 | 5.51 | 5.46 | 6.43 | 6.48 |
| Other logic and hold buffers | 2.05 | 1.86 | 2.09 | 1.92 | 2.25 | 2.17 |
| Leakage, in the above | 1.45 | 1.45 | 1.47 | 1.45 | 1.45 | 1.44 |
| Hold buffers, SRAM inputs | 1,907 | 852 | 2,026 | 675 | 613 | 365 |
| Hold buffers, scan links | 5,088 | 355 | 4,713 | 1,972 | 2,225 | 396 |
| Hold buffers, input ports | 650 | 426 | 674 | 376 | 266 | 351 |
| Hold buffers, other | 125 | 121 | 109 | 104 | 95 | 183 |
| Hold buffers, total | 7,770 | 1,754 | 7,522 | 3,127 | 3,199 | 1,295 |
| Setup at SS (ps) | +51.8 | +80.6 | +59.9 | +86.6 | +84.7 | +90.1 |
| Hold at FF (ps) | +20.0 | +14.9 | +15.8 | +11.3 | +13.9 | +13.7 |
| Utilization, final (own script) | 52.8% | 51.1% | 56.2% | 54.8% | 51.8% | 51.3% |
| Standard-cell area (um2) | 8,572.7 | 8,175.1 | 8,577.5 | 8,255.2 | 8,347.5 | 8,229.5 |
| Cells synthesized, placed | 47,830, 59,442 | 49,592, 55,647 | 47,830, 59,414 | 49,592, 56,985 | 49,238, 57,758 | 48,873, 55,224 |

## Status

Closed:

* Specification, reference model, RTL at full size, testbench (12 runs) and
  the Murphi models of the wavefront rules. The RTL, frozen at commit b29365e,
  changed in release 1.2 for the SRAM clock gates and the intra lengths, with
  the reasons in plan section 18.
* Both revisions and the 1 GHz grade from synthesis to GDS, with scan (16 core
  chains and a ring chain) and the clock tree, and the whole sign-off of each
  (r07, r11 and r14).
* The second revision as a scripted change of the first revision's database:
  the netlist is frozen but for sizing and buffers, and the pins of the north,
  south and west edges are identical (`make pin-check`, 487 pins agree).
* Release 1.2: each SRAM clock pin is gated by its own access, as the
  wrapper and model assertions in the four-state bench show, with two faults
  that fail them. The chains of the first revision and the grade are
  stitched again by clock leaf, both revisions take the grade's hold recipe,
  every configuration is synthesized without full adders, and every pin is
  identical to release 1.1's (`make pin-check-release`, with a fault that
  moves a pin). Power fell by 43.6% in the first revision, 43.5% in the
  second and 45.4% in the grade. The hold buffers on scan links fell by 93%
  in the first revision and 82% in the grade, and all hold buffers of the
  second revision by 58% (runs r12 to r14).
* The 39 compare points of the intra binarizer that sign-off's RTL
  comparison settled by random simulation in release 1.1 were constant flops
  above each length's width. They are gone, and every register point is
  proved (run r13, section 3).
* Hand-off views of all four configurations: GDS, abstract LEF, Liberty
  models at SS, TT and FF, routed netlist, SPEF, an SDC per mode and the pin
  table (`doc/integration.rst`, with the changes for the top in section 9).
* The four-lane derivative (release 1.3): the lane count comes from the
  define `CTB_LANES`, which the top and the testbench read, and the
  derivative's design file sets it to 4. Its outline is derived from its own
  first placement and frozen (199.584 x 142.56 um core), its floorplan keeps
  the first revision's rules, which the placement check now holds, and every
  target of the specification is met in its first layout (run r15) and in
  `make signoff` (run r16). The bench runs at four lanes with cases of its
  own (1,047 CUs per 1000 cycles, latency 8 cycles), and the three-lane
  cases and checks are unchanged.
* `make signoff` from a clean clone: every step passes (run r16), and the
  four configurations pass their release runs (run r16).

Open:

* Timing, power and IR drop through the SRAMs rest on typical-only views and
  are estimates. Sign-off adds the specification's 1.5 and 1.8 mW a macro to
  the views' own macro power, so the drop is counted against more macro power
  (24.5 mW in the first revision) than the requirements assume (17.4 mW).
* The DRC deck runs on a sample of the die's windows, as the sign-off command
  draws them: 54 of 266 in the first revision and the grade, 51 of 252 in the
  second.
* Four mutants survive every run (20, 21, 91 and 102). Their reasons and the
  other weaknesses of the bench are listed in `doc/verification.rst`. The
  sign-off bench runs without assertions, so a mutant on an SRAM clock gate's
  enable would be proved equivalent or survive there; the four-state bench of
  CI holds the gates.
* The timing models leave out the crossing bounds between `clk` and
  `ring_clk`, which name an end point. No port arc rests on them.
* The second revision keeps the first stitch, since its frozen check allows
  no rewiring of scan inputs, so its scan links still take 1,972 of its
  3,127 hold buffers. About 230 links a configuration still cross clock
  leaves after the second stitch, as pinned pairs under two clock gates.
* The grade's skew over every sink is 62.2 ps at SS, within the 80 ps limit,
  since its SRAM clock gates are fed two buffers above their leaf.
* At four lanes three mutants of the 30 and three of the 20 in control logic
  survive (20, 23, 24, 95, 102, 109; reasons in `doc/verification.rst`,
  section 6), and the errors case's alignment of two errors in one cycle
  rests on a gap found in simulation. Lane 3 carries 238 CUs in 1000 cycles
  of the four-lane workload against 268 to 269 on the others, for a cause not
  yet found.
* The derivative's global route ended with one M6 edge one track over its
  adjusted capacity west of Q1, where the router reported free tracks; the
  detailed route is clean (run r15).

## Sign-off

`make signoff` builds every configuration from synthesis and runs, one line a
step with a closing count: for each the build, the clock script at SS, TT and
FF, the utilization, SLVT and pin figures, the scan shift through every chain
of the routed netlist, the hand-off views with their check against flat
timing, and the whole sign-off run (`signoff/ctb.toml`,
`signoff/ctb_east.toml`, `signoff/ctb_1ghz.toml`, `signoff/ctb_4lane.toml`).
It also runs the four-state reset check, the pin comparison of the two
revisions, the comparison of every pin of the grade with the first revision,
that of every three-lane configuration with release 1.1 and that of the
derivative with its committed pin table. Only a step that ends in SIGNOFF
PASS counts as signed off. `SIGNOFF_ARGS=--record` or `--release` go to every
sign-off run. Each whole run takes five cores and prints its peak memory, and
at most two go side by side: the grade's starts when the first revision's has
ended, and the derivative's when the second revision's has. Started together
on every core, three three-lane runs ran out of memory (run r13). On this
machine (15 cores, 48 GB, 8 threads a stage) a whole `make signoff` from a
clean clone took 87 minutes in run r16. The whole runs peaked at 14.9, 12.5,
15.4 and 20.1 GB of memory (first revision, second, grade, derivative). The
machine should run nothing else meanwhile.

The project needs the installed `signoff` command, which is the project's
sign-off. Synthesis, layout, simulation and equivalence run on the tools that
`tools/README.rst` names.

## Releases

Release 1.3 is commit 516fe79 (516fe79ea1a02b18cf160c5f293dc644de8b922a).
It adds the four-lane derivative (`signoff/ctb_4lane.toml`), the same RTL at
four lanes with twelve SRAM macros in an outline of its own, and keeps the
three configurations of release 1.2: the only change of their sources is
that the lane count's default comes from a define, and their netlists,
layouts and views are rebuilt byte for byte. `make signoff` from a clean
clone of it passed every step, and the four configurations then passed their
release runs, one at a time (run r16). The commits after it add the sign-off
record and the documents that give its figures, and change no source of a
build.

Release 1.2 is commit fab6e29 (fab6e29cbd9e8b3f0d965b8317a95730d756053d).
It keeps the outline, macros, pins, modes and targets of release 1.1 in all
three configurations, and takes back power and hold buffers: each SRAM clock
pin is gated by its own access, the chains of the first revision and the
grade are stitched again by clock leaf, both revisions take the grade's hold
recipe, every configuration is synthesized without full adders, and the
intra lengths are held at their own widths. `make signoff` from a clean clone
of it passed every step, and the three configurations then passed their
release runs, one at a time (run r14). The commits after it add the sign-off
record and the documents that give its figures, and change no source of a
build.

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

* `LANES` is 3, not 4, in the three released configurations. The first
  synthesis of the whole RTL gave about 60,000 cells at four lanes, and three
  lanes gave the count nearest the planned 48,000, as the plan's sizing rule
  asks. Throughput scales to match (375 CUs per 1000 cycles). The block holds
  11 macros, not 12. The four-lane derivative has the planned four lanes and
  12 macros, at 64,149 cells. In release
  1.2 every configuration is synthesized without full adders: the revisions'
  netlist has 49,592 cells and the grade's, at its own period, 48,873.
* The write-back writes one line-buffer entry every g columns, g being the
  narrowest CU width on the CTU's bottom row, so a CTU of one CU costs one
  write and the plan's 16-cycle case for such CTUs no longer applies.
* In the second revision the clock and reset pins, which keep their
  coordinates, stand east of the new south edge's centre, not west: the east
  edge moves in, so the centre moves west.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | Specification datasheet: units, pipeline, floorplan, clocks, budgets, second revision, 1 GHz grade, four-lane derivative |
| `doc/interface.rst` | Ports, records, bins, contexts, registers, resets, wavefront rules |
| `doc/verification.rst` | Test plan: the bench runs, what each checks, surviving mutants |
| `doc/design_review.rst` | Review findings with their fixes and covering runs |
| `doc/integration.rst` | Notes for chip integration: views, pins, clocks, power, both revisions, the grade and the derivative |
| `runs/` | Run table and the records of runs that decided something |
| `tools/README.rst` | The tools behind each step, with their versions |

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model's unit tests, the sign-off command on lock, design, bench,
coverage and mutants, the bench in the four-state simulator with the RTL
and SRAM model assertions, the four-state reset check, synthesis and the flow through global placement with the
floorplan and scan checks, equivalence of the placed netlist with the RTL,
the early sign-off run on the placed design of each revision and of the
grade, and the own cases of the pin comparison in both of its modes. At four
lanes it runs sign-off's design and bench groups (23 s) and the derivative's
early sign-off run (4 min). It prints one line per step and closes with
`N passed, N failed`. A CI run from a clean clone of commit 2f933b1, with an
empty HOME, passed 14 of 14 steps in 19 minutes on this machine with nothing
else running.

Other targets:

| Target | What it builds |
| --- | --- |
| `make synth` | Netlist at the slow corner, cells per unit |
| `make place` | Flow through placement and timing repair |
| `make final` | First revision through clock tree, routing, fill and GDS |
| `make east` | Second revision from the first revision's placed database to GDS |
| `make GRADE=1ghz final` | 1 GHz grade from synthesis to GDS; `GRADE=1ghz` also selects the grade for `place`, `views` and the checks |
| `make GRADE=4lane final` | Four-lane derivative from synthesis to GDS; `GRADE=4lane` also selects it for `place`, `views` and the checks |
| `make views`, `make views-east` | Hand-off views of each revision |
| `make pin-check`, `make pin-check-1ghz` | Pin comparison of the two revisions, and of the grade with the first revision |
| `make pin-check-release` | Every pin of each configuration against release 1.1's (`tests/fixtures/release_1.1`) |
| `make pin-check-4lane`, `make pin-table-4lane` | Every pin of the derivative against its committed pin table (`views/4lane/ctb_pins.def`), and that table written again |
| `make path-classes`, `make hold-classes` | Setup endpoints and hold buffers of a saved stage by class |
| `make picture` | Layout pictures of every configuration |
| `make signoff` | Every configuration, every own check and every whole sign-off run |
| `make model` | The Murphi models of the wavefront rules (outside CI) |

Make `build/` a link to a folder under /var/cache before building.
