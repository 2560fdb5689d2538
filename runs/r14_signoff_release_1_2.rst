.. ============================================================================
.. r14_signoff_release_1_2.rst  -  sign-off and release runs of release 1.2
.. ============================================================================

=====================================================
Run r14: sign-off and release runs of release 1.2
=====================================================

1. Run
======

r14 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
fab6e29 (release 1.2), with an empty build folder. Each whole sign-off run
started once its configuration was built, on five cores, and the three ran
side by side. It took 56 minutes, and every step passed::

    pass  build_first   201 s      pass  build_east    127 s      pass  build_1ghz   340 s
    pass  clock_first    14 s      pass  clock_east     14 s      pass  clock_1ghz    25 s
    pass  layout_first   10 s      pass  layout_east     9 s      pass  layout_1ghz   11 s
    pass  scan_first      5 s      pass  scan_east       6 s      pass  scan_1ghz      7 s
    pass  reset_xcheck    0 s      pass  pins            2 s      pass  pins_1ghz      4 s
    pass  views_first    51 s      pass  views_east     58 s      pass  views_1ghz    73 s
    pass  signoff_first 2436 s     pass  signoff_east 2452 s      pass  signoff_1ghz 2413 s
    pass  pins_release    5 s

    22 passed, 0 failed

The three whole runs ended::

    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS ctb_east: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS ctb_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

The routed netlists are the same, file for file, as those of run r13's last
steps. The faults of the first revision passed: the freed read clock and the
ungated bank clock failed the four-state bench with the assertions' messages,
and a pin moved by one pitch failed the comparison with release 1.1's pins.
Every register point of the RTL comparison was proved in each configuration.

Then ``signoff run ... --release`` ran on the same build for each
configuration, one at a time with nothing else running, against that
record::

    SIGNOFF PASS ctb: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ctb_east: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ctb_1ghz: 31 passed; not applicable: frozen, antenna, levels

The release runs took 19.2, 19.5 and 17.2 minutes. Each held its figures to
the record and its committed views equal to the rebuilt ones.

2. Power
========

Sign-off's power on the workload at TT is listed below in mW, from
``scripts/power_parts.py`` on each whole run, against release 1.1 (run r12).
Macros include the specification's fixed 17.4 mW.

=====================  =======  =======  =======  =======  =======  =======
Part                   First    First    Second   Second   Grade    Grade
                       1.1      1.2      1.1      1.2      1.1      1.2
=====================  =======  =======  =======  =======  =======  =======
Total                  61.30    34.60    61.40    34.70    68.58    37.45
Macros                 50.88    24.50    50.88    24.50    56.52    25.46
Clock tree             2.89     2.75     2.92     2.82     3.38     3.34
Registers              5.48     5.49     5.51     5.46     6.43     6.48
Logic and hold         2.05     1.86     2.09     1.92     2.25     2.17
=====================  =======  =======  =======  =======  =======  =======

The power fell by 43.6% in the first revision, 43.5% in the second and 45.4%
in the grade. The 14 SRAM clock pins draw 5.64 mW in each revision and
6.60 mW in the grade, against 32.02 and 37.66 mW. Each pin now pulses
exactly as often as its port is accessed: the power script finds no clock
pulse beyond the accesses, against 26.38 mW of them in the first revision of
release 1.1. Each macro's power in the first revision (the views' share, the
fixed 1.8 or 1.5 mW coming on top) is listed below with its accesses per
cycle on the workload.

===============  ==========  ==========  ==========  =====================
Macro            Reads       Writes      Clock       Power (mW), views'
                 per cycle   per cycle   pulses      share
===============  ==========  ==========  ==========  =====================
Queue, lane 0    0.339       0.339       0.339       1.689
Queue, lane 1    0.359       0.359       0.360       1.785
Queue, lane 2    0.371       0.371       0.372       1.840
Bank 0           0.016       0.026       0.043       0.227
Bank 1           0.018       0.029       0.047       0.236
Bank 2           0.017       0.031       0.048       0.239
Bank 3           0.016       0.030       0.046       0.234
Bank 4           0.013       0.021       0.034       0.207
Bank 5           0.013       0.025       0.038       0.217
Bank 6           0.014       0.022       0.036       0.213
Bank 7           0.015       0.021       0.036       0.211
===============  ==========  ==========  ==========  =====================

A queue's clock pulses are counted once for each pin. The banks' reads and
writes add up to 4,183 writes and 2,480 reads, the testbench's own count.

3. IR drop
==========

=============  ==============  ==============  ==============
Rail           First           Second          Grade
=============  ==============  ==============  ==============
VDD, 1.1       1.12%           1.15%           1.06%
VDD, 1.2       0.63%           0.88%           0.66%
VSS, 1.1       1.38%           1.39%           1.41%
VSS, 1.2       0.77%           0.84%           0.78%
=============  ==============  ==============  ==============

The drop fell with the power. In the first revision the peak on VSS is still
at the north-west queue (5.42 mV), and in the second and the grade it lies at
clock buffers in the middle of the die. The grade keeps its denser grid over
the macros: its north-west queue reads 5.41 mV on VSS, within 0.1 mV of the
peak, and the grid costs no target, while another grid would change the
grade's layout and views.

4. Not checked
==============

The DRC deck ran on a sample of the die's windows, as the sign-off command
draws them (54 of 266 in the first revision and the grade, 51 of 252 in the
second). The SRAMs are black boxes in DRC and LVS, and ASAP7 has no LVS deck,
so LVS traced the GDS's metal and vias to the cells' pins. Timing, power and
IR drop through the SRAMs rest on their typical-only views and are
estimates, and the activity comes from a simulation without cell delays.
