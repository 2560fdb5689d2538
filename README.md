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
chip that needs 500 CUs in 1000 cycles. Every configuration holds spare cells
and a metal revision that software can read, and a flow stage makes
metal-only changes on a released layout.

The RTL is at base revision 3 (`REVISION` 0x00000300). Against base
revision 1 (releases 1.4 and 1.5) a picture takes the set committed before
its own first record, also when the lane has just discarded records after an
error, row 0 of a picture after a narrower one waits for wider rows further
up before it writes back, and the status copy for the ring is loaded only by
a transfer (plan sections 23 and 24). The four base configurations are laid
out from it, and metal revision 1, in which software clears a lane's sticky
error by writing 1 to its bit of `ERROR`, is laid out as a metal-only change
of each of them. Every whole sign-off run of the eight configurations ended
in SIGNOFF PASS, and every own check passed (run r27: `make signoff` of
commit 985795d, with three metal revisions' whole runs made again at commit
f574dd1). Base revision 3 is not yet released, since its release
runs are not made; the last release is 1.5 (see Releases and Open).

| First revision, 185.76 x 133.92 um | Second revision, 174.61 x 133.92 um | 1 GHz grade, 185.76 x 133.92 um |
| --- | --- | --- |
| ![Layout of the first revision](doc/ctb_layout.png) | ![Layout of the second revision](doc/ctb_east_layout.png) | ![Layout of the 1 GHz grade](doc/ctb_1ghz_layout.png) |

| Four-lane derivative, 203.904 x 146.88 um |
| --- |
| ![Layout of the four-lane derivative](doc/ctb_4lane_layout.png) |

The metal revisions of base revision 3 are its base layouts but for the
wiring of 53 nets (50 in the second revision, 75 at four lanes) on M2 to M7.

## Targets and results

The table gives each target of the specification against the figure
measured in each base configuration of base revision 3, from run r27
(`make signoff` of commit 985795d). Figures marked (est.) rest on the
typical-only SRAM views and are estimates. Cell counts, utilization and
power include the spare cells unless a row says otherwise, and the SLVT share
leaves them out.

| Target | Specification | First revision | Second revision | 1 GHz grade | Four lanes |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup slack (ps) | 850 MHz (1.176 ns); grade 1 GHz (1.000 ns) | +81.8 SS, +246.8 TT, +333.5 FF | +96.6 SS, +254.4 TT, +331.4 FF | +75.0 SS, +190.3 TT, +248.8 FF | +131.1 SS, +274.9 TT, +351.5 FF |
| Hold slack (ps), every corner | at least 0 | +44.3 SS, +27.9 TT, +12.8 FF | +38.1 SS, +23.1 TT, +11.5 FF | +22.5 SS, +19.2 TT, +14.6 FF | +41.0 SS, +23.3 TT, +13.7 FF |
| Scan shift, slack (ps) | 100 MHz | setup +690.5 SS, hold +12.8 FF | setup +726.8 SS, hold +11.5 FF | setup +679.6 SS, hold +14.6 FF | setup +737.4 SS, hold +13.7 FF |
| Uncertainty | setup 35 ps, hold 8 ps | in both modes' SDC, sdc check passes | same | same | same |
| Port budgets | CU 530 ps, bins 470 ps, ring 5 ns | met, port-register skew 14.8 ps | met, port-register skew 15.1 ps | met, port-register skew 23.2 ps | met, port-register skew 9.4 ps |
| Clock insertion, every sink | at most 350 ps | 274.0 SS, 204.4 TT, 165.5 FF (ps) | 291.7 SS, 213.9 TT, 168.7 FF (ps) | 279.2 SS, 206.1 TT, 166.1 FF (ps) | 296.8 SS, 216.3 TT, 170.8 FF (ps) |
| Clock skew, every sink | at most 80 ps | 56.0 SS, 46.5 TT, 41.7 FF (ps) | 31.0 SS, 24.2 TT, 20.5 FF (ps) | 70.4 SS, 53.6 TT, 45.3 FF (ps) | 25.1 SS, 17.1 TT, 13.6 FF (ps) |
| SLVT share | at most 32% of cells | 1.16% (spares left out) | 4.15% | 2.18% | 4.46% |
| Routing layers | signals M1 to M7, power M8 and M9 | routing check passes, top layer M7 | same | same | same |
| Static IR drop | 2.5% a rail (block share 1.5%) | VDD 0.81%, VSS 0.79% (est.) | VDD 0.67%, VSS 0.81% (est.) | VDD 0.96%, VSS 0.98% (est.) | VDD 0.68%, VSS 0.67% (est.) |
| Utilization (own script) | 50% at the start; about 55% in the second | 50.8% placed, 51.8% final | 54.1% placed, 55.9% final | 50.8% placed, 52.1% final | 51.8% placed, 53.3% final |
| Outline | 1.4:1; east edge in by 6%; grade as the first; four lanes: aspect 1.38 to 1.42, final fill 48% to 56% | 185.76 x 133.92 um, goal passes | 174.61 x 133.92 um, goal passes | 185.76 x 133.92 um, goal passes | 203.904 x 146.88 um, aspect 1.40, goals pass |
| Frozen netlist and pins | second revision: sizing and buffers only; kept edges identical; every pin as in release 1.1; four lanes: as its own pin table | 487 pins identical to release 1.1 | frozen check passes (logic, pin order); 487 pins identical to release 1.1 | 487 pins identical to the first revision and to release 1.1 | 602 pins identical to its committed pin table |
| Size | about 48,000 cells | 49,251 cells synthesized, 56,490 placed | same netlist, 59,205 placed | 49,569 cells synthesized, 57,468 placed | 65,028 cells synthesized, 74,917 placed |
| Spare cells (own script) | at least 1% of placed cells, at most 3% of cell area, every site within 20 um of a whole cluster | 1,672 in 88 clusters, 2.96% of cells, 2.60% of area, 19.90 um | 1,672, 2.82%, 2.56%, 19.90 um | 1,672, 2.91%, 2.59%, 19.90 um | 2,052 in 108 clusters, 2.74%, 2.42%, 18.17 um |
| Metal revision | REVISION readable by software; each metal bit changed in M1 to M3 alone | REVISION 0x00000300 (base 3, metal 0); 8 bit nets on M1 to M3 | same | same | same |
| Throughput | 125 CUs per 1000 cycles a lane (375 at 3 lanes, 500 at 4) while no lane waits for another | 807 (269, 270, 269 a lane); 969 on one-CU CTUs | same RTL and bench | same RTL and bench | 1,047 (269, 268, 269, 238); 1,292 on one-CU CTUs |
| Latency, record to first bin | at most 10 cycles | 8 | same | same | 8 |
| Macros | 8 banks, 1 queue a lane (12 at 4 lanes) | 8 banks, 3 queues, each clock pin gated by its access | same, in the same places | same, in the same places | 8 banks, 4 queues, each clock pin gated by its access |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS passes | same | same | same |
| Power on the workload | none set | 34.62 mW at TT (est.) | 34.73 mW at TT (est.) | 37.50 mW at TT (est.) | 40.94 mW at TT (est.) |
| Hand-off views | GDS, LEF, Liberty, pin order | built; models within 0.58 ps of flat timing, reset arcs included | built; models within 0.61 ps | built; models within 0.88 ps | built; models within 1.01 ps |
| Hold buffers (own script) | release 1.4: each class within 10% of release 1.3's | 1,404, every class lower than in 1.3 | 3,429; scan links 2,361 against 1,972 (+19.7%, pending) | 1,271; other endpoints 206 against 183 (+12.6%, pending) | 1,625; scan links 418 against 373 (+12.1%) and input ports 470 against 420 (+11.9%), pending |

The insertion and skew come from the project's clock script
(`make clock-check`, `make east-clock-check`, `make GRADE=1ghz clock-check`,
`make GRADE=4lane clock-check`), because the sign-off command's own clock
figures count registers only. The bench figures are the same in the three
three-lane configurations, since they share the RTL and bench. At four lanes
the bench runs the four-lane cases (`doc/verification.rst`, section 6).
The spare figures are those of the routed layouts, and the hold buffers are
counted by class with `make hold-classes`.

### Base revision 3 against release 1.4

The table compares each base configuration with release 1.4's, from the
whole sign-off runs of r27 and r17, the clock script and the hold buffers by
class. Power is sign-off's at TT on the workload, in mW.

| Figure | First 1.4 | First 3 | Second 1.4 | Second 3 | Grade 1.4 | Grade 3 | Four lanes 1.4 | Four lanes 3 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Power, total (est.) | 34.66 | 34.62 | 34.68 | 34.73 | 37.48 | 37.50 | 40.93 | 40.94 |
| Setup at SS (ps) | +108.7 | +81.8 | +130.3 | +96.6 | +81.0 | +75.0 | +92.6 | +131.1 |
| Hold at FF (ps) | +15.8 | +12.8 | +12.5 | +11.5 | +15.0 | +14.6 | +14.2 | +13.7 |
| Core clock insertion, skew at SS (ps) | 261.5, 28.0 | 274.0, 56.0 | 267.6, 40.8 | 291.7, 31.0 | 277.9, 62.7 | 279.2, 70.4 | 272.5, 26.3 | 296.8, 25.1 |
| Port-register skew (ps) | 12.4 | 14.8 | 15.9 | 15.1 | 19.0 | 23.2 | 9.2 | 9.4 |
| Cells synthesized | 48,905 | 49,251 | 48,905 | 49,251 | 49,029 | 49,569 | 64,206 | 65,028 |
| Cells placed | 56,511 | 56,490 | 58,671 | 59,205 | 57,178 | 57,468 | 73,024 | 74,917 |
| Hold buffers, SRAM inputs | 640 | 634 | 802 | 631 | 572 | 375 | 746 | 681 |
| Hold buffers, scan links | 255 | 302 | 2,361 | 2,361 | 332 | 406 | 420 | 418 |
| Hold buffers, input ports | 263 | 374 | 410 | 375 | 380 | 284 | 376 | 470 |
| Hold buffers, other | 74 | 94 | 74 | 62 | 109 | 206 | 53 | 56 |
| Hold buffers, total | 1,232 | 1,404 | 3,647 | 3,429 | 1,393 | 1,271 | 1,595 | 1,625 |

The comparisons of releases 1.4 with 1.3 and of the metal revisions with
release 1.4 are in runs r17, r19 and r21.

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
* Release 1.4: every configuration holds 88 clusters of 19 spare cells
  (108 at four lanes) on a grid over its core, within every bar of the
  spare-cell script, and the read-only REVISION register (0x06) with a base
  revision of 1 and a metal revision from eight revision cells, whose bit
  nets stay on M1 to M3 (`make eco-check`). The RTL change, after RTL freeze,
  answers the review of release 1.3 (plan section 20.2). The bench and every
  released case are unchanged; the revision case carries ring_reset's script
  with the read added and takes its run in the design files (run r17).
* The metal-only change stage (`make eco-start`, `make eco-trial`) rebuilds a
  release in a checkout of its own, holds it to its recorded digests, routes
  only the changed nets and splices them into the DEF. Its trial raised the
  first revision's metal revision from 0 to 1 in 105 s, changing M1, M2, M3,
  V1 and V2 alone, and its sign-off, run from the release checkout with a
  frozen check of the base layers, pins, outline and M4 to M9 with V3 to V8,
  ended in SIGNOFF PASS (run r17). A moved cell fails that check.
* The cause of lane 3's lower rate in the four-lane workload is the
  wavefront order acting on the case, not the design
  (`doc/verification.rst`, section 6.1).
* Release 1.5: metal revision 1 of the first and second revisions makes
  `ERROR` write-one-to-clear (plan section 21, interface section 7.3). The
  RTL, model and case changes stand as a patch on release 1.4
  (`eco/metal1/`), whose copy runs the new case `errors_clear` in the
  errors run and kills 15 mutants of the change. The change takes 21 spares
  and REVISION bit 0's tie-high in each revision, chosen by
  `scripts/eco_spares.py` from the routed starts, which are rebuilt from
  release 1.4 and held to records taken from two clean rebuilds. The stage
  routed about 50 nets on M2 to M7 in 100 s, and each metal revision's whole
  sign-off, with a frozen check of the base layers, pins, pin order, outline,
  M8, M9, V7 and V8, equivalence and RTL comparison with the patched RTL, and
  two faults that the frozen check catches, ended in SIGNOFF PASS (run r19).
* The stage now serves the second revision's scripted start too: a record
  names its revision's flow, and the final steps run the release checkout's
  own flow call of that revision.
* The spare figures, the cluster maps, power by part and the SLVT share count
  a spare as free only while every input is on its cluster's tie nets, and
  `views/*/spare_clock_leaves.txt` gives each cluster's nearest clock leaf
  with no clock gate above it (integration section 11.1).
* The grade's extra SRAM-input hold buffers (572 against 365) were traced to
  the release 1.4 tree, which feeds 9 of the 14 SRAM clock copies from one
  second-level net that the launching registers of four macros do not share;
  the pending row gives the figures (run r19, section 8).
* Metal revision 1 of the 1 GHz grade and the four-lane derivative of base
  revision 1 (plan section 22), which no release names, made from their own spares by descriptions
  of their own netlists (`eco/metal1/logic_1ghz.txt`, `logic_4lane.txt`),
  whose terms were found by the Boolean function of each net's cone. The
  grade takes 21 spares, the derivative 31, among them a NOR2 a lane for a
  sticky hold term that also feeds the snapshot and a spare delay cell in the
  scan link into the request bits. Both whole runs ended in SIGNOFF PASS
  (run r21), with the grade's new core paths timed at 1.000 ns.
* The stage knows four flows: a record names one with its make arguments,
  target and folder, and one that disagrees is refused. The starts of the
  grade and the derivative come from two agreeing rebuilds of release 1.4,
  and release 1.5's two results are recorded from two agreeing rebuilds of
  its commit, with a digest of every net's wiring, and held to that record
  in `make signoff`. The three-lane copy of release 1.5 is held file by file
  to its digests (`eco/metal1/copy_3lane.sha256`).
* The change's bench at four lanes (`errors_clear_4lane`,
  `ring_reset_rev1_4lane`), a unit bench of the core's error register that
  kills the two clear-term mutants no case reached, five mutants on lane 3
  (22 of 22 killed), and `errors_write_rev0`, a write of ones to `ERROR` at
  metal revision 0 that CI runs on the main RTL. Release 1.5's three bench
  weaknesses are closed by them.
* CI runs its independent steps side by side and took 11 and 14 minutes in
  dry runs from a clean clone, against 20 to 23 one step after another.
* Base revision 2 (plan section 23). The lane of row 0 of a picture takes
  the pending set at the row's first record, and the next lane waits for
  that; the scoreboard's count comes from the nearest row above that has not
  completed; the status copy is loaded only at a take. The cases
  `commit_timing` and `wider_above` (and `_4lane`) fail on base revision 1
  and pass on base revision 2 (`doc/verification.rst`, section 3.3), the
  message model has three pictures and both repairs as switches whose
  removal it catches (interface section 6.4), and every released case passes
  but the revision cases of base revision 1, which read REVISION 0x00000200.
  The interface specification states which commit a picture takes as the
  sender sees it (section 8). The timing models carry the reset arcs to the
  ports that fall with each reset, held to flat timing at SS, TT and FF.
* The four base configurations of base revision 2. In run r23 every build,
  own check and whole run passed but the revision-net check: the grade's
  REVISION bit 2 net took a 0.144 um jog on M4, although its global route
  guides held M1 to M3. A step after detailed routing now routes any bit net
  above M3 again under a blockage on M4 and V3 (`flow/scripts/revision_route.tcl`),
  which moved that net and 9 neighbours and left the other configurations
  unchanged. `make signoff` of f44e8c1 then passed all 41 steps (run r24).
* Metal revision 1 as a patch on base revision 2 (`eco/metal1/`): its bench,
  released runs, unit bench and all 22 mutants pass in the patched copy. The
  judge of its released runs had judged nothing since the four-lane form was
  added, because a second macro of the same name replaced it; it judges
  again, and fails on each of three bad inputs.
* Metal revision 1 of the four configurations of base revision 2 (plan
  section 23.6). The starts are rebuilt from f44e8c1 and held to records
  from two agreeing rebuilds; each netlist's description
  (`eco/metal1/logic*.txt`) names the terms of base revision 2's netlists,
  and the change takes 21 spares in each three-lane configuration and 31 at
  four lanes (integration section 12). The stage routed 51 nets (73 at four
  lanes) on M2 to M7 with no marker; in the second revision and the grade
  the rewired REVISION bit 0 net is routed again below M4. Each result is
  held to a record with its wiring, from two agreeing builds, and a wire
  added on M4 fails it (run r25). `make signoff` of e5d218a passed all 64
  steps, with SIGNOFF PASS in all eight whole runs (run r26).
* Base revision 3 (plan section 24). A record that the lane discards after
  an error no longer settles row 0 of the next picture, so a picture that
  follows a CTU in error takes the set committed before its own first
  record. The case `commit_after_error` (and `_4lane`) fails on base
  revision 2 at the second picture's first bin and passes on base revision
  3 (`doc/verification.rst`, section 3.3), and the model writes every other
  case again unchanged. The four base configurations were laid out again,
  and metal revision 1 was made again on their routed layouts, with the
  terms of each description found again in the new netlists by
  `scripts/eco_cones.py`. The change takes 21 spares in each three-lane
  configuration and 33 at four lanes, where the ring data inputs of lanes 1
  and 2 reach their request bits through spare delay cells for hold at FF,
  and `make metal1-paths` fails on a negative slack. The stage routed 53,
  50, 53 and 75 nets on M2 to M7 with no marker. Every whole run of the
  eight configurations ended in SIGNOFF PASS (run r27).

Open:

* Base revision 3 is not released: its release runs are not made and no
  release names it. The lowest hold slack of the eight configurations is
  +6.5 ps, in the grade's metal revision (run r27).
* Timing, power and IR drop through the SRAMs rest on typical-only views and
  are estimates. Sign-off adds the specification's 1.5 and 1.8 mW a macro to
  the views' own macro power, so the drop is counted against more macro power
  (24.5 mW in the first revision) than the requirements assume (17.4 mW).
* The DRC deck runs on a sample of the die's windows, as the sign-off command
  draws them.
* Four mutants survive every three-lane run (20, 21, 91 and 102), and six at
  four lanes (20, 21, 23, 24, 95, 103), of which mutant 103 is not analysed
  (`doc/verification.rst`, sections 5.1 and 6). The cases of the set
  hand-over (`commit_timing`, `commit_after_error`) and of rule 2 run
  beside the twelve runs and take no part in the mutation check. The sign-off bench runs without assertions, so a mutant on
  an SRAM clock gate's enable would be proved equivalent or survive there;
  the four-state bench of CI holds the gates.
* The timing models leave out the crossing bounds between `clk` and
  `ring_clk`, which name an end point. No port arc rests on them.
* The second revision's scan-link hold buffers (2,361 against 1,972 in
  release 1.3, +19.7%) stay over the 10% that release 1.4 set, since it keeps
  the first stitch and its frozen check allows no rewiring of scan inputs.
  In the layouts of base revision 3 the grade's hold buffers on other
  endpoints (206 against 183, +12.6%) and the derivative's on scan links (418
  against 373, +12.1%) and input ports (470 against 420, +11.9%, nearly all
  on `cu_data`) are over that bar too; their cause is not analysed. Each
  stands in `signoff/pending`. Every other class of every configuration is
  within 10% of release 1.3's.
* The grade's skew over every sink is 70.4 ps at SS, within the 80 ps limit,
  since its SRAM clock gates are fed two buffers above their leaf. The first
  revision's is 56.0 ps at SS (29.2 ps at base revision 2), and its setup
  slack at SS +81.8 ps (+103.0 ps); both are within their limits and the
  cause is not analysed.
* At four lanes the errors case's alignment of two errors in one cycle rests
  on a gap found in simulation.
* The metal revisions of base revision 1 (release 1.5, and the grade and the
  derivative of run r21) and every layout of base revision 2 lack the repair
  of base revision 3, and are not delivered again.
* In the metal revisions of base revision 3 the farthest site from a whole
  spare cluster is 31.94 um (32.91 um at four lanes), over the 20 um of
  the base layouts, since the change uses spares of clusters near its
  terms. Their whole runs, from the root of the patched copy under
  `build/`, have no lock beside them.
* Global routing ended with M6 edges over their adjusted capacity by one
  track each: 14 in the grade and 1 in the derivative (run r27).
  Detailed routing is clean in every configuration.
* After power-up the first transfer carries the status copy's undefined
  power-up state, so the read-only counters are undefined until the second
  transfer (interface section 9).

## Sign-off

`make signoff` builds every base configuration from synthesis and runs, one
line a step with a closing count: for each the build, the clock script at SS,
TT and FF, the utilization, SLVT and pin figures, the spare-cell figures, the
scan shift through every chain of the routed netlist, the hand-off views with
their check against flat timing, and the whole sign-off run
(`signoff/ctb.toml`, `signoff/ctb_east.toml`, `signoff/ctb_1ghz.toml`,
`signoff/ctb_4lane.toml`). It also holds every revision bit's net to M1 to
M3, runs the four-state reset check and every pin comparison, and runs the
cases of the set hand-over (`commit_timing`, `commit_after_error`) and of
rule 2 at three and four lanes and the revision case at metal revision 1,
which no design file runs. For metal
revision 1 it rebuilds base revision 3 in a checkout of commit 230b37b and
holds each start to its record, compares the committed change files with
what their generator writes, makes each change and holds its result to its
record, and runs the patched copy's synthesis, bench, released runs, mutants
and four-state bench, each metal revision's own checks, path timing and
views, and its whole run from the root of the patched copy
(`signoff/ctb_metal1.toml`, `ctb_east_metal1.toml`, `ctb_1ghz_metal1.toml`,
`ctb_4lane_metal1.toml`). Only a step that ends in SIGNOFF PASS counts as signed
off. `SIGNOFF_ARGS=--record` or `--release` go to every sign-off run. Each
whole run takes `WHOLE_RUN_CORES` cores (5 unless set) and prints its peak
memory. At most two go side by side and never two four-lane runs together;
started together on every core, three three-lane runs ran out of memory (run
r13). The machine should run nothing else meanwhile. Run r27 gives the time
and peak memory of `make signoff` from a clean clone.

The files of base revision 2's metal revision (`eco/metal1/ctb_metal1.patch`,
`copy_3lane_base2.sha256`, `logic.txt`, `logic_1ghz.txt`, `logic_4lane.txt`,
`first.txt`, `second.txt`, `1ghz.txt`, `4lane.txt` and
`flow/eco/base2_*.toml`) stay in the tree outside the build and CI, and run
at commit d8b31cb.

The project needs the installed `signoff` command, which is the project's
sign-off. Synthesis, layout, simulation and equivalence run on the tools that
`tools/README.rst` names.

## Releases

Base revision 3 is not yet released. `make signoff` of commit 985795d from a
clean clone beside the lock, which builds and judges its four base
configurations and their metal revision 1, passed 61 of its 64 steps in 110
minutes. The three failures were metal revisions' whole runs whose crossing
entries named base revision 2's spare flops; commit f574dd1 names base
revision 3's, and the three runs, made again in the same clone, ended in
SIGNOFF PASS like the other five (run r27). The release waits for the
release runs. A CI dry run of f574dd1 from a clean clone with an empty HOME
passed all 23 steps in 550 s on 8 cores (`STEP_CORES=8`) beside the last
whole run. The commits after f574dd1 add the run record, the sign-off rows
and the documents, and change no source of a build. Base revision 2 (commits f44e8c1 for its
base layouts and e5d218a with its metal revisions, runs r23 to r26) was never
released; base revision 3 replaces all eight of its layouts. The candidate of
release 1.6 (commit 24122aa, runs r21 and r22), which added metal revision 1
of the grade and the derivative on base revision 1, was never named either.

Release 1.5 is commit d2ef79d (d2ef79d5869d6cc1d37fd2e547fbfc7e07b7193b).
It adds metal revision 1 of the first and second revisions, a metal-only change of release 1.4's routed
layouts made from their spare cells, in which a write of 1 to a bit of
`ERROR` clears that lane's sticky error (interface section 7.3) and REVISION
reads 0x00000101. The four base configurations are release 1.4's: their
sources and layouts are unchanged, their records and the release's own first
and second revisions equal those of release 1.4. The change's RTL, model and
case stand as a patch on release 1.4 (`eco/metal1/`), the main RTL, the
testbench and every released case are unchanged, and every pin, pin order,
outline, base layer and the masks M8, M9, V7 and V8 of both revisions are as
released. Against release 1.4 the metal-only change stage serves the second
revision, the spare figures count used spares as logic, and each cluster's
nearest ungated clock leaf is listed. `make signoff` from a clean clone of it
passed all 49 steps in 128 minutes, with SIGNOFF PASS for all six
configurations, and the six then passed their release runs, one at a time
(run r20). The commits after it add a make target and sign-off step for the
patched copy's four-state bench and reset check (run by hand on the release,
run r20), move the layout tool's call of the path timing into `tools/`, and
add the documents that give its figures; they change no source of a build.

Release 1.4 is commit 4fd068f (4fd068f882053c3c6e872eb118dcfd39e993f313). It adds, as a
full-layer change of all four configurations, spare cells in clusters over
each core, the read-only REVISION register with its revision cells, and the
metal-only change stage with its trial, which raises the first revision's
metal revision to 1. Its layouts are built from the same sources as those of
commit 10bb6b6, which `flow/eco/start_ctb.toml` names as the stage's start:
the commits between add the cluster map to the views, the record of the
start's digests and the documents. Against release 1.3 the RTL gains the
REVISION register (after RTL freeze, plan section 20.2), the bench and every
released case are unchanged, and every pin is as before. `make signoff` from
a clean clone of it passed all 38 steps in 97 minutes, with SIGNOFF PASS for
the four configurations and the trial, and the four configurations then
passed their release runs, one at a time (run r18).
The commits after it add the sign-off record and the documents that give its
figures, and change no source of a build.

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
| `doc/integration.rst` | Notes for chip integration: views, pins, clocks, power, both revisions, the grade, the derivative, the ECO provisions, metal revision 1 and base revision 2 |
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
lanes it runs sign-off's design and bench groups and the derivative's early
sign-off run. It runs the revision cases of metal revision 1 at three and
four lanes on the RTL of that revision, the bench of metal revision 1 in the
patched copy of base revision 2 (its model tests, its cases as its model
writes them, and its twelve runs), the copy's two four-lane cases with the
check that they are what its model writes (`make metal1-bench-4lane`), and on
the main RTL the cases of the set hand-over and of rule 2 at three and four
lanes, the write of ones to `ERROR` at metal revision 0 (`errors_write_rev0`)
and the four-lane ring reset, which no design file runs. It also runs the
spare-cell figures of the first revision and the derivative at global
placement.

Steps run side by side. Each step holds a share of the cores that `nproc`
gives when CI starts, and is started once the steps that it follows have
ended and its share is free. Every layout step and its early sign-off run are
pinned to a fifth of the cores (`THREADS` and the sign-off command's `-j`),
the sign-off bench step to two fifths, and every other step to one or two.
The first revision is synthesized and placed once, by the step `place`, and
its spare figures, equivalence, scan check and both revisions' early runs
read that placement. The grade and the derivative each build their own. A
step that follows a failed one runs alone, because it may build again what
that one left unbuilt. CI prints a line as each step starts and ends, keeps
each step's output in `build/ci/NAME.log`, and closes with
`N passed, N failed`. Its time on this machine is given in run r24.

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
| `make spare-figures`, `make east-spare-figures` | Spare cells of a routed layout by function, their share and reach, and the cluster map (`GRADE=` selects the grade or the derivative) |
| `make eco-start`, `make eco-trial`, `make eco-check` | The release checkout rebuilt and held to `flow/eco/start_ctb.toml`, the metal-only change of `flow/eco/ECO_NAME.txt`, and every revision bit's net on M1 to M3 |
| `make eco-record ECO_COMMIT=C` | The digests of a release's configuration, into the record (`ECO_RECORD_FLOW` and `ECO_RECORD_ARGS` name another configuration's flow and make arguments, `ECO_RECORD_VARIANT` and `ECO_RECORD_EXTRA=--routing` a metal revision's result) |
| `make metal1-starts`, `make metal1-changes`, `make metal1-change-check` | Base revision 2 (commit f44e8c1) rebuilt and held to `flow/eco/base2_*.toml`; the change files written again, or compared with the committed ones (`M1_REVISIONS` names a subset of `first second 1ghz 4lane`) |
| `make metal1-layouts`, `make metal1-layout-records`, `make metal1-record ECO_COMMIT=C` | Metal revision 1 of each configuration, to GDS, with its chain file; each result held to `flow/eco/base2_metal1_*.toml`, with a wire added as a fault; those records written again |
| `make metal1-copy`, `make metal1-synth`, `make metal1-bench`, `make metal1-released`, `make metal1-unit`, `make metal1-mutants` | The patched copy of base revision 2, its synthesis at metal revision 1 with each configuration's settings, its bench, the released runs, the unit bench of its error register and the change's mutants in it |
| `make metal1-bench-4lane`, `make metal1-bench-4lane-all`, `make metal1-released-4lane`, `make metal1-4state` | The copy's four-lane cases, its four-lane design file's twelve runs and the released four-lane cases at metal revision 1, and its four-state bench and reset check |
| `make metal1-checks`, `make metal1-paths`, `make metal1-views`, `make metal1-results` | Own checks, timing of the paths through the spares and views of each metal revision, and what their sign-off reads, into the copy |
| `make picture` | Layout pictures of every configuration |
| `make signoff` | Every base configuration and metal revision, every own check and every whole sign-off run |
| `make model` | The Murphi models of the wavefront rules (outside CI) |

Make `build/` a link to a folder under /var/cache before building.
