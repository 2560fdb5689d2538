.. ============================================================================
.. r22_signoff_release_1_6_candidate.rst  -  make signoff of the 1.6 candidate
.. ============================================================================

=========================================================
Run r22: make signoff of the candidate of release 1.6
=========================================================

1. Run
======

r22 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
24122aa, the candidate of release 1.6, with an empty build folder and
``WHOLE_RUN_CORES=6``. At most two whole runs went side by side, and never
two four-lane runs: the grade's started when the first revision's had ended,
the derivative's when the second revision's had, and the metal revisions'
pairs once their builds and checks had ended. For the first 21 minutes a CI
dry run on 6 cores ran beside it. The run took 207 minutes (12,416 s) up to the stop of the last pair (section
2), and the steps ended as below::

    pass  build_first               211 s   pass  pins_1ghz                   4 s   pass  metal1_layouts            457 s
    pass  clock_first                16 s   pass  views_1ghz                 96 s   pass  metal1_released_layouts   140 s
    pass  layout_first               19 s   pass  pins_release                7 s   pass  metal1_copy                 2 s
    pass  spares_first               12 s   pass  signoff_first            2140 s   pass  metal1_synth               70 s
    pass  scan_first                  6 s   pass  build_4lane               274 s   pass  metal1_released            27 s
    pass  reset_xcheck                1 s   pass  clock_4lane                20 s   pass  metal1_bench_4lane         38 s
    pass  views_first                71 s   pass  layout_4lane               19 s   pass  metal1_released_4lane       8 s
    pass  build_east                222 s   pass  spares_4lane               12 s   pass  metal1_4state              11 s
    pass  clock_east                 31 s   pass  scan_4lane                  8 s   pass  metal1_mutants           1888 s
    pass  layout_east                21 s   pass  pins_4lane                  1 s   pass  metal1_checks             574 s
    pass  spares_east                12 s   pass  views_4lane                72 s   pass  metal1_paths              150 s
    pass  scan_east                   9 s   pass  signoff_east             2166 s   pass  metal1_views              302 s
    pass  pins                        4 s   pass  release_first              26 s   pass  metal1_results              3 s
    pass  views_east                 81 s   pass  release_second             22 s   pass  signoff_1ghz             5653 s
    pass  build_1ghz                351 s   pass  release_1ghz               27 s   pass  signoff_4lane            5247 s
    pass  clock_1ghz                 33 s   pass  release_4lane              42 s   FAIL  signoff_east_metal1      2719 s
    pass  layout_1ghz                25 s   pass  revision_nets              21 s   FAIL  signoff_metal1           2764 s
    pass  spares_1ghz                12 s   pass  metal1_starts            1405 s   FAIL  signoff_4lane_metal1     1522 s
    pass  scan_1ghz                   7 s   pass  metal1_changes             34 s   FAIL  signoff_1ghz_metal1      1522 s

    53 passed, 4 failed

The whole runs ended as listed below, with the peak resident memory of each
run and its tools, sampled every 5 s by the sign-off script::

    SIGNOFF PASS ctb: 29 passed; not applicable: lock, frozen, antenna, levels, record                      peak memory 15371 MB
    SIGNOFF PASS ctb_east: 30 passed; not applicable: lock, antenna, levels, record                         peak memory 15266 MB
    SIGNOFF PASS ctb_1ghz: 29 passed; not applicable: lock, frozen, antenna, levels, record                 peak memory 15224 MB
    SIGNOFF PASS ctb_4lane: 29 passed; not applicable: lock, frozen, antenna, levels, record                peak memory 19468 MB
    SIGNOFF FAIL ctb_metal1 (not signed off): 30 passed; failed: record; not applicable: lock, antenna, levels   peak memory 14788 MB
    SIGNOFF FAIL ctb_east_metal1 (not signed off): 30 passed; failed: record; not applicable: lock, antenna, levels   peak memory 15130 MB
    (stopped) 1ghz_metal1: 17 checks passed when stopped                                                    peak memory 16008 MB
    (stopped) 4lane_metal1: 17 checks passed when stopped                                                   peak memory 18394 MB

The clean clone stood under ``/var/cache``, where no lock is found beside
it, so the lock check was not applicable. The largest run needed 19.5 GB,
so two side by side stayed within the machine's 48 GB. The base
configurations' runs took 36 to 94 minutes, the grade's and the
derivative's the longest, since the four starts of release 1.4 were built
again (23 minutes) and the 22 mutants of the change were run (31 minutes) on
the same cores.

2. What failed
==============

The metal revisions' whole runs wait until their builds and checks have
ended, so both runs of a pair started in the same second (8,129 s and
10,893 s). Each first copies its configuration's rows of
``runs/signoff.csv`` into the patched copy's record, by writing a temporary
file of one fixed name and moving it over the record. The two writes of the
first pair interleaved: the copy's record kept a fragment line (`` 1``) and
lost 29 of the second revision's 33 rows. Every other check of both runs
passed (30 each), and the record check failed on the malformed file
(``runs/signoff.csv must have the columns name, figure and value``). The
second pair (the grade and the derivative at metal revision 1) reads the
same record at its end, so it was stopped 25 minutes in, once the first
pair's failure was read; by then each had passed 17 checks, the frozen
check, equivalence, crossings, slack and corners among them. Their own runs
of the same sources passed all 30 checks (run r21).

The copy is now made under a lock, each configuration with a temporary file
of its own (``scripts/signoff.sh``, commit after the candidate). Eight
copies started at once into one file kept all 2,401 rows, where the old form
kept 302. No ``make signoff`` of a commit with the fix has been run, so the
release is not named and ``signoff/pending`` lists it.

3. Records and figures
======================

``--record`` wrote the same rows as ``runs/signoff.csv`` holds for the four
base configurations and for the first revision's metal revision, and the
second revision's metal revision gave the same figures as run r20 (its rows
came back short, as above). The release's own configurations agreed with
the records of release 1.4 (``release_first``, ``release_second``,
``release_1ghz``, ``release_4lane``), every revision bit's net stays on M1 to
M3, and the release checkout of 4fd068f in ``build/eco/release_1.4`` agreed
with all four records again. The change files came out of their generator as
committed, the four changes were made in 457 s with their chain files, and
release 1.5's two results equal their records, each failing with a wire
added on M4 (``metal1_released_layouts``). The patched copy passed its
digest check, its synthesis, the released runs at three and four lanes, the
four-lane design file's twelve runs, its four-state bench and reset check,
the 22 mutants (all killed), the own checks, the path timing and the views.
