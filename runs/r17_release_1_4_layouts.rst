.. ============================================================================
.. r17_release_1_4_layouts.rst  -  spares and metal revision in all four
.. ============================================================================

======================================================================
Run r17: spare cells and the metal revision in all four configurations
======================================================================

1. Run
======

r17 built the four configurations of release 1.4 from synthesis to GDS with
the spare clusters, the revision tie pairs and the REVISION register (sources
of commit 10bb6b6, 8 threads for the first and second revisions, 3 and 4 for
the grade and the derivative, side by side). Each was judged by the project's
checks and by a whole sign-off run with ``--record`` (``-j 6`` or ``-j 4``, up
to three side by side). The trial metal revision was made from a rebuild of
commit 10bb6b6 in ``build/eco/start`` and signed off from there. The flow
settings of release 1.3 are unchanged: the only additions are the floorplan
hook that keeps the revision ties, the spares at the end of the stitch, and
the second revision's moves of the strip's clusters and of the tie pairs.

2. Synthesis
============

The REVISION register and its eight revision cells add 14 cells to the ring
node at three lanes, but synthesis came out 687 cells smaller as a whole
(48,905 against 49,592 counted by sign-off), with about 180 cells fewer in
each lane, whose RTL did not change. Synthesis's estimate of the worst path
moved from 1 ps to 10 ps over the period, on the ring node's path from
``held_valid`` to ``ring_in_ready`` (a port path), which the layout closes
with margin. All 16 tie cells of the revision cells survive under their own
names at three and four lanes and at metal revision 1. Each bit's net reaches
one cell: one pin of it for bits 0 and 1, two pins of the same cell for bits
2 to 7 at three lanes (bits 5 and 6 at four lanes).

3. Spare cells
==============

``make spare-figures`` on each routed DEF gives the figures below. Placed
cells are every component but macros, taps, fill and decap cells, spares
included.

=========================  ===========  ===========  ===========  ===========
Figure                     First        Second       1 GHz grade  Four lanes
=========================  ===========  ===========  ===========  ===========
Clusters, all whole        88           88           88           108
Spare cells                1,672        1,672        1,672        2,052
Share of placed cells      2.96%        2.85%        2.92%        2.81%
Spare area (um2)           218.1        218.1        218.1        267.7
Share of cell area         2.61%        2.57%        2.59%        2.45%
Farthest site (x plus y)   19.90 um     19.90 um     19.90 um     18.17 um
=========================  ===========  ===========  ===========  ===========

The farthest site lies at a lower corner of the channel between the middle
south banks (86.75, 2.29 um in the first revision). A keep-out of 20 um at
the clock entry left those corners 24.3 um from the nearest cluster, so the
keep-out is 13.5 um deep, the most that keeps them inside the bar. The
clusters keep their places from the stitch to the routed database. In the
second revision the eight clusters of the removed strip moved 4.6 to 5.8 um
inward and the tie pairs were placed again beside their loads, within
0.26 um. The spares draw 0.6 uW at TT (power by part, section 6), two thirds
of a cluster's leakage being its LVT clock gate. An early sign-off run on the
first revision's placed database with spares passed constrained, exceptions
and sdc, and every whole run passed with the 176 spare flops (216 at four
lanes) and the spare clock gates tied low.

4. Layout and timing
====================

Every configuration routed with no violation, and every whole sign-off run
ended in SIGNOFF PASS. Global routing left M6 over its adjusted capacity by
one track on 7 edges in the derivative and on 1 edge in the second revision
(none in the first revision and the grade); detailed routing cleared them
with no change of setting. The figures are listed below, against release 1.3
(runs r14 and r16) in brackets.

=============================  ================  ================  ================  ================
Figure                         First             Second            1 GHz grade       Four lanes
=============================  ================  ================  ================  ================
Setup, SS (ps)                 +108.7 (+80.6)    +130.3 (+86.6)    +81.0 (+90.1)     +92.6 (+102.1)
Hold, SS, TT, FF (ps)          +43.1, +25.9,     +29.1, +19.7,     +36.9, +26.7,     +31.9, +22.2,
                               +15.8             +12.5             +15.0             +14.2
Insertion, skew, SS (ps)       261.5, 28.0       267.6, 40.8       277.9, 62.7       272.5, 26.3
Insertion, skew, FF (ps)       154.1, 22.6       160.5, 26.6       163.5, 40.7       161.7, 19.6
Port-register skew (ps)        12.4              15.9              19.0              9.2
SLVT share, without spares     3.68%             4.16%             4.99%             2.57%
Utilization, final             51.7%             55.6%             51.9%             52.9%
Cells synthesized, placed      48,905, 56,511    48,905, 58,671    49,029, 57,178    64,206, 73,024
IR drop, worst rail (est.)     0.79%             0.91%             0.85%             0.71%
Power, workload, TT (est.)     34.66 mW          34.68 mW          37.48 mW          40.93 mW
=============================  ================  ================  ================  ================

Utilization is now read with the row site's true size (the layout figures
took it as zero before, which gave about 0.1 point more) and counts the
spares. Setup at SS stays above the hold recipe's margin of 60 ps
everywhere. The grade lost 9 ps of setup and the derivative 10 ps, and the revisions
gained 28 and 44 ps, with no setting changed, so these moves come from the
new netlists' placement and tree.

5. Hold buffers
===============

``make hold-classes`` on each routed database gives the classes below,
against release 1.3. Release 1.4 holds each class within 10% of release
1.3's. Four classes miss it, and ``signoff/pending`` lists them with their
figures.

=============  ==============  ==============  ==============  ==============
Class          First           Second          1 GHz grade     Four lanes
=============  ==============  ==============  ==============  ==============
SRAM inputs    640 (852)       802 (675)       572 (365)       746 (777)
Scan links     255 (355)       2,361 (1,972)   332 (396)       420 (373)
Input ports    263 (426)       410 (376)       380 (351)       376 (420)
Other          74 (121)        74 (104)        109 (183)       53 (60)
Total          1,232 (1,754)   3,647 (3,127)   1,393 (1,295)   1,595 (1,630)
=============  ==============  ==============  ==============  ==============

The first revision's classes fell by 25 to 39%. In the second revision the
SRAM clock pins are clocked at 232.6 to 267.2 ps at SS, against 228.6 to
254.2 ps in release 1.3, among the latest sinks, so more SRAM inputs need
hold buffers, and the tree's skew rose from 29.9 to 40.8 ps, while its
chains stay those of the first revision's global placement. The grade's SRAM
clock pins are clocked at 122.8 to 139.1 ps at FF and its registers from
140.6 ps, as in release 1.3 (121.7 to 137.8 and 137.8 ps), so the tree does
not explain the grade's rise on SRAM inputs, whose cause has not been traced.
At four lanes the scan links rose by 13% while the total fell. No setting was
changed to bring a class back.

6. Power
========

``scripts/power_parts.py`` on each whole run gives the parts below, in mW at
TT on the workload, against release 1.3.

=============================  ===============  ===============  ===============  ===============
Part                           First            Second           1 GHz grade      Four lanes
=============================  ===============  ===============  ===============  ===============
Clock buffers and inverters    2.644 (2.625)    2.635 (2.661)    3.187 (3.159)    3.434 (3.453)
SRAM clock buffers             0.070 (0.042)    0.050 (0.074)    0.056 (0.084)    0.054 (0.068)
Clock gates                    0.079 (0.081)    0.081 (0.080)    0.093 (0.093)    0.103 (0.103)
Hold buffers                   0.024 (0.030)    0.044 (0.043)    0.030 (0.021)    0.032 (0.035)
Spare cells and their ties     0.001 (0)        0.001 (0)        0.001 (0)        0.001 (0)
Registers                      5.475 (5.491)    5.476 (5.462)    6.424 (6.479)    7.003 (7.016)
Rest of the logic              1.868 (1.831)    1.896 (1.877)    2.231 (2.154)    2.320 (2.345)
Total with macros (est.)       34.659 (34.599)  34.684 (34.696)  37.478 (37.446)  40.927 (41.001)
=============================  ===============  ===============  ===============  ===============

Every difference is under 0.08 mW. The spares draw leakage alone, 0.6 uW,
since every input is tied. The SRAM clock buffers follow the size of the
leaf driver that each copies (BUFx4 in more places of the second revision
and the grade, and larger ones in the first revision). The rest of the logic
moved by 2 to 4% with the new netlist and the REVISION read path, and the
hold buffers with their counts.

7. Trial metal revision
=======================

``make eco-trial`` cloned commit 10bb6b6 into ``build/eco/start``, built its
first revision there (about 4 minutes on 4 threads) and found it equal to the
record ``flow/eco/start_ctb.toml`` in cells, places, fill and all 42 GDS
layers, then synthesized the checkout's RTL at metal revision 1 and made the
change of ``flow/eco/trial_metal1.txt``: bit 0's load pin
``u_ring_node._0783_/A1`` moved from the tie-low net ``u_ring_node._0182_`` to
the net of its tie-high cell. The routing session held 55,732 nets
(1,106,175 shapes), routed the one changed net on M2 and M3 and stripped the
tie-low net's wiring, with no marker left. The stage took 105 s, about 50 s
of which check digests. Against the record only the GDS layers M1, M2, M3,
V1 and V2 differ.

The trial's whole run, made from the root of the checkout with ``-j 6``,
passed every check, the frozen check with 15 items (base layers, pins,
outline, M4 to M9 and V3 to V8), the equivalence with the metal revision 1
netlist, the RTL comparison at metal revision 1 and the bench with
``ring_reset_rev1``. Its fault, one cell of the result moved by one site,
failed the frozen check (2 changes in the base layers). The run ended in
SIGNOFF PASS (29 checks passed) in about 29 min, beside the derivative's run.

8. Not checked
==============

No spare cell was used in a change, and no spare flop was joined to the tree.
The second revision's scripted start is not covered by the metal-only change
stage. The hold-buffer classes that grew were not brought back.
