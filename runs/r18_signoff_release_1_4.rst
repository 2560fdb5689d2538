.. ============================================================================
.. r18_signoff_release_1_4.rst  -  sign-off and release runs of release 1.4
.. ============================================================================

=====================================================
Run r18: sign-off and release runs of release 1.4
=====================================================

1. Run
======

r18 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
4fd068f (release 1.4), with an empty build folder. Each whole sign-off run
took five cores, and at most two ran side by side: the grade's started when
the first revision's had ended, the derivative's when the second revision's
had, and the trial's when the grade's had. It took 97 minutes, and every
step passed::

    pass  build_first     143 s   pass  build_east      123 s   pass  build_1ghz      235 s   pass  build_4lane     217 s   pass  pins_release      6 s
    pass  clock_first      12 s   pass  clock_east       17 s   pass  clock_1ghz       19 s   pass  clock_4lane      17 s   pass  eco_start       265 s
    pass  layout_first      8 s   pass  layout_east       8 s   pass  layout_1ghz      12 s   pass  layout_4lane     10 s   pass  eco_release      23 s
    pass  spares_first      5 s   pass  spares_east       5 s   pass  spares_1ghz       7 s   pass  spares_4lane      7 s   pass  eco_trial       135 s
    pass  scan_first        5 s   pass  scan_east         6 s   pass  scan_1ghz         7 s   pass  scan_4lane        6 s   pass  revision_nets    26 s
    pass  reset_xcheck      0 s   pass  pins              2 s   pass  pins_1ghz         3 s   pass  pins_4lane        2 s   pass  signoff_trial  1832 s
    pass  views_first      42 s   pass  views_east       48 s   pass  views_1ghz       71 s   pass  views_4lane      64 s
    pass  signoff_first  1808 s   pass  signoff_east   1922 s   pass  signoff_1ghz   1940 s   pass  signoff_4lane  2386 s

    38 passed, 0 failed

The whole runs ended as listed below, with the peak resident memory of each
run and all its tools, sampled every 5 s by the sign-off script::

    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, antenna, levels, record          peak memory 14877 MB
    SIGNOFF PASS ctb_east: 31 passed; not applicable: antenna, levels, record             peak memory 15719 MB
    SIGNOFF PASS ctb_1ghz: 30 passed; not applicable: frozen, antenna, levels, record     peak memory 14306 MB
    SIGNOFF PASS ctb_4lane: 30 passed; not applicable: frozen, antenna, levels, record    peak memory 18631 MB
    SIGNOFF PASS ctb_eco_trial: 29 passed; not applicable: lock, antenna, rebuilt,
                 levels, record                                                         peak memory 17011 MB

The trial's run has no lock to compare, since the checkout stands inside the
build folder, and no views to hold. The largest run needed 18.6 GB, so two
side by side stayed under 36 GB of the machine's 48 GB.

2. Layouts
==========

Every figure that the whole runs recorded equals that of run r17 in
``runs/signoff.csv``, which the record of this run left unchanged
(the file came out byte for byte as committed). The release's own first revision agreed with the digests of
commit 10bb6b6's first revision in ``flow/eco/start_ctb.toml``
(``eco_release``), so the stage's start is the released layout.

3. Trial metal revision
=======================

``eco_start`` cloned commit 10bb6b6 into ``build/eco/start``, built it and
found it equal to its record, and ``eco_trial`` made the change in
110 s and synthesized the checkout's RTL at metal revision 1. Every
revision bit's net of the four configurations and the trial stays on M1 to
M3 (``revision_nets``). The trial's whole run, from the root of the
checkout, took its record from this project's ``runs/signoff.csv``.

4. Release runs
===============

Then ``signoff run ... --release -j 14`` ran on the same build for each
configuration, one at a time with nothing else running, against that
record::

    SIGNOFF PASS ctb: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ctb_east: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ctb_1ghz: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS ctb_4lane: 31 passed; not applicable: frozen, antenna, levels

The release runs took 15.8, 14.9, 14.8 and 20.9 minutes. Each held its
figures to the record and its committed views and cluster map equal to the
rebuilt ones. The hold-buffer rows of ``signoff/pending`` are the project's
own and name no check, so they leave the release runs' verdicts as they are.
The trial is not a release and had no release run.
