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
chip that needs 500 CUs in 1000 cycles. From release 1.4 every configuration
holds spare cells and a metal revision that software can read, and a flow
stage makes metal-only changes on a released layout. Release 1.5 adds metal
revision 1 of the first and second revisions, a metal-only change made from
their spare cells, in which software clears a lane's sticky error by writing
1 to its bit of `ERROR`. Release 1.6 makes the same change on the 1 GHz
grade and the four-lane derivative.

| First revision, 185.76 x 133.92 um | Second revision, 174.61 x 133.92 um | 1 GHz grade, 185.76 x 133.92 um |
| --- | --- | --- |
| ![Layout of the first revision](doc/ctb_layout.png) | ![Layout of the second revision](doc/ctb_east_layout.png) | ![Layout of the 1 GHz grade](doc/ctb_1ghz_layout.png) |

| Four-lane derivative, 203.904 x 146.88 um |
| --- |
| ![Layout of the four-lane derivative](doc/ctb_4lane_layout.png) |

The metal revisions' layouts are those of the configurations above but for
the wiring of 50 to 70 nets on M1 to M7.

Six configurations are signed off in release 1.5: the four base
configurations (`signoff/ctb.toml`, `signoff/ctb_east.toml`,
`signoff/ctb_1ghz.toml`, `signoff/ctb_4lane.toml`), whose sources and
layouts are release 1.4's, and metal revision 1 of the first and second
revisions (`signoff/ctb_metal1.toml`, `signoff/ctb_east_metal1.toml`).
Metal revision 1 of the grade and the derivative
(`signoff/ctb_1ghz_metal1.toml`, `signoff/ctb_4lane_metal1.toml`) ended in
SIGNOFF PASS in its own whole runs (run r21), and release 1.6, which is to
carry all eight, is not yet named (see Releases). The metal revisions keep
every cell, place, fill cell, pin and the layers M8, M9, V7 and V8 of release
1.4 and read REVISION 0x00000101. The figures of the base configurations come
from run r17, those of the metal revisions from runs r19 and r21. Four
hold-buffer classes of release 1.4 and the open steps of release 1.6 stand in
`signoff/pending` (see Open). The releases are described under Releases.

## Targets and results

The table gives each target of the specification against the figure
measured in each configuration, from run r17 (sources of commit 10bb6b6) for
the four base configurations and from runs r19 and r21 for the metal
revisions (m1).
Figures marked (est.) rest on the typical-only SRAM views and are estimates.
Cell counts, utilization and power include the spare cells unless a row says
otherwise, and the SLVT share leaves them out.

| Target | Specification | First revision | Second revision | 1 GHz grade | Four lanes | First, m1 | Second, m1 | Grade, m1 | Four lanes, m1 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock, setup slack (ps) | 850 MHz (1.176 ns); grade 1 GHz (1.000 ns) | +108.7 SS, +260.1 TT, +338.8 FF | +130.3 SS, +272.2 TT, +345.8 FF | +81.0 SS, +190.5 TT, +246.0 FF | +92.6 SS, +268.0 TT, +338.0 FF | +108.6 SS, +260.9 TT, +339.0 FF | +129.8 SS, +272.7 TT, +345.9 FF | +81.0 SS, +189.3 TT, +247.0 FF | +92.6 SS, +268.4 TT, +338.4 FF |
| Hold slack (ps), every corner | at least 0 | +43.1 SS, +25.9 TT, +15.8 FF | +29.1 SS, +19.7 TT, +12.5 FF | +36.9 SS, +26.7 TT, +15.0 FF | +31.9 SS, +22.2 TT, +14.2 FF | +43.1 SS, +26.2 TT, +14.0 FF | +28.6 SS, +20.2 TT, +12.7 FF | +37.0 SS, +25.8 TT, +15.0 FF | +31.9 SS, +22.2 TT, +8.2 FF |
| Scan shift, slack (ps) | 100 MHz | setup +666.0 SS, hold +15.8 FF | setup +650.8 SS, hold +12.5 FF | setup +661.5 SS, hold +15.0 FF | setup +751.3 SS, hold +14.2 FF | setup +664.6 SS, hold +14.0 FF | setup +649.5 SS, hold +12.7 FF | setup +660.5 SS, hold +15.0 FF | setup +750.9 SS, hold +8.2 FF |
| Uncertainty | setup 35 ps, hold 8 ps | in both modes' SDC, sdc check passes | same | same | same | same | same | same | same |
| Port budgets | CU 530 ps, bins 470 ps, ring 5 ns | met, port-register skew 12.4 ps | met, port-register skew 15.9 ps | met, port-register skew 19.0 ps | met, port-register skew 9.2 ps | met, port-register skew 28.5 ps | met, port-register skew 19.5 ps | met, port-register skew 29.8 ps | met, port-register skew 45.7 ps |
| Clock insertion, every sink | at most 350 ps | 261.5 SS, 192.1 TT, 154.1 FF (ps) | 267.6 SS, 199.2 TT, 160.5 FF (ps) | 277.9 SS, 204.5 TT, 163.5 FF (ps) | 272.5 SS, 201.0 TT, 161.7 FF (ps) | core clock as the first revision; ring clock 163.2 SS, 119.1 TT, 93.6 FF (ps) | core clock as the second revision; ring clock 148.1 SS, 108.0 TT, 85.2 FF (ps) | core clock as the grade; ring clock 173.8 SS, 126.4 TT, 99.3 FF (ps) | core clock as the derivative; ring clock 189.5 SS, 137.0 TT, 107.1 FF (ps) |
| Clock skew, every sink | at most 80 ps | 28.0 SS, 23.6 TT, 22.6 FF (ps) | 40.8 SS, 30.6 TT, 26.6 FF (ps) | 62.7 SS, 48.2 TT, 40.7 FF (ps) | 26.3 SS, 21.3 TT, 19.6 FF (ps) | core clock as the first revision; ring clock 41.3 SS, 30.3 TT, 23.7 FF (ps) | core clock as the second revision; ring clock 38.9 SS, 27.5 TT, 21.2 FF (ps) | core clock as the grade; ring clock 39.4 SS, 27.8 TT, 21.4 FF (ps) | core clock as the derivative; ring clock 51.1 SS, 37.1 TT, 29.7 FF (ps) |
| SLVT share | at most 32% of cells | 3.68% (spares left out) | 4.16% | 4.99% | 2.57% | 3.68% (free spares left out) | 4.16% | 4.98% | 2.57% |
| Routing layers | signals M1 to M7, power M8 and M9 | routing check passes, top layer M7 | same | same | same | same; the change routes on M2 to M7 | same | same; the change routes on M2 to M7 | same |
| Static IR drop | 2.5% a rail (block share 1.5%) | VDD 0.67%, VSS 0.79% (est.) | VDD 0.77%, VSS 0.91% (est.) | VDD 0.80%, VSS 0.85% (est.) | VDD 0.64%, VSS 0.71% (est.) | VDD 0.67%, VSS 0.79% (est.) | VDD 0.77%, VSS 0.91% (est.) | VDD 0.80%, VSS 0.85% (est.) | VDD 0.64%, VSS 0.71% (est.) |
| Utilization (own script) | 50% at the start; about 55% in the second | 50.6% placed, 51.7% final | 54.0% placed, 55.6% final | 50.7% placed, 51.9% final | 51.7% placed, 52.9% final | 51.7% final | 55.6% final | 51.9% final | 52.9% final |
| Outline | 1.4:1; east edge in by 6%; grade as the first; four lanes: aspect 1.38 to 1.42, final fill 48% to 56% | 185.76 x 133.92 um, goal passes | 174.61 x 133.92 um, goal passes | 185.76 x 133.92 um, goal passes | 203.904 x 146.88 um, aspect 1.40, fill 52.3%, goals pass | as the first revision, goal passes | as the second revision, goal passes | as the grade, goal passes | as the derivative, goals pass |
| Frozen netlist and pins | second revision: sizing and buffers only; kept edges identical; every pin as in release 1.1; four lanes: as its own pin table | 487 pins identical to release 1.1 | frozen check passes (logic, pin order); 487 pins identical to release 1.1 | 487 pins identical to the first revision and to release 1.1 | 602 pins identical to its committed pin table | frozen check against release 1.4 passes (base layers, pins, pin order, outline; M8, M9, V7, V8); 487 pins identical to release 1.1 | same against the second revision; 487 pins identical to release 1.1 | frozen check against release 1.4 passes; 487 pins identical to release 1.1 | frozen check against release 1.4 passes; 602 pins identical to its pin table |
| Size | about 48,000 cells | 48,905 cells synthesized, 56,511 placed | same netlist, 58,671 placed | 49,029 cells synthesized, 57,178 placed | 64,206 cells synthesized, 73,024 placed | 48,885 cells synthesized from the patched RTL, 56,511 placed | 48,885, 58,671 placed | 49,302 cells synthesized from the patched RTL at 1.000 ns, 57,178 placed | 64,187 synthesized from the patched RTL at four lanes, 73,024 placed |
| Spare cells (own script) | at least 1% of placed cells, at most 3% of cell area, every site within 20 um of a whole cluster | 1,672 in 88 clusters, 2.96% of cells, 2.61% of area, 19.90 um | 1,672, 2.85%, 2.57%, 19.90 um | 1,672, 2.92%, 2.59%, 19.90 um | 2,052 in 108 clusters, 2.81%, 2.45%, 18.17 um | 1,651 free, 21 used, 84 of 88 clusters whole, 31.94 um from a whole cluster (not judged after a change) | 1,651 free, 21 used, 83 whole, 31.94 um | 1,651 free, 21 used, 83 of 88 whole, 31.94 um | 2,021 free, 31 used, 104 of 108 whole, 32.75 um |
| Metal revision | REVISION readable by software; each metal bit changed in M1 to M3 alone | REVISION 0x00000100 (base 1, metal 0); 8 bit nets on M1 to M3 | same | same | same | REVISION 0x00000101 (metal 1); 8 bit nets on M1 to M3 | same | same | same |
| Throughput | 125 CUs per 1000 cycles a lane (375 at 3 lanes, 500 at 4) | 807 (269, 270, 269 a lane); 969 on one-CU CTUs | same RTL and bench | same RTL and bench | 1,047 (269, 268, 269, 238); 1,292 on one-CU CTUs | 807, bench of the patched copy | same | 807, bench of the patched copy at 1.000 ns | 1,047, bench of the patched copy at four lanes |
| Latency, record to first bin | at most 10 cycles | 8 | same | same | 8 | 8 | 8 | 8 | 8 |
| Macros | 8 banks, 1 queue a lane (12 at 4 lanes) | 8 banks, 3 queues, each clock pin gated by its access | same, in the same places | same, in the same places | 8 banks, 4 queues, each clock pin gated by its access | as the first revision | as the second revision | as the grade | as the derivative |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS passes | same | same | same | same | same | same | same |
| Power on the workload | none set | 34.66 mW at TT (est.), spares 0.6 uW | 34.68 mW at TT (est.) | 37.48 mW at TT (est.) | 40.93 mW at TT (est.) | 34.66 mW at TT (est.) | 34.68 mW at TT (est.) | 37.48 mW at TT (est.) | 40.93 mW at TT (est.) |
| Hand-off views | GDS, LEF, Liberty, pin order | built; models within 0.87 ps of flat timing | built; models within 0.55 ps of flat timing | built; models within 0.95 ps of flat timing | built; models within 1.00 ps of flat timing | built; abstract equal to the first revision's; models within 0.87 ps of flat timing | built; abstract equal to the second revision's; models within 0.55 ps | built; abstract equal to the grade's; models within 0.96 ps of flat timing | built; abstract equal to the derivative's; models within 1.00 ps |
| Hold buffers (own script) | release 1.4: each class within 10% of release 1.3's | 1,232, every class lower | 3,647; SRAM inputs +19%, scan links +20% (pending) | 1,393; SRAM inputs +57% (pending) | 1,595; scan links +13% (pending) | 1,232, as release 1.4 (no delay spare used) | 3,647, as release 1.4 | 1,393, as release 1.4 | 1,595, as release 1.4, and one spare delay cell |

The insertion and skew come from the project's clock script
(`make clock-check`, `make east-clock-check`, `make GRADE=1ghz clock-check`,
`make GRADE=4lane clock-check`, and `make metal1-checks` with the ring clock
as well), because the sign-off command's own clock figures count registers
only. The bench figures are the same in the three
three-lane configurations, since they share the RTL and bench. At four lanes
the bench runs the four-lane cases (`doc/verification.rst`, section 6).

### Release 1.4 against release 1.3

The table compares the two releases, each from its own whole sign-off runs
(r16 and r17) and the hold buffers by class (`make hold-classes`). Power is
sign-off's at TT on the workload, in mW, by part (`scripts/power_parts.py`;
macros include the specification's 1.5 and 1.8 mW a macro). The causes of
the differences are given in run r17, sections 5 and 6.

| Figure | First 1.3 | First 1.4 | Second 1.3 | Second 1.4 | Grade 1.3 | Grade 1.4 | Four lanes 1.3 | Four lanes 1.4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Power, total (est.) | 34.60 | 34.66 | 34.70 | 34.68 | 37.45 | 37.48 | 41.00 | 40.93 |
| Clock tree, gates and SRAM clock buffers | 2.75 | 2.79 | 2.82 | 2.77 | 3.34 | 3.34 | 3.62 | 3.59 |
| Registers | 5.49 | 5.48 | 5.46 | 5.48 | 6.48 | 6.42 | 7.02 | 7.00 |
| Rest of the logic and hold buffers | 1.86 | 1.89 | 1.92 | 1.94 | 2.18 | 2.26 | 2.38 | 2.35 |
| Spare cells | - | 0.0006 | - | 0.0006 | - | 0.0006 | - | 0.0007 |
| Hold buffers, SRAM inputs | 852 | 640 | 675 | 802 | 365 | 572 | 777 | 746 |
| Hold buffers, scan links | 355 | 255 | 1,972 | 2,361 | 396 | 332 | 373 | 420 |
| Hold buffers, input ports | 426 | 263 | 376 | 410 | 351 | 380 | 420 | 376 |
| Hold buffers, other | 121 | 74 | 104 | 74 | 183 | 109 | 60 | 53 |
| Hold buffers, total | 1,754 | 1,232 | 3,127 | 3,647 | 1,295 | 1,393 | 1,630 | 1,595 |
| Setup at SS (ps) | +80.6 | +108.7 | +86.6 | +130.3 | +90.1 | +81.0 | +102.1 | +92.6 |
| Hold at FF (ps) | +14.9 | +15.8 | +11.3 | +12.5 | +13.7 | +15.0 | +11.9 | +14.2 |
| Standard-cell area (um2), spares in 1.4 | 8,175.1 | 8,351.7 | 8,255.2 | 8,479.9 | 8,229.5 | 8,409.4 | 10,680.4 | 10,945.8 |
| Cells synthesized, placed | 49,592, 55,647 | 48,905, 56,511 | 49,592, 56,985 | 48,905, 58,671 | 48,873, 55,224 | 49,029, 57,178 | 64,149, 71,276 | 64,206, 73,024 |

### Release 1.5 against release 1.4

Metal revision 1 changes the base layouts by 21 spare cells and about 50
routed nets. The table compares each metal revision with its base revision
of release 1.4, from the whole sign-off runs of r18 and r19, the clock script
and power by part (`scripts/power_parts.py`, mW at TT on the workload). The
causes are given in run r19.

| Figure | First 1.4 | First m1 | Second 1.4 | Second m1 |
| --- | --- | --- | --- | --- |
| Power, total (est.) | 34.659 | 34.660 | 34.684 | 34.685 |
| Clock tree, gates and SRAM clock buffers | 2.793 | 2.794 | 2.766 | 2.767 |
| Registers | 5.475 (10,960 cells) | 5.475 (10,966) | 5.476 (10,960) | 5.476 (10,966) |
| Rest of the logic and hold buffers | 1.892 | 1.893 | 1.940 | 1.940 |
| Free spare cells | 1,672 | 1,651 | 1,672 | 1,651 |
| Setup at SS (ps) | +108.7 | +108.6 | +130.3 | +129.8 |
| Hold at FF (ps) | +15.8 | +14.0 (changed scan link) | +12.5 | +12.7 |
| Ring clock insertion, skew at SS (ps) | 144.6, 22.6 | 163.2, 41.3 | 134.4, 25.8 | 148.1, 38.9 |
| Core clock insertion, skew at SS (ps) | 261.5, 28.0 | same | 267.6, 40.8 | same |
| Port-register skew (ps) | 12.4 | 28.5 | 15.9 | 19.5 |
| Hold buffers | 1,232 | same | 3,647 | same |
| Ring chain (flops) | 382 | 388 | 382 | 388 |

### Release 1.6 against release 1.4

Metal revision 1 of the grade and the derivative changes the base layouts by
21 and 31 spare cells and 51 and 67 routed nets. The table compares each
with its configuration of release 1.4, from the whole sign-off runs of r17
and r21, the clock script and power by part; the causes are given in run
r21.

| Figure | Grade 1.4 | Grade m1 | Four lanes 1.4 | Four lanes m1 |
| --- | --- | --- | --- | --- |
| Power, total (est.) | 37.48 | 37.480 | 40.93 | 40.928 |
| Clock tree, gates and SRAM clock buffers | 3.34 | 3.338 | 3.59 | 3.592 |
| Registers | 6.42 | 6.424 | 7.00 | 7.003 |
| Rest of the logic and hold buffers | 2.26 | 2.261 | 2.35 | 2.352 |
| Free spare cells | 1,672 | 1,651 | 2,052 | 2,021 |
| Setup at SS (ps) | +81.0 | +81.0 | +92.6 | +92.6 |
| Hold at FF (ps) | +15.0 | +15.0 | +14.2 | +8.2 (request bit 3 from its ring input) |
| Ring clock insertion, skew at SS (ps) | 150.9, 18.3 | 173.8, 39.4 | 146.5, 8.8 | 189.5, 51.1 |
| Core clock insertion, skew at SS (ps) | 277.9, 62.7 | same | 272.5, 26.3 | same |
| Port-register skew (ps) | 19.0 | 29.8 | 9.2 | 45.7 |
| Hold buffers | 1,393 | same | 1,595 | same, and one spare delay cell |
| Ring chain (flops) | 382 | 388 | 431 | 439 |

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
* Release 1.6: metal revision 1 of the 1 GHz grade and the four-lane
  derivative (plan section 22), made from their own spares by descriptions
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

Open:

* Release 1.6 is not yet named: `make signoff` of its candidate (run r22)
  failed the record check of the four metal revisions' whole runs through a
  race in the project's sign-off script, since fixed, and the release runs
  of the two new configurations wait for a `make signoff` that passes as a
  whole (`signoff/pending`).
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
* Four hold-buffer classes grew by more than the 10% that release 1.4
  holds: the second revision's SRAM inputs (802 against 675) and scan links
  (2,361 against 1,972), the grade's SRAM inputs (572 against 365) and the
  derivative's scan links (420 against 373). `signoff/pending` lists them
  with their causes. Releases 1.5 and 1.6 change no base layout, so they stay. The first revision's
  classes fell by 25 to 39%.
* The second revision keeps the first stitch, since its frozen check allows
  no rewiring of scan inputs, so its scan links take 2,361 of its 3,647 hold
  buffers. About 230 links a configuration still cross clock
  leaves after the second stitch, as pinned pairs under two clock gates.
* The grade's skew over every sink is 62.7 ps at SS, within the 80 ps limit,
  since its SRAM clock gates are fed two buffers above their leaf.
* At four lanes three mutants of the 30 and three of the 20 in control logic
  survive (20, 23, 24, 95, 102, 109; reasons in `doc/verification.rst`,
  section 6), and the errors case's alignment of two errors in one cycle
  rests on a gap found in simulation.
* In the metal revisions the farthest site from a whole spare cluster is
  31.94 um (32.75 um at four lanes; the base bar is 20 um, not judged after
  a change). The ring clock's skew rises to 41.3 ps (first revision) and
  51.1 ps (derivative) at SS, and the port-register skew to 28.5, 29.8 and
  45.7 ps (first revision, grade, derivative), all from the request flops
  behind their spare clock gate, which take ring input data. The largest
  clock slew at TT rises to 27.5 ps (second revision) and 29.5 ps (grade) on
  the request gate's rerouted ring leaf.
* The derivative's hold at FF falls to +8.2 ps, at request bit 3's D pin from
  `ring_in_data[3]`; no delay cell was added, since the rule takes one only
  where hold fails.
* The metal revisions' whole runs have no lock check. They run from the root
  of the patched copy of release 1.4 under `build/eco/metal1`, which has no
  lock beside it, so the sign-off command reports lock as not applicable
  there; their limits are those of the base configurations, whose runs
  compare the lock from a clone beside it.
* Global routing ended with M6 edges over their adjusted capacity by one
  track each: 7 in the derivative and 1 in the second revision (run r17),
  against 1 in the derivative of release 1.3. Detailed routing is clean in
  every configuration, and no setting was changed for them.

## Sign-off

`make signoff` builds every configuration from synthesis and runs, one line a
step with a closing count: for each the build, the clock script at SS, TT and
FF, the utilization, SLVT and pin figures, the spare-cell figures, the scan
shift through every chain of the routed netlist, the hand-off views with
their check against flat timing, and the whole sign-off run
(`signoff/ctb.toml`, `signoff/ctb_east.toml`, `signoff/ctb_1ghz.toml`,
`signoff/ctb_4lane.toml`). It holds each base configuration's own layout to
its record of release 1.4 (`flow/eco/release_1.4_*.toml`) and every revision
bit's net to M1 to M3. For metal revision 1 it rebuilds release 1.4 in
`build/eco/release_1.4`, held to the same four records, compares the
committed change files with their generator, makes the four changes, holds
release 1.5's two results to their records (`flow/eco/release_1.5_*.toml`,
with a wire added as a fault), and makes the patched copy, its synthesis
with each configuration's settings, the released runs at metal revision 1 at
three and four lanes, the four-lane design file's twelve runs, the copy's
four-state bench and reset check, the change's mutants, the own checks (both
clocks, figures, pins, revision nets, scan, spares, the paths through the
spares) and the views. It then runs the four metal revisions' whole sign-off
(`signoff/ctb_metal1.toml`, `signoff/ctb_east_metal1.toml`,
`signoff/ctb_1ghz_metal1.toml`, `signoff/ctb_4lane_metal1.toml`) from the
root of the patched copy, which takes their figures from this project's
`runs/signoff.csv`. It also runs the four-state reset check and every pin
comparison. Only a step that ends in SIGNOFF PASS counts as signed off.
`SIGNOFF_ARGS=--record` or `--release` go to every sign-off run. Each whole
run takes `WHOLE_RUN_CORES` cores (5 unless set) and prints its peak memory.
At most two go side by side and never two four-lane runs together; started
together on every core, three three-lane runs ran out of memory (run r13).
The machine should run nothing else meanwhile. The time and peak memory of
`make signoff` from a clean clone are given under Releases.

The metal revisions' whole runs have no lock check, since the patched copy
that they run from stands inside the build folder, with no lock beside it.
Their limits and goals are their base configurations', and the base
configurations' release runs compare the lock.

The project needs the installed `signoff` command, which is the project's
sign-off. Synthesis, layout, simulation and equivalence run on the tools that
`tools/README.rst` names.

## Releases

Release 1.6 is not yet named. Its candidate, commit 24122aa
(24122aa96d316552a7c731ae61457899a1ac068a), adds metal revision 1 of the
1 GHz grade and the four-lane derivative, metal-only changes of their release
1.4 routed layouts made from their own spare cells, with the function of
release 1.5 (interface section 7.3) and REVISION 0x00000101. The four base
configurations are release 1.4's and the first and second revisions' metal
revisions are release 1.5's. Against release 1.5 the stage knows four flows
and refuses a record of the wrong one, the change-file generator takes a
delay cell into a scan link and skips a clock leaf without flops, the patch
has a four-lane form of the model, generator and cases, a unit bench of the
error register and 22 mutants, CI runs its steps side by side, and the
interface specification numbers metal revisions over every configuration of
a base revision. Both new metal revisions ended in SIGNOFF PASS in their own
whole runs (run r21). `make signoff` of the candidate from a clean clone
(run r22) built every configuration, held every start and both release 1.5
results to their records and passed every own check, and the four base
configurations' whole runs ended in SIGNOFF PASS with their records
unchanged. The metal revisions' runs of release 1.5 passed 30 checks each and
failed the record check alone, because the project's sign-off script copied
their record rows into the patched copy from both runs of a pair at once;
the last pair was stopped when that was read. The script now makes the copy
under a lock (`signoff/pending`, run r22). The release
is named once `make signoff` of a commit with the fix passes as a whole and
the release runs of the two new configurations follow. A CI dry run of
commit 35bbc28 from a clean clone with an empty HOME passed all 21 steps in
21 minutes on 6 of the 15 cores (`STEP_CORES=6`), beside `make signoff`;
dry runs of the same schedule on all 15 cores took 11 and 14 minutes with
other jobs on the machine, against 20 minutes with the steps one after
another.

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
| `doc/integration.rst` | Notes for chip integration: views, pins, clocks, power, both revisions, the grade, the derivative, the ECO provisions and metal revision 1 |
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
sign-off run. It runs the revision case at metal revision 1 on the RTL of
that revision, the bench of metal revision 1 in the patched copy of release
1.4 (its model tests, its cases as its model writes them, and its twelve
runs), the copy's two four-lane cases with the check that they are what its
model writes (`make metal1-bench-4lane`), and on the main RTL at metal
revision 0 the write of ones to `ERROR` (`errors_write_rev0`) and the
four-lane ring reset, which no design file runs. It also runs the spare-cell
figures of the first revision and the derivative at global placement.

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
`N passed, N failed`. Its time on this machine is given under Releases.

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
| `make metal1-starts`, `make metal1-changes`, `make metal1-change-check` | Release 1.4 rebuilt and held to `flow/eco/release_1.4_*.toml`; the change files written again, or compared with the committed ones (`M1_REVISIONS` names a subset of `first second 1ghz 4lane`) |
| `make metal1-layouts`, `make metal1-released-layouts` | Metal revision 1 of each configuration, to GDS, with its chain file; release 1.5's two results held to `flow/eco/release_1.5_*.toml`, with a wire added as a fault |
| `make metal1-copy`, `make metal1-synth`, `make metal1-bench`, `make metal1-released`, `make metal1-unit`, `make metal1-mutants` | The patched copy of release 1.4, its synthesis at metal revision 1 with each configuration's settings, its bench, the released runs, the unit bench of its error register and the change's mutants in it |
| `make metal1-bench-4lane`, `make metal1-bench-4lane-all`, `make metal1-released-4lane`, `make metal1-4state` | The copy's four-lane cases, its four-lane design file's twelve runs and the released four-lane cases at metal revision 1, and its four-state bench and reset check |
| `make metal1-checks`, `make metal1-paths`, `make metal1-views`, `make metal1-results` | Own checks, timing of the paths through the spares and views of each metal revision, and what their sign-off reads, into the copy |
| `make picture` | Layout pictures of every configuration |
| `make signoff` | Every configuration, every own check and every whole sign-off run |
| `make model` | The Murphi models of the wavefront rules (outside CI) |

Make `build/` a link to a folder under /var/cache before building.
