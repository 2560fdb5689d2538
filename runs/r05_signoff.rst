.. ============================================================================
.. r05_signoff.rst  -  whole sign-off run of the first revision
.. ============================================================================

=====================================
Run r05: sign-off of the first revision
=====================================

1. Run
======

r05 is r04 with M7 straps every 1.8 um in place of 5.4 um. The grid trials of
r03 had left VSS at 1.73%, over the block's 1.5% share, at the north-west
queue. With sign-off's solver on the r02 placement, M7 pairs at 2.16 um gave
1.40% and at 1.8 um 1.36% on VSS. The widths 1.0 and 1.6 um gave as much but
are not on M7's width table (0.032 to 0.544 um). The router closed with no
marker, and the global route with no overflow.

The whole sign-off run took 21 minutes and was run with ``--record``, which
wrote runs/signoff.csv::

    SIGNOFF PASS ctb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout was then built again from the same sources, with the same
figures, and a plain run held it to that record::

    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS ctb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Results
==========

The slack at each corner and mode is listed below, in ps. No endpoint fails,
so every TNS is 0.

======  ==========  ==========  ==========  ==========
Corner  Setup func  Hold func   Setup shift Hold shift
======  ==========  ==========  ==========  ==========
SS      +106.0      +34.9       +645.0      +34.9
TT      +263.9      +21.1       +824.9      +21.1
FF      +340.8      +12.2       +922.4      +12.2
======  ==========  ==========  ==========  ==========

The other figures of the run are listed below.

==========================================  ===========================
Figure                                      r05
==========================================  ===========================
Cells synthesized (logic cells)             47,830 (47,742)
Placed cells, cell area                     55,613, 8,269.6 um2
Utilization (cells, taps, macros)           51.3% (49.5% at placement)
SLVT share of cells                         3.5%
Clock insertion at SS, every sink           271.4 ps
Clock skew at SS, TT, FF, every sink        39.4, 30.1, 27.3 ps
Clock slew at TT, worst register            24.4 ps
Port skew (limit 58.8 ps)                   7.4 ps
IR drop VDD, VSS (limit 2.5%, goal 1.5%)    1.12%, 1.38%
Power on the workload (SRAMs 50.9 mW)       61.3 mW
Router markers, DRC violations              0, 0
Mutants, control mutants                    86.7%, 90%
==========================================  ===========================

The insertion and skew come from the project's clock script, over every
register and SRAM clock pin with extracted wires and the SDC's derates.
Sign-off's own figures count registers alone (latency 220.2 ps, skew
15.9 ps). Timing, power and IR drop through the SRAMs rest on their
typical-only views and on the stated macro power, so they are estimates.

3. Not checked
==============

The scan chains were not flushed in simulation, and the abstract LEF, Liberty
model and the second revision were not built.
