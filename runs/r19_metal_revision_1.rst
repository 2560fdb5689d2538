.. ============================================================================
.. r19_metal_revision_1.rst  -  metal revision 1 of both revisions
.. ============================================================================

=======================================================================
Run r19: metal revision 1 of the first and second revisions from spares
=======================================================================

1. Run
======

r19 made metal revision 1 (``ERROR`` write-one-to-clear, plan section 21) as
a metal-only change of release 1.4's routed first and second revisions and
judged both. The starts were rebuilt from release 1.4 (commit 4fd068f) in
``build/eco/release_1.4``; the change files came from
``scripts/eco_spares.py`` on those starts; the stage ran on 4 threads; the
patched copy of the release in ``build/eco/metal1`` gave the synthesis at
metal revision 1, the bench and the sign-off root. Both whole sign-off runs
were made with ``--record`` (``-j 5``, side by side) on the layouts of commit
ff7bba9. The base configurations were not built again in this run; run r20
builds all six from a clean clone.

2. Starts and records
=====================

Two clean clones of commit 4fd068f were built with ``make final``,
``make east``, ``make views``, ``make views-east`` and the spare figures, 4
threads each, side by side (about 4.5 and 3 minutes). The two builds agree
in every digest of both revisions (cells, places and fill of the routed DEF,
and all 42 GDS layers), reproduce the committed views of both revisions byte
for byte (LEF, three Liberty models, cluster maps), and the first revision's
digests equal those of the trial's record of commit 10bb6b6. The records
``flow/eco/release_1.4_first.toml`` and ``release_1.4_second.toml`` were
written from the first clone and name the revision's flow, its chain file and
its routed DEF and GDS. Every later start (``make metal1-starts``) agreed with
them.

3. The change
=============

``eco/metal1/logic.txt`` gives the change in 21 gates and 6 flops on pins
that synthesis named alike in both revisions, and REVISION bit 0 moved to its
tie-high. ``scripts/eco_spares.py`` placed each new cell on the nearest free
spare of its function, taking the mean of the pins it joins, and chose the
leaves and chain links. The spares used are listed below with the mean and
the farthest distance (x plus y) to the pins that each one joins.

=============  ========  ====================  =============  ====================  =============
Cell           Function  First revision        Mean, far um   Second revision       Mean, far um
=============  ========  ====================  =============  ====================  =============
address        NOR2      spare_04_07_nor2_1    9.4, 21.3      spare_04_07_nor2_1    3.4, 7.6
write_n        NAND2     spare_04_07_nand2_2   10.2, 24.1     spare_04_07_nand2_2   10.2, 24.1
write_live     NOR2      spare_04_07_nor2_2    6.5, 11.2      spare_04_07_nor2_2    6.1, 10.3
status_n       INV       spare_04_06_inv_1     4.4, 8.2       spare_04_07_inv_2     15.8, 16.3
enable         NAND2     spare_04_06_nand2_2   15.0, 28.2     spare_04_06_nand2_2   20.2, 28.2
gate           ICG       spare_03_07_icg_1     11.0, 28.2     spare_03_07_icg_1     13.4, 28.2
data_0         NAND2     spare_04_07_nand2_1   8.0, 13.4      spare_04_07_nand2_1   7.1, 10.7
next_0         OAI21     spare_03_07_oai21_1   8.0, 18.3      spare_03_07_oai21_1   8.3, 19.5
request_0      SDFH      spare_03_07_flop_1    5.7, 15.9      spare_03_07_flop_1    3.0, 10.7
keep_0         SDFH      spare_03_06_flop_2    13.3, 17.8     spare_03_07_flop_2    3.3, 7.9
clear_0        AO32      spare_03_07_ao32_1    12.0, 22.1     spare_03_07_ao32_1    9.2, 21.2
data_1         NAND2     spare_03_07_nand2_2   13.2, 16.6     spare_03_07_nand2_2   14.2, 16.6
next_1         OAI21     spare_03_06_oai21_1   7.0, 16.6      spare_03_06_oai21_1   7.7, 16.6
request_1      SDFH      spare_03_06_flop_1    9.8, 18.9      spare_03_06_flop_2    7.9, 20.2
keep_1         SDFH      spare_04_06_flop_1    6.9, 9.9       spare_03_06_flop_1    3.8, 9.3
clear_1        AO32      spare_04_06_ao32_1    6.7, 13.8      spare_03_06_ao32_1    6.3, 8.7
data_2         NAND2     spare_03_07_nand2_1   11.6, 14.6     spare_03_07_nand2_1   11.9, 15.3
next_2         OAI21     spare_04_07_oai21_1   12.7, 18.1     spare_04_07_oai21_1   7.0, 14.7
request_2      SDFH      spare_03_07_flop_2    11.6, 26.1     spare_04_07_flop_1    6.9, 20.7
keep_2         SDFH      spare_04_06_flop_2    14.7, 26.1     spare_04_07_flop_2    19.5, 41.1
clear_2        AO32      spare_03_06_ao32_1    9.1, 13.0      spare_02_06_ao32_1    14.0, 41.1
=============  ========  ====================  =============  ====================  =============

Each change breaks and makes 165 connections. It creates 23 nets, routes 50
nets in the first revision and 53 in the second on M2 to M7, and strips one
(REVISION bit 0's tie-low net, which lost its load). The existing nets that
gained a load are routed again in full: among them the ring reset term
(``_1874_``, 43 loads in the first revision), the status gate's enable, the
take or reset term, the three sticky outputs, two scan enable nets, the
request gate's ring leaf (``clknet_leaf_5_ring_clk`` in the first revision)
and two or three leaves below the held gate. The router held 55,704 and
57,861 nets as fixed metal (1.10 and 1.14 million shapes) and left no marker.
The stage took 100 s and 102 s from the digest check of the start to that of
the result. Against the start, the GDS layers M1 to M7 and V1 to V6 changed;
every cell, place and fill cell, and the layers M8, M9, V7, V8 and every base
layer, are those of release 1.4.

The request flops joined the ring chain after ``u_ring_node.held_frame[11]``
(first revision) and ``u_cfg_sync.request_seen_before`` (second), flops on
the leaf that clocks their gate, and the held copies after
``u_cfg_sync.held_set[41]`` and ``held_set[37]`` in the held set's run. The
ring chain grew from 382 to 388 flops. An attempt before the one recorded
here left REVISION bit 0 on its tie-low: its whole sign-off runs failed the
equivalence and RTL comparison on ``u_ring_node.held_frame[0]`` (the read of
REVISION) and the gate-level bench on ``ring_reset_rev1``, and passed every
other check of the change, the crossings and the frozen check among them.

4. Clocks and timing of the new paths
=====================================

The clock script (``make metal1-checks``) measured both clocks over every
sink. The core clock is the same as in release 1.4. The ring clock gains
the six flops; the request flops, behind their spare clock gate, are its
latest sinks.

=====================  ===========================  ===========================
Ring clock (ps)        First revision, 1.4 to m1    Second revision, 1.4 to m1
=====================  ===========================  ===========================
Insertion SS           144.6 to 163.2               134.4 to 148.1
Insertion TT           105.9 to 119.1               98.5 to 108.0
Insertion FF           84.0 to 93.6                 78.7 to 85.2
Skew SS                22.6 to 41.3                 25.8 to 38.9
Skew TT                17.1 to 30.3                 18.6 to 27.5
Skew FF                14.0 to 23.7                 15.0 to 21.2
Core clock SS          261.5, skew 28.0 (same)      267.6, skew 40.8 (same)
=====================  ===========================  ===========================

``make metal1-paths`` timed every path through an output of a used spare
and into each new flop's D and SI pins (33 pins), in both modes, with
extracted parasitics. The worst slacks are below; the figures of the two
modes are equal.

=====================  ===========================  ===========================
Worst over the change  First revision               Second revision
=====================  ===========================  ===========================
Setup SS               +881.1 ps                    +864.5 ps
Hold SS                +52.3 ps                     +76.0 ps
Hold TT                +29.6 ps                     +46.4 ps
Hold FF                +14.1 ps                     +28.4 ps
=====================  ===========================  ===========================

The worst setup is the crossing from a held copy through its AO32 to a
sticky flop, timed against the crossing bound of ``constraints/ctb_ports.sdc``
(one core period, clock latency left out). The worst hold is the changed scan
link into the last request flop of the first revision (+14.1 ps at FF, in
both modes); the other changed links have +24.3 ps or more. No path asked for
a delay cell, so no spare delay cell was used and the hold buffers are those
of release 1.4 (1,232 and 3,647).

5. Sign-off
===========

Both whole runs (``signoff/ctb_metal1.toml`` and
``signoff/ctb_east_metal1.toml``, from the root of the patched copy) ended in
SIGNOFF PASS with 30 checks passed and lock, antenna, levels and record not
applicable (the copy has no lock; the record was written). The frozen check
found the base layers, pins, pin order, outline and the layers M8, M9, V7 and
V8 as in the start; the equivalence and the RTL comparison proved every
register, the six spare flops paired with ``clear_request`` and
``clear_keep`` by function; the crossing check took the three held copies
under the held set's scheme; and the bench ran ``errors_clear`` and
``ring_reset_rev1`` among its twelve runs, at RTL and gate level. Both faults
of each run were caught: a cell moved by one site by ``frozen:base_layers``
and a wire added on M8 by ``frozen:layer/M8``. The figures against release
1.4's runs (r17 layouts, r18 run) follow.

=============================  =====================  =====================
Figure                         First, 1.4 to m1       Second, 1.4 to m1
=============================  =====================  =====================
Setup SS, TT, FF (ps)          +108.7 to +108.6,      +130.3 to +129.8,
                               +260.1 to +260.9,      +272.2 to +272.7,
                               +338.8 to +339.0       +345.8 to +345.9
Hold SS, TT, FF (ps)           +43.1 to +43.1,        +29.1 to +28.6,
                               +25.9 to +26.2,        +19.7 to +20.2,
                               +15.8 to +14.0         +12.5 to +12.7
Shift setup SS (ps)            +666.0 to +664.6       +650.8 to +649.5
Port-register skew (ps)        12.4 to 28.5           15.9 to 19.5
Clock slew at TT (ps)          23.8 (same)            24.9 to 27.5
Static drop VDD, VSS (est.)    0.67%, 0.79% (same)    0.77%, 0.91% (same)
Power at TT (mW, est.)         34.659 to 34.660       34.684 to 34.685
Synthesized cells              48,905 to 48,885       48,905 to 48,885
Placed cells, cell area        56,511, 8,351.7 um2    58,671, 8,479.9 um2
                               (same)                 (same)
=============================  =====================  =====================

The first revision's hold at FF is now set by the changed scan link into its
last request flop (+14.0 ps, +14.1 ps in the project's script), against
+15.8 ps before. The port-register skew rose because the request flops take
ring input data (``ring_in_data`` bits 0 to 2) behind their spare clock gate,
later than any other ring register that takes a port; the ring ports keep
their budgets. In the second revision the rerouted ring leaf of the request
gate raised the largest clock slew that sign-off reports at TT from 24.9 to
27.5 ps. The patched RTL synthesizes to 48,885 cells against the
release's 48,905, and that netlist is the equivalence check's reference.

6. Spares, power and figures
============================

``make metal1-checks`` gives the spare figures with a spare free only while
every input is on its own cluster's tie nets. The reach from a whole cluster
is given but not judged after a change, since the bar of 20 um is the base
layout's.

=============================  ===============  ===============
Figure                         First, m1        Second, m1
=============================  ===============  ===============
Free spares, used              1,651, 21        1,651, 21
Whole clusters                 84 of 88         83 of 88
Share of placed cells, area    2.92%, 2.57%     2.81%, 2.53%
Reach from a whole cluster     31.94 um         31.94 um
Reach of a free NAND2, OAI21   29.30, 29.40 um  29.30, 29.40 um
Reach of a free flop           21.33 um         29.43 um
Reach of other functions       19.74 to 21.30   19.74 to 21.30
SLVT share, spares left out    3.68%            4.16%
=============================  ===============  ===============

The used clusters lie in the north middle of the core, so the farthest site
from a whole cluster is now at the north edge above them (67.20, 131.62 um).
The cluster maps of ``views/metal1`` and ``views/east_metal1`` mark the used
spares. Power by part (``scripts/power_parts.py``) counts the 21 used spares
in the parts of their cells: the registers gain 6 cells, the clock gates
one and the rest of the logic 14, and each part moves by at most 0.001 mW, since the change sits on the 100 MHz ring clock and its gate opens
only on a write, a capture or the ring reset. The spares left draw 0.6 uW.

7. Views
========

``make metal1-views`` built the abstract, the Liberty models at SS, TT and
FF, an SDC per mode and the pin table of each metal revision. Each abstract
equals its base revision's pin by pin (``scripts/lef_equal.py``; the files
differ only in their title line and in pin order), and the models agree with
flat timing on all 32 compared arcs within 0.87 ps (first revision) and
0.55 ps (second), as the base revisions' do. The GDS, routed netlist and
parasitics are built in ``build/eco/release_1.4`` and not committed. The views are
committed under ``views/metal1`` and ``views/east_metal1`` and held by
``[[rebuilt]]``.

8. The grade's SRAM-input hold buffers
======================================

Release 1.4's grade holds 572 hold buffers on SRAM inputs against 365 in
release 1.3. The grade of release 1.3 was built again from commit 516fe79
and both tree-stage databases were timed at FF with the hold buffers taken
out. Release 1.4's tree hangs 9 of the 14 SRAM clock copies, now BUFx4 since
each copy takes the size of its nearest leaf driver, on one second-level net
(``clknet_2_0__f_clk``, 16 loads, 71.1 ps at FF against 66.7 ps for release
1.3's feed). The registers that launch into queue 2 and banks 0, 4 and 5 are
on another branch, so launch and capture share only the root buffer and the
reconvergence credit falls from 8.3 to 3.8 ps. Queue 2's write clock comes
at 140.7 ps against 125.3 ps while its ``held_data`` flops, behind the queue's
input gate, launch at 125.4 ps against 134.9 ps. Before repair, 385 SRAM
inputs fell under the 18 ps aim against 258, and those five macros take 204
of the 207 more buffers. An estimate on the tree stage that feeds each copy
from the second-level net above its launching registers left 183 inputs
under the aim, at about 9 ps more skew; it changes the base layout, so it is
not made, and the pending row gives the cause.

9. Checks seen to fail
======================

* A change made with the request gate's test enable left on its tie (the
  description without that pin, stage run as ``eco_fault_se``) failed the
  scan shift check on the ring chain, whose request flops then hold X in
  shift (1,338 unknown bits); every other chain passed.
* A committed change file with one spare renamed failed
  ``make metal1-change-check``.
* ``scripts/eco_spares.py`` stopped on a description naming a driver that the
  start lacks, on a function with no free spare and on a chain statement
  whose flop is not in the chain.
* ``scripts/lef_equal.py`` failed on an abstract with one pin shape moved.
* The two faults of each whole run failed the frozen check (section 5).

10. Not checked
===============

* No case writes ones to ERROR at metal revision 0, no case forces a new error
  into the take cycle, and the ``taken`` term cannot be seen at the ports; the
  equivalence and RTL comparison cover the gates, and ``signoff/pending``
  lists the three.
* The reach figures by function are measured to the free spare cells, not to
  cluster centres.
* Power and drop rest on the typical-only SRAM views and are estimates.
