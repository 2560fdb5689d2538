.. ============================================================================
.. r15_four_lane_first.rst  -  four-lane derivative, first layout and run
.. ============================================================================

=================================================
Run r15: the four-lane derivative's first layout
=================================================

1. Run
======

r15 built the four-lane derivative (``make GRADE=4lane``) from synthesis to
GDS on 8 threads, with release 1.2's flow settings and its own outline, and
judged it with a timing run and a whole sign-off run
(``signoff run signoff/ctb_4lane.toml -j 10``, sources of commit 8f2b4c3).
The three-lane netlist and its first placement came out byte for byte as in
release 1.2, since the lane count's define only replaces the parameter's
default.

2. Outline
==========

Synthesis at four lanes gave 64,161 cells (14,384 a lane, 6,625 shared),
against 49,592 at three lanes, and 14,380 scan flops in 17 chains of about
870. The first placement in a core derived from the synthesized area
(197.856 x 142.56 um) held 14,427.2 um2 of cells, taps and macros (51.3%).
The core of aspect 1.40 on whole sites and rows nearest to 50% is
199.584 x 142.56 um (50.7% at that placement, against 49.2% for
202.608 x 144.72 um), which was frozen in ``flow/config_4lane.mk``. The
placement check passed with the floorplan rules added to it.

3. Layout
=========

The whole flow took 3 min 49 s. Global routing started from 4,537 tracks of
overflow on 2,655 edges and ended with one edge of M6 one track over its
adjusted capacity, in the channel west of Q1 (31.4, 94.6 um), where the
router reported free tracks. Detailed routing ended with no violation. The
derivative was routed once, with no change of setting, so no idea was judged
at global route. A rebuild from the clock tree gave the same DEF and views.

=================================  ======================================
Figure                             Value
=================================  ======================================
Setup slack, SS (func)             +102.1 ps
Hold slack, SS, TT, FF (func)      +39.9, +22.2, +11.9 ps
Scan shift, setup SS and hold FF   +710.9 ps, +11.9 ps
Insertion, skew, SS                295.3 ps, 34.1 ps (13,967 sinks)
Insertion, skew, TT                215.8 ps, 25.7 ps
Insertion, skew, FF                171.0 ps, 21.9 ps
Port-register skew                 10.6 ps
SLVT share                         3.17% of 71,276 cells
Utilization, placed and final      50.8%, 52.1% over the rows
Final fill (goal 48% to 56%)       51.4% of the core
IR drop, VDD and VSS               0.66%, 0.66% (est.)
Power, workload, TT                41.00 mW (est.)
Views against flat timing          within the 3 ps tolerance
=================================  ======================================

The flow aims at 18 ps of hold and sign-off read +11.9 ps at FF, a gap of
6.1 ps, inside the 11.5 ps from which the aim was set, so the hold recipe of
release 1.2 stands unchanged. ``make GRADE=4lane hold-classes`` counts the
hold buffers below, 2.3% of the 71,276 placed cells (the first revision of
release 1.2 has 1,754 of 55,647).

===========  =======  =====
Class        Buffers  Sinks
===========  =======  =====
SRAM inputs  777      655
Scan links   373      371
Input ports  420      260
Functional   59       57
Other        1        5
Total        1,630    1,348
===========  =======  =====

4. Power
========

``scripts/power_parts.py`` on the whole run gives the parts below, in mW at
TT on the workload, against the first revision of release 1.2 (run r14).

===============================  ===============  ==========
Part                             First revision   Four lanes
===============================  ===============  ==========
Queues (3 and 4)                 5.31             6.90
Banks (8)                        1.78             1.88
Fixed macro power of the limits  17.40            19.20
Clock tree and gates             2.75             3.62
Registers                        5.49             7.02
Other logic and hold buffers     1.86             2.38
Total                            34.60            41.00
===============================  ===============  ==========

The fourth queue and the fourth lane's registers, logic and leaves account
for most of the rise: the registers and the tree grow with the 31% more
flops, and the limits add a fixed 1.8 mW for the fourth queue. Each queue
draws about as in the first revision (1.64 to 1.86 mW), its clock pins
pulsing only with its 0.33 to 0.38 reads and writes a cycle, and the banks
see 0.08 to 0.10 clock edges a cycle. The script finds no clock pulse beyond
the accesses on any of the 16 SRAM clock pins.

5. Sign-off
===========

The whole run passed every check but the record, which asks for a row in
``runs/signoff.csv`` that only a run with ``--record`` writes: 30 checks
passed, 3 were not applicable, in 26 min on 10 cores. The bench gave 1,047
CUs in 1000 cycles at four lanes, and the mutation check 26 of 30 (27 once
the four-lane errors and contexts cases were extended, commit bb5faae).
