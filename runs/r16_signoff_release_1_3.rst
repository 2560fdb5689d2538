.. ============================================================================
.. r16_signoff_release_1_3.rst  -  sign-off and release runs of release 1.3
.. ============================================================================

=====================================================
Run r16: sign-off and release runs of release 1.3
=====================================================

1. Run
======

r16 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
516fe79 (release 1.3), with an empty build folder. Each whole sign-off run
took five cores, and at most two ran side by side: the grade's started when
the first revision's had ended, and the derivative's when the second
revision's had. It took 87 minutes, and every step passed::

    pass  build_first   177 s   pass  build_east    149 s   pass  build_1ghz   295 s   pass  build_4lane   209 s
    pass  clock_first    13 s   pass  clock_east     17 s   pass  clock_1ghz    21 s   pass  clock_4lane    18 s
    pass  layout_first    9 s   pass  layout_east    12 s   pass  layout_1ghz   11 s   pass  layout_4lane   14 s
    pass  scan_first      5 s   pass  scan_east       7 s   pass  scan_1ghz      7 s   pass  scan_4lane      8 s
    pass  reset_xcheck    0 s   pass  pins            4 s   pass  pins_1ghz      3 s   pass  pins_4lane      3 s
    pass  views_first    47 s   pass  views_east     56 s   pass  views_1ghz    65 s   pass  views_4lane    59 s
    pass  signoff_first 2065 s  pass  signoff_east 2131 s  pass  signoff_1ghz 2251 s  pass  signoff_4lane 2617 s
    pass  pins_release    4 s

    29 passed, 0 failed

The four whole runs ended as listed below, with the peak resident memory of
each run and all its tools, sampled every 5 s by the sign-off script::

    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, antenna, levels, record         peak memory 14859 MB
    SIGNOFF PASS ctb_east: 31 passed; not applicable: antenna, levels, record            peak memory 12457 MB
    SIGNOFF PASS ctb_1ghz: 30 passed; not applicable: frozen, antenna, levels, record    peak memory 15360 MB
    SIGNOFF PASS ctb_4lane: 30 passed; not applicable: frozen, antenna, levels, record   peak memory 20061 MB

The derivative's run needed 20.1 GB, so beside any one other run the two
stay under 36 GB of the machine's 48 GB.

2. Three-lane configurations
============================

The three-lane netlists, routed layouts and views are the same, file for
file, as those of release 1.2 (run r14), and every figure that the sign-off
runs recorded for them is unchanged in ``runs/signoff.csv``: setup at SS
+80.6, +86.6 and +90.1 ps, hold at FF +14.9, +11.3 and +13.7 ps, power
34.60, 34.70 and 37.45 mW (est.). The lane count's define only replaces the
parameter's default, so the design that synthesis reads is the same.

3. Four-lane derivative
=======================

The derivative's layout is the same, file for file, as that of run r15, and
its figures are those given in run r15: setup +102.1 ps at SS, hold +11.9 ps
at FF, insertion 295.3 ps and skew 34.1 ps at SS over all 13,967 sinks, IR
drop 0.66% (est.), power 41.00 mW at TT (est.), 1,630 hold buffers, final
fill 51.4% and aspect 1.40 (both goals of its limits pass), and its 12
macros. Its bench gave 1,047 CUs in 1000 cycles with ``FIGURE lanes 4``, and
the mutation check caught 27 of 30 and 17 of 20 in control logic. Its faults
passed: the freed read clock and the ungated bank clock failed the
four-state bench at four lanes with the assertions' messages, and a pin moved
by one pitch failed the comparison with the committed pin table.

4. Testbench
============

The testbench was changed for this release only to take the lane count. Its
diff against release 1.2 is listed below. With the define unset, its twelve
three-lane logs match release 1.2's line for line, and the three-lane cases
regenerate byte for byte.

==================================  ================================================
Change                              What it does
==================================  ================================================
Guard on the define ``CTB_LANES``   Sets the lane count to 3 where no define is
                                    given, as the top does
``LANES`` from ``CTB_LANES``        Takes the lane count from the define
``case_files``, ``case_file``       Names the three case files of a run
Case files opened before reading    Fails a run whose case file is missing, which
                                    ``$readmemh`` only warns of
==================================  ================================================

5. Release runs
===============

Then ``signoff run ... --release`` ran on the same build for each
configuration, one at a time with nothing else running, against that
record::

    SIGNOFF PASS ctb: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ctb_east: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ctb_1ghz: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ctb_4lane: 31 passed; not applicable: frozen, antenna, levels

The release runs took 17.8, 17.5, 18.3 and 21.7 minutes. Each held its
figures to the record and its committed views equal to the rebuilt ones.
