.. ============================================================================
.. r26_signoff_eight_configurations.rst  -  make signoff with metal revisions
.. ============================================================================

================================================================================
Run r26: make signoff of the four base configurations and their metal revisions
================================================================================

1. Run
======

r26 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
e5d218a beside the lock, with an empty build folder and
``WHOLE_RUN_CORES=5``. It built and judged the four base configurations of
base revision 2 and, for the first time in one run, metal revision 1 of each
(run r25). It took 275 minutes (16,494 s); all 64 steps passed::

    pass  metal1_starts  1290 s   pass  metal1_changes    31 s   pass  metal1_layouts   603 s
    pass  metal1_layout_records  374 s   pass  metal1_synth   73 s   pass  metal1_mutants  1913 s
    pass  metal1_checks   600 s   pass  metal1_paths   206 s   pass  metal1_views   441 s
    pass  signoff_metal1  3101 s   pass  signoff_east_metal1  3051 s
    pass  signoff_1ghz_metal1  3260 s   pass  signoff_4lane_metal1  3914 s

    64 passed, 0 failed

The whole runs ended as below, with the peak resident memory of each::

    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, antenna, levels, record               14963 MB
    SIGNOFF PASS ctb_east: 31 passed; not applicable: antenna, levels, record                  13287 MB
    SIGNOFF PASS ctb_1ghz: 30 passed; not applicable: frozen, antenna, levels, record          14092 MB
    SIGNOFF PASS ctb_4lane: 30 passed; not applicable: frozen, antenna, levels, record         18151 MB
    SIGNOFF PASS ctb_metal1: 30 passed; not applicable: lock, antenna, levels, record          15778 MB
    SIGNOFF PASS ctb_east_metal1: 30 passed; not applicable: lock, antenna, levels, record     15444 MB
    SIGNOFF PASS ctb_1ghz_metal1: 30 passed; not applicable: lock, antenna, levels, record     17720 MB
    SIGNOFF PASS ctb_4lane_metal1: 30 passed; not applicable: lock, antenna, levels, record    16402 MB

The metal revisions' runs start from the root of the patched copy, which has
no lock beside it. The rows of all eight configurations in
``runs/signoff.csv`` were written by this run. The starts were held to their
records and the four results to theirs (``metal1_layout_records``), so the
derivative's metal revision, whose second build run r25 did not finish,
agrees with its record.

2. Metal revisions
==================

Figures of the whole runs (setup at SS, hold over the corners, power at TT on
the workload, which rests on the typical-only SRAM views and is an estimate):

=====================  ==========  ==========  ==========  ==========
Figure                 First       Second      Grade       Four lanes
=====================  ==========  ==========  ==========  ==========
Cells synthesized      49,185      49,185      49,321      64,226
Setup (ps)             +103.1      +101.9      +79.3       +89.4
Hold (ps)              +14.9       +8.9        +8.7        +6.1
Power (mW, est.)       34.674      34.809      37.478      40.976
Wire length (um)       339,290     350,860     336,050     442,460
=====================  ==========  ==========  ==========  ==========

``make metal1-paths`` over every path through the change's spares, both
modes (the worst of func and shift are equal):

=====================  ==========  ==========  ==========  ==========
Worst over the change  First       Second      Grade       Four lanes
=====================  ==========  ==========  ==========  ==========
Pins                   33          33          33          47
Setup SS (ps)          +845.7      +881.5      +850.6      +844.0
Hold SS, TT, FF (ps)   +56.4,      +35.8,      +41.3,      +50.0,
                       +32.3,      +15.6,      +21.4,      +25.1,
                       +15.8       +9.8        +10.0       +9.9
=====================  ==========  ==========  ==========  ==========

The change's mutants: 22 of 22 killed in the patched copy. The four-lane
base run's RTL mutants left survivors 20, 21, 23, 24, 95 and 103 as before;
103 is not analysed.
