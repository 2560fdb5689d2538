.. ============================================================================
.. r11_signoff_release.rst  -  sign-off and release runs of release 1.1
.. ============================================================================

=====================================================
Run r11: sign-off and release runs of release 1.1
=====================================================

1. Run
======

r11 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
ce16843 (release 1.1), with an empty build folder. Each whole sign-off run
started once its configuration was built, and the three ran side by side.
It took 57 minutes, and every step passed::

    pass  build_first   205 s      pass  build_east    169 s      pass  build_1ghz   425 s
    pass  clock_first    17 s      pass  clock_east     21 s      pass  clock_1ghz    33 s
    pass  layout_first   10 s      pass  layout_east    12 s      pass  layout_1ghz   21 s
    pass  scan_first     29 s      pass  scan_east      30 s      pass  scan_1ghz     56 s
    pass  reset_xcheck    0 s      pass  pins            3 s      pass  pins_1ghz      5 s
    pass  views_first    58 s      pass  views_east     86 s      pass  views_1ghz   107 s
    pass  signoff_first 1928 s     pass  signoff_east 2104 s      pass  signoff_1ghz 2144 s

    21 passed, 0 failed

The three whole runs ended::

    SIGNOFF PASS ctb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ctb_east: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS ctb_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

The two revisions wrote the same record as in runs r07 and r10, and the grade
added its own rows to runs/signoff.csv. The three runs used up to 44 GB of
the machine's 48 GB together, and took 32 to 36 minutes each. A first release
run of the second revision, started while the grade's whole run and the
first revision's release run were still going, was stopped by the kernel for
want of memory after ten minutes, and was run again on its own.

Then ``signoff run ... --release`` ran on the same build for each
configuration, against that record::

    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ctb_east: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ctb_1ghz: 31 passed; not applicable: frozen, antenna, levels

The release runs took 27, 17 and 19 minutes. Each held its figures to the
record and its committed views equal to the rebuilt ones.

2. The grade
============

The grade's figures are listed below, against step E of run r09, which had
the first revision's grid over the macros.

=========================  ===============  ===============
Figure                     r09, step E      r11
=========================  ===============  ===============
Setup at SS (ps)           +85.1            +84.7
Hold at FF (ps)            +13.5            +13.9
IR drop, VSS and VDD       1.56%, 0.98%     1.41%, 1.06%
Power at TT                68.7 mW          68.6 mW
Insertion, skew at SS      272.5, 64.2 ps   265.6, 56.0 ps
Hold buffers               3,080            3,199
Utilization, final         51.8%            51.8%
Port-register skew         not measured     9.8 ps
=========================  ===============  ===============

The drop peaks at 9.9 mV on the same queue as before. The worst drop on VDD
rose by 0.5 mV, to 7.4 mV at a clock buffer in the east half of the die. Every pin agrees with the first revision on all four edges (487 pins),
and the moved-pin fault failed the comparison as it must.

3. Not checked
==============

The DRC deck ran on a sample of the die's windows, as the sign-off command
draws them (54 of 266 in the first revision and the grade, 51 of 252 in the
second). In the first revision and the grade, the sign-off equivalence check
settled 39 of its 33,937 compare points (registers of the intra binarizer's
``length_held``) by 20,000 random cycles rather than by proof, and says so. The SRAMs are black boxes in DRC and LVS, and ASAP7 has no LVS
deck, so LVS traced the GDS's metal and vias to the cells' pins. Timing,
power and IR drop through the SRAMs rest on their typical-only views and are
estimates.
