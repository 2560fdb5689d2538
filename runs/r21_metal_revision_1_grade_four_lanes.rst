.. ============================================================================
.. r21_metal_revision_1_grade_four_lanes.rst  -  grade and derivative at m1
.. ============================================================================

================================================================================
Run r21: metal revision 1 of the 1 GHz grade and the four-lane derivative
================================================================================

1. Run
======

r21 made metal revision 1 (``ERROR`` write-one-to-clear, plan section 22) as
a metal-only change of release 1.4's routed 1 GHz grade and four-lane
derivative and judged both. The starts were rebuilt from release 1.4 (commit
4fd068f) in ``build/eco/release_1.4``, the change files came from
``scripts/eco_spares.py`` on those starts, the stage ran on 4 threads, and
the patched copy in ``build/eco/metal1`` gave the synthesis at metal revision
1, the bench and the sign-off root. The whole sign-off runs were made with
``--record``, side by side (``-j 7`` and ``-j 6``), on the layouts and views
of commit 5f89927, beside the change's mutant run. Run r22 builds all eight
configurations from a clean clone.

2. Records
==========

Two clean clones of commit 4fd068f were built with ``make GRADE=1ghz
final``, ``make GRADE=4lane final``, their views, spare figures and the
derivative's pin table, 4 threads each, side by side (about 4 minutes a
layout). The two builds agree in every digest (cells, places and fill of the
routed DEF, and all 42 GDS layers) and reproduce the committed views of both
configurations byte for byte (LEF, three Liberty models, cluster maps and
``views/4lane/ctb_pins.def``). ``flow/eco/release_1.4_1ghz.toml`` and
``release_1.4_4lane.toml`` were written from the first clone, with flows
``1ghz`` and ``4lane`` and make arguments ``GRADE=1ghz`` and
``GRADE=4lane``. The record script refuses a record whose flow, make
arguments, target and folder do not agree: the second revision's record with
its flow set to ``1ghz`` was refused with all three differences named.

Release 1.5's two metal revisions were rebuilt twice from commit d2ef79d
(``make metal1-layouts``, clean clones, 4 threads). The two results agree in
the cells, places, fill and wiring of the routed DEF and in every GDS layer,
and both rebuilds' views equal ``views/metal1`` and ``views/east_metal1``
byte for byte. ``flow/eco/release_1.5_first.toml`` and ``_second.toml`` were
recorded from the first, with a digest of every net's wiring. ``make
metal1-released-layouts`` held the first rebuild to them and failed each
layout with a wire added on M4 (``DEF routing differs``).

3. The change
=============

The grade's and the derivative's netlists were compared with the first
revision's by the Boolean function of each net's cone over flops and ports.
Each term of ``eco/metal1/logic.txt`` has a net of the same function in both,
under other names, with two exceptions.

* Neither has the read decode's OR of a low nibble other than 8, but each has
  an OR that is low only for address 0x08 (``u_ring_node._0717_``, an OR5, in
  the grade; ``_0851_``, an OR3 of earlier terms, in the derivative). The
  address takes an INV of it in place of release 1.5's NOR2.
* In the derivative the sticky bit's hold term is a NOR2 of the sticky flop
  and the core reset (``u_cfg_sync._2103_`` for lane 0), and that NOR2 also
  drives the snapshot flop's D pin. Joining the clear there would clear the
  snapshot at the take, so each lane takes a NOR2 of its clear term and the
  core reset (``rebuffer4055`` or ``rebuffer4430``) into the C pin of the
  sticky bit's AO221 alone.

The first generation of the derivative's change file stopped: the request
gate's nearest ring leaf (``clknet_leaf_2_ring_clk``) clocks only a clock
gate, so no chain link starts there. The generator now skips such leaves and
writes release 1.5's change files unchanged. The spares used are listed
below with the mean and farthest distance (x plus y) to the pins that each
joins.

==============  ========  ===================  ============  ===================  ============
Cell            Function  Grade                Mean, far um  Four lanes           Mean, far um
==============  ========  ===================  ============  ===================  ============
address         INV       spare_04_07_inv_2    3.5, 6.4      spare_04_08_inv_1    5.9, 11.3
write_n         NAND2     spare_04_07_nand2_2  13.0, 26.1    spare_04_08_nand2_2  14.4, 32.6
write_live      NOR2      spare_04_07_nor2_1   7.0, 13.2     spare_04_08_nor2_1   10.2, 17.4
status_n        INV       spare_03_07_inv_2    15.4, 16.3    spare_03_08_inv_2    13.6, 16.0
enable          NAND2     spare_03_06_nand2_2  20.2, 26.1    spare_03_07_nand2_2  22.2, 32.6
gate            ICG       spare_03_07_icg_1    9.3, 18.3     spare_03_08_icg_1    16.5, 32.9
request_l       SDFH      03_07_flop_1,        5.9 to 11.9   03_08_flop_1,        3.5 to 15.5
                          03_06_flop_1,                      03_07_flop_2,
                          03_07_flop_2                       04_08_flop_1,
                                                             04_07_flop_2
keep_l          SDFH      03_06_flop_2,        6.7 to 20.1   03_08_flop_2,        4.8 to 7.5
                          04_06_flop_2,                      03_07_flop_1,
                          04_06_flop_1                       04_08_flop_2,
                                                             04_07_flop_1
data_l, next_l  NAND2,    3 each               5.4 to 12.5   4 each               5.9 to 18.7
                OAI21
clear_l         AO32      3                    12.3 to 13.5  4                    9.8 to 16.3
hold_l          NOR2      none                               4                    6.0 to 17.0
entry_delay     HB1       none                               spare_04_08_hold_1   9.3, 16.1
==============  ========  ===================  ============  ===================  ============

The grade's change file has 70 break and 70 make statements and the
derivative's 98 each, with REVISION bit 0 moved to its tie-high in both. The
stage routed 51 nets in the grade and 67 in the derivative on M2 to M7 and
stripped one (bit 0's tie-low net), with 56,370 and 72,000 nets held as fixed
metal (1.13 and 1.45 million shapes) and no router marker, in 89 s and 128 s.
Against the start, only the GDS layers M1 to M7 and V1 to V6 changed. The
request flops joined the ring chain after ``u_ring_node.held_frame[0]``
(grade) and ``held_frame[21]`` (derivative), flops on the request gate's
leaf, and the held copies after ``u_cfg_sync.held_set[13]`` and
``held_set[9]`` in the held set's run. The ring chain grew from 382 to 388
flops in the grade and from 431 to 439 in the derivative.

4. Clocks and timing of the new paths
=====================================

The clock script measured both clocks over every sink (``make
metal1-checks``; release 1.4's ring clock with the same script on the
rebuilt starts). The core clock is that of release 1.4.

=====================  ===========================  ===========================
Ring clock (ps)        Grade, 1.4 to m1             Four lanes, 1.4 to m1
=====================  ===========================  ===========================
Insertion SS           150.9 to 173.8               146.5 to 189.5
Insertion TT           110.1 to 126.4               107.3 to 137.0
Insertion FF           87.3 to 99.3                 85.3 to 107.1
Skew SS                18.3 to 39.4                 8.8 to 51.1
Skew TT                13.0 to 27.8                 8.0 to 37.1
Skew FF                10.7 to 21.4                 8.2 to 29.7
Core clock SS          277.9, skew 62.7 (same)      272.5, skew 26.3 (same)
=====================  ===========================  ===========================

The request flops, behind their spare clock gate, are the ring clock's latest
sinks, and at four lanes the gate's leaf is farther from the request flops
(32.9 um at the farthest), so the skew rises more. Both stay within 350 ps
and 80 ps.

``make metal1-paths`` timed every path through an output of a used spare and
into each new flop's D and SI pins, in both modes, with each configuration's
own functional constraints: ``constraints/ctb_1ghz_func.sdc`` (1.000 ns) for
the grade. The first attempt at four lanes found the scan link into the
first request flop at -5.2 ps of hold at FF, from ``held_frame[21]`` on the
gate's own leaf into a flop clocked behind the gate. The description now
puts a spare delay cell (``entry_delay``) into that link, and the change was
made again.

=====================  ===========================  ===========================
Worst over the change  Grade (33 pins)              Four lanes (47 pins)
=====================  ===========================  ===========================
Setup SS               +885.4 ps                    +857.6 ps
Hold SS                +55.5 ps                     +44.8 ps
Hold TT                +31.7 ps                     +23.7 ps
Hold FF                +15.7 ps                     +10.8 ps
=====================  ===========================  ===========================

The worst setup is the crossing from a held copy through its AO32 to a
sticky flop, against the crossing bound of 1.176 ns in every grade. At the
grade's sticky endpoints the whole run gives +887.7, +910.3 and +892.0 ps
from the held copies (lanes 0 to 2), 1.3 to 2.6 ps above the script's
figures through the AO32s, and +346.7 ps at 1.000 ns from the core reset.
The worst hold at FF is the D pin of request bit 3 from ``ring_in_data[3]``
in the derivative (+10.8 ps here, +8.2 ps in the whole run), and the link
through the delay cell has +12.8 ps in the whole run. No other path asked for
a delay cell, and the hold buffers are release 1.4's (1,393 and 1,595).

5. Sign-off
===========

Both whole runs (``signoff/ctb_1ghz_metal1.toml`` in 35 minutes and
``signoff/ctb_4lane_metal1.toml`` in 46 minutes, from the root of the
patched copy) ended in SIGNOFF PASS with 30 checks passed and lock, antenna,
levels and record not applicable (the copy has no lock; the record was
written). The frozen check found the base layers, pins, pin order, outline
and the layers M8, M9, V7 and V8 as in the start. The equivalence and the
RTL comparison proved every register against the patched RTL at metal
revision 1 with the base configuration's defines (the grade at 1.000 ns,
the derivative at four lanes). The crossing check took the held copies under
the held set's scheme, the bench ran the design file's twelve runs at RTL
and gate level, and both faults of each run were caught by the frozen check.
The figures against release 1.4 (r17 layouts) follow.

=============================  =====================  =====================
Figure                         Grade, 1.4 to m1       Four lanes, 1.4 to m1
=============================  =====================  =====================
Setup SS, TT, FF (ps)          +81.0 to +81.0,        +92.6 to +92.6,
                               +190.5 to +189.3,      +268.0 to +268.4,
                               +246.0 to +247.0       +338.0 to +338.4
Hold SS, TT, FF (ps)           +36.9 to +37.0,        +31.9 to +31.9,
                               +26.7 to +25.8,        +22.2 to +22.2,
                               +15.0 to +15.0         +14.2 to +8.2
Shift setup SS (ps)            +661.5 to +660.5       +751.3 to +750.9
Port-register skew (ps)        19.0 to 29.8           9.2 to 45.7
Clock slew at TT (ps)          23.9 to 29.5           26.7 to 27.4
Static drop VDD, VSS (est.)    0.80%, 0.85% (same)    0.64%, 0.71% (same)
Power at TT (mW, est.)         37.48 to 37.480        40.93 to 40.928
Synthesized cells              49,029 to 49,302       64,206 to 64,187
Placed cells, cell area        57,178, 8,409.4 um2    73,024, 10,945.8 um2
                               (same)                 (same)
Models against flat timing     0.95 to 0.96 ps        1.00 ps (same)
=============================  =====================  =====================

The derivative's hold at FF is now set by request bit 3's D pin from its
ring input port, and the port-register skew rose in both because the request
flops take ring input data behind their spare clock gate, later than any
other ring register that takes a port; the ring ports keep their budgets.
The largest clock slew at TT rose on the request gate's rerouted ring leaf.
The patched RTL synthesizes to 49,302 cells at 1.000 ns against the
release's 49,029, and that netlist is the equivalence check's reference.

6. Spares and power
===================

=============================  ===============  ===============
Figure                         Grade, m1        Four lanes, m1
=============================  ===============  ===============
Free spares, used              1,651, 21        2,021, 31
Whole clusters                 83 of 88         104 of 108
Reach from a whole cluster     31.94 um         32.75 um
=============================  ===============  ===============

The used clusters lie near the ring node and the status transfer in the
north middle, so the farthest site from a whole cluster moves to the north
edge above them. Power by part (``scripts/power_parts.py``, mW at TT on the
workload) counts the used spares in the parts of their cells.

=========================================  ==========  ==========  ===========  ==========
Part (mW, est.)                            Grade 1.4   Grade m1    4 lanes 1.4  4 lanes m1
=========================================  ==========  ==========  ===========  ==========
Clock tree, gates and SRAM clock buffers   3.34        3.338       3.59         3.592
Registers                                  6.42        6.424       7.00         7.003
Rest of the logic and hold buffers         2.26        2.261       2.35         2.352
Total                                      37.48       37.480      40.93        40.928
=========================================  ==========  ==========  ===========  ==========

7. Bench and mutants
====================

``make metal1-bench-4lane`` passed the copy's model tests, found the two
four-lane cases equal to what the copy's generator writes, and passed both
runs. ``make metal1-mutants`` killed all 22 mutants in 27 minutes, beside
the two whole runs: the 15 of release 1.5, the two clear-term mutants that no
case reaches (killed by the unit bench) and five on lane 3 (two of them by
``errors_clear_4lane`` alone). The table is in the verification plan,
section 7.3.

8. Not checked here
===================

* Release 1.4's base layouts, the three-lane copy's results and the other
  own checks of ``make signoff`` were not run in r21; run r22 runs them.
* The farthest site from a whole cluster (31.94 and 32.75 um) is given and
  not judged, since the bar of 20 um is the base layout's.
* The ring clock's skew at four lanes (51.1 ps at SS) and the port-register
  skew (45.7 ps) are the largest of any configuration; both have no limit
  beyond the 80 ps skew limit and the port budgets, which hold.
