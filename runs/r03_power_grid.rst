.. ============================================================================
.. r03_power_grid.rst  -  denser upper grid and SRAM straps
.. ============================================================================

===============================
Run r03: upper grid and SRAMs
===============================

1. Cause
========

In r01 the median cell saw 22 mV of drop and the SRAMs up to 33 mV. Each
bump site feeds a single point of one M9 strap, and sign-off gives M7 to M9
0.4 ohm a square, so the current spreads through thin metal. A queue draws
about 6.5 mW and a bank 3.9 mW, and each reached the grid through the one or
two M5 straps of the core grid that crossed its 45 M4 rails.

2. Trials
=========

The grid options were compared with sign-off's own solver, on the r02
placement with r01's instance power, by building each grid again over the
placed design. The feed point of each site lies on its net's nearest M9
strap, first at the site's height and then where the net's nearest M8 strap
crosses it.

=======================================================  ==========  ==========
Grid                                                     VDD (%)     VSS (%)
=======================================================  ==========  ==========
r02: M7 0.544/10.8, M8 and M9 1.6/10.8                   3.75        4.65
M8 and M9 1.8 um every 5.6 um                            1.96        3.14
and M7 every 5.4 um                                      1.88        2.91
and six M5 strap pairs over each SRAM                    1.20        2.54
and feed points on M8 crossings                          1.20        1.70
=======================================================  ==========  ==========

Without a crossing under it, a VSS feed point passed its whole current of
about 14 mA along 2 um of M9 before it reached M8, while the VDD points sat
on crossings. A bump pad covers a crossing of its net, which lies at most
2.8 um from the site, so the feed points were moved there.

The first layout with the SRAM straps left 385 router markers on M4 at the
pin side of the middle queue. Vias from M5 onto the 24 nm signal pins
overlapped the ends of the SRAM's M4 supply rails, once the core grid's M5
straps no longer covered the pin column. The straps now keep 0.9 um inside
the SRAM's sides, and M5 is blocked over the pin column, so the pins are
reached on M4. The router then closed with no marker.

3. Sign-off
===========

The whole sign-off run on this layout ended in SIGNOFF FAIL with 25 checks
passed and crossings, clocks, goals and record failed. IR drop now passes
the 2.5% limit on both rails::

    pass drop/VDD 1.2301 % (at most 2.5), 8.61 mV at ...u_walker.node_head[60]$_DFFE_PP_
    pass drop/VSS 1.731 % (at most 2.5), 12.1 mV at gen_lane[0]...u_queue.u_sram.u_macro
    fail ir_drop_pct: 1.731 (at most 1.5)

The VSS worst point is the north-west queue, 38 um from its nearest VSS
bump, where the bump pattern puts VDD in the corner. The block's 1.5% share
is still missed on VSS.

The clock slew at TT was 92.7 ps on 201 pins. The mutants passed (86.7% and
85%) with the bench of this run.

=================================  ======  ======
Figure                             r01     r03
=================================  ======  ======
Setup slack, SS (ps)               +79.8   +57.2
Hold slack, FF (ps)                -23.1   +10.3
IR drop VDD (%)                    4.44    1.23
IR drop VSS (%)                    4.66    1.73
Clock slew, TT (ps)                104.7   92.7
Utilization (%)                    51.4    51.9
=================================  ======  ======
