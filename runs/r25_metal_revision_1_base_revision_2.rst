.. ============================================================================
.. r25_metal_revision_1_base_revision_2.rst  -  metal revision 1, base rev. 2
.. ============================================================================

================================================================================
Run r25: metal revision 1 of the four configurations of base revision 2
================================================================================

1. Run
======

r25 made metal revision 1 (``ERROR`` write-one-to-clear, plan sections 21,
22 and 23.6) as a metal-only change of the four routed layouts of base
revision 2 (commit f44e8c1) and judged each with the project's own checks.
The starts were rebuilt in ``build/eco/base2``, the change files came from
``scripts/eco_spares.py`` on those starts, the stage ran on 4 threads, and the
patched copy of f44e8c1 in ``build/eco/metal1`` gave the synthesis at metal
revision 1, the bench and the sign-off root. The layouts, records and views
are those of commits 0c350b5, a586f32 and e5d218a. The whole sign-off runs of
the four metal revisions are those of run r26, which built everything again
from a clean clone. The build folder of this run was lost with the machine's
cache, so the figures below are those noted from its output when it ran;
run r26 gives each of them again from its own logs.

2. Records
==========

Two clean clones of commit f44e8c1 were built with the target and make
arguments of each record (4 threads; the derivative at 3 threads in the
second clone). The two builds agree in every digest of all four layouts
(cells, places and fill of the routed DEF, and every GDS layer), and the
views of the second build equal the committed views byte for byte.
``flow/eco/base2_first.toml``, ``base2_second.toml``, ``base2_1ghz.toml``
and ``base2_4lane.toml`` were written from the first, and the records of
base revision 1's releases (``release_1.4_*``, ``release_1.5_*``) were
removed, since no target builds those layouts any more.

The four metal revisions were built from the committed change files in
both clones (``make metal1-layouts``). The results of the first revision, the
second revision and the grade agree in the cells, places, fill and wiring of
the routed DEF and in every GDS layer; ``flow/eco/base2_metal1_*.toml`` were
recorded from the first clone with a digest of every net's wiring (``make
metal1-record ECO_COMMIT=HEAD``, release 0c350b5). ``make
metal1-layout-records`` held every result to its record and failed each with
a wire added on M4. The derivative's second build was cut off with the
machine; its agreement with the record is shown by run r26.

3. The change
=============

Synthesis names nets anew with every RTL change, so each term of the four
descriptions (``eco/metal1/logic.txt``, ``logic_1ghz.txt``,
``logic_4lane.txt``) was found again in base revision 2's netlists by the
Boolean function of each net's cone over flops and ports.

==========================  ======================  ======================  ======================
Term                        First and second        Grade                   Four lanes
==========================  ======================  ======================  ======================
Address 0x08                INV of                  NOR2 of                 INV of
                            ``u_ring_node._0767_``  ``_0690_``, ``_0755_``  ``u_ring_node._0873_``
Write strobe                ``u_ring_node._0697_``  ``_0700_``              ``_0614_``
Take                        ``u_cfg_sync._2089_``   ``_2085_``              ``_1731_``
Taken                       ``_3438_``              ``_3521_``              ``_2867_``
Data bits                   ``input681``, ``692``,  ``input639``, ``650``,  ``input826``, ``837``,
                            ``703``                 ``661``                 ``848``, ``859``
==========================  ======================  ======================  ======================

Two terms change form against base revision 1 (plan section 23.6). The ring
reset that drops a write is the inverted output of the ring reset
synchronizer (``u_ring_reset.stages[1]``, QN). In the derivative the sticky
bit's true value feeds both its feedback and the snapshot, so a lane's hold
term is an inverter of the clear term that drives the feedback input alone
(``_2928_`` B2, ``_2929_`` B2, ``_2930_`` B3 and ``_2931_`` B2). The spares
used are those of integration section 12.2: 21 in each three-lane
configuration and 31 at four lanes. The change files have 70 break and 70
make statements in the first and second revisions, 71 in the grade and 94
at four lanes, with REVISION bit 0 moved to its tie-high in each.

The stage routed 51 nets in each three-lane configuration and 73 at four
lanes on M2 to M7 in 61 to 83 s, with no router marker. In the second
revision and the grade the router took the rewired REVISION bit 0 net above
M3, and the session routed it again with M4 and V3 closed over its cells;
the markers between held nets and that blockage (8 and 7) are counted apart
and no other marker was left. A test of the count with four bad inputs
fails each.

4. Own checks
=============

``make metal1-checks`` passed for all four: both clocks within 350 ps and
80 ps at SS, TT and FF, utilization, SLVT share, pins (487, 487, 487 and
602 identical to the base), every REVISION bit net on M1 to M3, the scan
shift through every chain, and the spare figures of integration section
12.2. ``make metal1-paths`` found every path through the change's spares
positive in both modes; the worst are listed below.

=====================  ==========  ==========  ==========  ==========
Worst over the change  First       Second      Grade       Four lanes
=====================  ==========  ==========  ==========  ==========
Setup SS (ps)          +845.7      +881.5      +850.6      +844.0
Hold FF (ps)           +15.8       +9.8        +10.0       +9.9
=====================  ==========  ==========  ==========  ==========

The patched copy's bench, its released runs, its four-lane design file's
twelve runs and the released four-lane cases, the four-state bench and the
reset check from all-X passed, and all 22 mutants of the change were killed.
The views of the four metal revisions were written (commit e5d218a): each
LEF equals its base's. Their models are held to flat timing of the metal
revision's own layout by the views check of run r26.
