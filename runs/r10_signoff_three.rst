.. ============================================================================
.. r10_signoff_three.rst  -  first make signoff of all three configurations
.. ============================================================================

================================================================
Run r10: make signoff of all three configurations, grade's drop
================================================================

1. Run
======

r10 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
e4a40d7, with an empty build folder, which ran the three whole sign-off runs
one after the other. It took 108 minutes, and every step passed but the
grade's whole run::

    pass  build_first   202 s      pass  build_east    141 s      pass  build_1ghz   203 s
    pass  clock_first    17 s      pass  clock_east     28 s      pass  clock_1ghz    17 s
    pass  layout_first    9 s      pass  layout_east    15 s      pass  layout_1ghz   12 s
    pass  scan_first     28 s      pass  scan_east      53 s      pass  scan_1ghz     43 s
    pass  reset_xcheck    0 s      pass  pins            4 s      pass  pins_1ghz      3 s
    pass  views_first    60 s      pass  views_east    106 s      pass  views_1ghz    61 s
    pass  signoff_first 1183 s     pass  signoff_east 2058 s      FAIL  signoff_1ghz

    20 passed, 1 failed

The three runs ended::

    SIGNOFF PASS ctb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ctb_east: 31 passed; not applicable: antenna, levels, record
    SIGNOFF FAIL ctb_1ghz (not signed off): 29 passed; failed: goals; ...

The two revisions wrote the same record as in run r07, figure for figure, so
runs/signoff.csv did not change, and both passed their release runs on this
build (``signoff run ... --release``)::

    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ctb_east: 32 passed; not applicable: antenna, levels

2. The grade's drop
===================

The grade passed every check but one goal::

    fail ir_drop_pct: 1.5594 (at most 1.5)

It draws 68.7 mW at TT on the workload, against 61.3 mW for the first
revision at 850 MHz. The drop on VSS peaked at 10.9 mV on the supply pins of
the lane 0 queue in the north-west corner, about 1.4 mV above the cells
around it and the farthest point of the die from a VSS bump site. The worst
drop on VDD was 6.9 mV. The drop map over a 9 x 6 grid of the die (maximum
in each cell, mV, north at the top) was:

=====  =====  =====  =====  =====  =====  =====  =====  =====
9.49   10.92  7.84   7.55   9.48   8.28   7.05   5.55   3.94
9.03   8.39   7.16   6.98   9.12   7.95   7.47   4.93   3.46
7.97   7.85   8.50   6.04   7.63   6.43   5.07   3.81   3.82
5.78   8.21   7.51   5.42   6.09   7.60   5.46   4.06   4.37
7.61   8.38   6.50   6.26   8.44   8.48   5.54   3.90   4.15
7.84   9.51   6.39   4.81   5.67   5.64   3.03   2.72   2.95
=====  =====  =====  =====  =====  =====  =====  =====  =====

The queue's M4 supply rails reach the core grid through six M5 strap pairs
1.08 um apart, which meet the core's M6 straps only every 5.4 um. Nine M5
pairs 0.72 um apart took the peak to 10.6 mV (1.51%) in a trial, with the
cells around the queue at 9.4 to 9.8 mV. The grade's grid therefore also
takes M6 strap pairs every 1.8 um over each macro, tied to M7, so that the M5
pairs are tapped at every M7 strap. The M8 and M9 straps are already as wide
and as close as their rules allow, and the bump sites are the chip's, so
neither was changed. The released revisions keep their grid.
