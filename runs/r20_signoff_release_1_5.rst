.. ============================================================================
.. r20_signoff_release_1_5.rst  -  sign-off and release runs of release 1.5
.. ============================================================================

=================================================
Run r20: sign-off and release runs of release 1.5
=================================================

1. Run
======

r20 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
d2ef79d (release 1.5), with an empty build folder. Each whole sign-off run
took five cores, and at most two ran side by side: the grade's started when
the first revision's had ended, the derivative's when the second revision's
had, the first metal revision's when the grade's had and the second metal
revision's when the derivative's had. The metal revisions' builds and checks
ran while the grade and the derivative were judged. It took 128 minutes
(7,665 s), and every step passed::

    pass  build_first     154 s   pass  build_east      141 s   pass  build_1ghz      245 s   pass  build_4lane     211 s
    pass  clock_first      13 s   pass  clock_east       15 s   pass  clock_1ghz       23 s   pass  clock_4lane      18 s
    pass  layout_first     13 s   pass  layout_east      15 s   pass  layout_1ghz      20 s   pass  layout_4lane     17 s
    pass  spares_first      8 s   pass  spares_east       9 s   pass  spares_1ghz      11 s   pass  spares_4lane     13 s
    pass  scan_first        5 s   pass  scan_east         7 s   pass  scan_1ghz         5 s   pass  scan_4lane        7 s
    pass  reset_xcheck      0 s   pass  pins              3 s   pass  pins_1ghz         4 s   pass  pins_4lane        2 s
    pass  views_first      58 s   pass  views_east       56 s   pass  views_1ghz       62 s   pass  views_4lane      65 s
    pass  signoff_first  2226 s   pass  signoff_east   2313 s   pass  signoff_1ghz   2359 s   pass  signoff_4lane  2775 s
    pass  pins_release      5 s   pass  release_first    30 s   pass  release_second   36 s   pass  revision_nets    23 s
    pass  metal1_starts   537 s   pass  metal1_changes   15 s   pass  metal1_layouts  246 s   pass  metal1_copy       1 s
    pass  metal1_synth     26 s   pass  metal1_released  31 s   pass  metal1_mutants  395 s   pass  metal1_checks   227 s
    pass  metal1_paths     70 s   pass  metal1_views    124 s   pass  metal1_results    2 s
    pass  signoff_metal1       2134 s   pass  signoff_east_metal1  2079 s

    49 passed, 0 failed

The whole runs ended as listed below, with the peak resident memory of each
run and all its tools, sampled every 5 s by the sign-off script::

    SIGNOFF PASS ctb: 29 passed; not applicable: lock, frozen, antenna, levels, record               peak memory 14341 MB
    SIGNOFF PASS ctb_east: 30 passed; not applicable: lock, antenna, levels, record                  peak memory 14532 MB
    SIGNOFF PASS ctb_1ghz: 29 passed; not applicable: lock, frozen, antenna, levels, record          peak memory 14526 MB
    SIGNOFF PASS ctb_4lane: 29 passed; not applicable: lock, frozen, antenna, levels, record         peak memory 18137 MB
    SIGNOFF PASS ctb_metal1: 30 passed; not applicable: lock, antenna, levels, record                peak memory 15390 MB
    SIGNOFF PASS ctb_east_metal1: 30 passed; not applicable: lock, antenna, levels, record           peak memory 14193 MB

The clean clone stood under ``/var/cache``, where no lock is found beside
it, so the lock check was not applicable there; the release runs of section 4
were made from a clone beside the lock. The largest run needed 18.1 GB, so two
side by side stayed under 34 GB of the machine's 48 GB. Each whole run took
35 to 46 minutes, against 30 to 40 in run r18, with the metal revisions'
builds on the same cores.

2. Records
==========

The record (``--record``) wrote the same rows as ``runs/signoff.csv`` holds:
every figure of the four base configurations and of both metal revisions
equals that of runs r17 and r19. The metal revisions' rows came back in the
order in which their runs ended, so the file is committed in that order and
a later record leaves it as it is. The release's own first and second
revisions agreed with the records of release 1.4 (``release_first``,
``release_second``), every revision bit's net of the four base
configurations stays on M1 to M3, and the release checkout of 4fd068f built
in ``build/eco/release_1.4`` agreed with both records again
(``metal1_starts``, 9 minutes). The change files came out of their generator
as committed, both changes were made in 246 s with their chain files, and
the patched copy, its synthesis, its released runs, its 15 mutants (all
killed), the own checks, the path timing and the views all passed.

The patched copy's four-state bench on ``errors_clear``, ``errors`` and
``ring_reset_rev1`` at metal revision 1, with the RTL assertions, and its
reset check from all-X were run by hand on a patched copy made from the
same patch, and passed; ``make signoff`` of this commit does not run them. The commits
after the release add them as ``make metal1-4state`` and a step of
``make signoff``.

3. Release runs
===============

After ``make signoff``, each configuration's whole run was made again with
``--release`` (the release bars, nothing open), one at a time with nothing
else running, on 14 cores, from a clone of commit d2ef79d beside the lock
whose build folder is that of section 1. The metal revisions' runs were made
from the root of the patched copy in that build folder. Every run ended in
SIGNOFF PASS, as listed below.

================  =======  ======  ==================================  =======  =======
Configuration     Verdict  Passed  Not applicable                      Minutes  Peak GB
================  =======  ======  ==================================  =======  =======
First revision    PASS     31      frozen, antenna, levels                16.1     21.3
Second revision   PASS     32      antenna, levels                        15.8     21.7
1 GHz grade       PASS     31      frozen, antenna, levels                15.0     22.2
Four lanes        PASS     31      frozen, antenna, levels                17.5     27.8
First, metal 1    PASS     31      lock, antenna, levels                  17.7     20.8
Second, metal 1   PASS     31      lock, antenna, levels                  19.5     21.2
================  =======  ======  ==================================  =======  =======

The base configurations' runs passed the lock check as well. The metal
revisions' runs have no lock to compare, since the patched copy stands
inside the build folder.
