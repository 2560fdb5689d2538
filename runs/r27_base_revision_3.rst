.. ============================================================================
.. r27_base_revision_3.rst  -  base revision 3 and its metal revision 1
.. ============================================================================

================================================================================
Run r27: base revision 3, its four layouts and metal revision 1
================================================================================

1. Cause and repair
===================

The lane of row 0 of a picture took the pending set, and left SETUP, at the
first record that reached it. The walker drops records after an error up to
the next ``ctu_start`` in any phase, so a dropped record of the CTU before
also settled the row. A picture that followed a CTU in error on that lane was
then walked with the set pending at the dropped record, and missed a set
committed before its own first record. The walker now settles the row and
leaves SETUP only at a record that it does not drop (plan section 24.1).
``REVISION`` reads base revision 3.

The case ``commit_after_error`` (three and four lanes) holds lane 0 after the
faulty record of the last CTU of row 0, gives it the three discarded records
once every bin of the picture has left, commits a second set and sends the
next picture. On the RTL of base revision 2 both runs fail at the second
picture's first bin::

    FAIL [cycle 1393, 1637580]: lane 0 bin 121: got value 1 bypass 0 ctx 0, expected value 0 bypass 0 ctx 0

With the repair both pass, and the model writes every other case again
unchanged.

2. Run
======

r27 is one ``make signoff SIGNOFF_ARGS=--record WHOLE_RUN_CORES=7`` in a clean
clone of commit 985795d beside the lock, with an empty build folder. It built
and judged the four base configurations of base revision 3 and metal revision
1 of each. It took 110 minutes (6,591 s), and the steps ended as below::

    pass  build_first             123 s   pass  clock_first              12 s   pass  layout_first             12 s
    pass  spares_first              6 s   pass  scan_first                3 s   pass  reset_xcheck              1 s
    pass  views_first              63 s   pass  models_first              2 s   pass  build_east               95 s
    pass  clock_east               13 s   pass  layout_east              11 s   pass  spares_east               6 s
    pass  scan_east                 5 s   pass  pins                      2 s   pass  views_east               62 s
    pass  models_east               1 s   pass  build_1ghz              200 s   pass  clock_1ghz               15 s
    pass  layout_1ghz              11 s   pass  spares_1ghz               6 s   pass  scan_1ghz                 5 s
    pass  pins_1ghz                 1 s   pass  views_1ghz               85 s   pass  models_1ghz               1 s
    pass  pins_release              5 s   pass  signoff_first          1061 s   pass  build_4lane             140 s
    pass  clock_4lane              11 s   pass  layout_4lane             11 s   pass  spares_4lane              7 s
    pass  scan_4lane                4 s   pass  pins_4lane                1 s   pass  views_4lane              52 s
    pass  models_4lane              0 s   pass  signoff_east           1092 s   pass  base3_first              13 s
    pass  base3_second             13 s   pass  base3_1ghz               13 s   pass  base3_4lane              17 s
    pass  revision_nets            13 s   pass  wavefront                13 s   pass  wavefront_4lane          23 s
    pass  revision_metal1          15 s   pass  metal1_starts           698 s   pass  metal1_changes           22 s
    pass  metal1_layouts          266 s   pass  metal1_layout_records   154 s   pass  metal1_copy               1 s
    pass  metal1_synth             35 s   pass  metal1_released          16 s   pass  metal1_bench_4lane       19 s
    pass  metal1_released_4lane     5 s   pass  metal1_4state             5 s   pass  metal1_mutants          868 s
    pass  metal1_checks           246 s   pass  metal1_paths             65 s   pass  metal1_views            207 s
    pass  metal1_results            2 s   pass  signoff_1ghz           2956 s   pass  signoff_4lane          2730 s
    FAIL  signoff_east_metal1    1146 s   FAIL  signoff_metal1         1196 s   FAIL  signoff_4lane_metal1    569 s
    pass  signoff_1ghz_metal1    1157 s

    61 passed, 3 failed

The whole runs ended as below, with the peak resident memory of each::

    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, antenna, levels, record             16110 MB
    SIGNOFF PASS ctb_east: 31 passed; not applicable: antenna, levels, record                16820 MB
    SIGNOFF PASS ctb_1ghz: 30 passed; not applicable: frozen, antenna, levels, record        16855 MB
    SIGNOFF PASS ctb_4lane: 30 passed; not applicable: frozen, antenna, levels, record       17711 MB
    SIGNOFF PASS ctb_1ghz_metal1: 30 passed; not applicable: lock, antenna, levels, record   16146 MB
    SIGNOFF FAIL ctb_metal1 (not signed off): 29 passed; failed: crossings; ...              16248 MB
    SIGNOFF FAIL ctb_east_metal1 (not signed off): 29 passed; failed: crossings; ...         16067 MB

Made again at f574dd1 (1020, 1002 and 1394 s; peak memory of the process
tree not sampled)::

    SIGNOFF PASS ctb_metal1: 30 passed; not applicable: lock, antenna, levels, record
    SIGNOFF PASS ctb_east_metal1: 30 passed; not applicable: lock, antenna, levels, record
    SIGNOFF PASS ctb_4lane_metal1: 30 passed; not applicable: lock, antenna, levels, record

The whole runs of the first and second revisions at metal revision 1 failed
the crossing check alone. The derivative's, whose entry named base revision
2's flops as well, was stopped after 569 s (its FAIL in the list above)::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: spare_03_05_flop_2 (ring_clk) to
        u_cfg_sync.error_sticky[2] (clk), spare_03_06_flop_1 (ring_clk) to u_cfg_sync.error_sticky[0] (clk)

The qualified entry of each metal revision's configuration named the spare
flops that held the clear requests in base revision 2's change files, and
base revision 3's change files place those held copies on other spares; the
grade's sit on the same three as before. Commit f574dd1 names each
configuration's own held copies and changes nothing else. The three whole
runs were then made again in the same clone and build, from the root of the
patched copy with the new configurations and ``--record``, as ``make
signoff`` makes them, two at a time.

The metal revisions' runs start from the root of the patched copy, which has
no lock beside it. The rows of all eight configurations in
``runs/signoff.csv`` were written by these runs.

Two earlier attempts are not part of the record. The base whole runs of
commit 230b37b started by hand without the own checks failed ``rebuilt`` (no
spare cluster map in the build) and the second revision's ``frozen`` (no
placed DEF of the first revision). A ``make signoff`` of commit d2f0e26 was
stopped after three base whole runs had passed, since ``make metal1-paths``
had shown the derivative's metal revision at -5.0 ps hold (section 4).

3. Base configurations
======================

Setup and hold are sign-off's, in ps; insertion and skew over every sink are
the clock script's; power is sign-off's at TT on the workload (est.).

====================================  =================  =================  =================  =================
Figure                                First              Second             1 GHz grade        Four lanes
====================================  =================  =================  =================  =================
Setup, SS / TT / FF                   +81.8 / +246.8     +96.6 / +254.4     +75.0 / +190.3     +131.1 / +274.9
                                      / +333.5           / +331.4           / +248.8           / +351.5
Hold, SS / TT / FF                    +44.3 / +27.9      +38.1 / +23.1      +22.5 / +19.2      +41.0 / +23.3
                                      / +12.8            / +11.5            / +14.6            / +13.7
Scan shift, setup SS, hold FF         +690.5, +12.8      +726.8, +11.5      +679.6, +14.6      +737.4, +13.7
Insertion, SS / TT / FF               274.0 / 204.4      291.7 / 213.9      279.2 / 206.1      296.8 / 216.3
                                      / 165.5            / 168.7            / 166.1            / 170.8
Skew, SS / TT / FF                    56.0 / 46.5        31.0 / 24.2        70.4 / 53.6        25.1 / 17.1
                                      / 41.7             / 20.5             / 45.3             / 13.6
Port-register arrival, SS / TT / FF   223.5 / 165.1      256.2 / 187.8      233.0 / 172.1      263.7 / 194.2
                                      / 131.9            / 148.6            / 138.0            / 154.7
Port-register skew                    14.8               15.1               23.2               9.4
Clock slew at TT                      24.1               25.4               24.8               24.1
IR drop, VDD / VSS (est.)             0.81% / 0.79%      0.67% / 0.81%      0.96% / 0.98%      0.68% / 0.67%
Power (est.), mW                      34.619             34.734             37.498             40.943
Cells synthesized, placed             49,251, 56,490     49,251, 59,205     49,569, 57,468     65,028, 74,917
Models against flat timing            0.58               0.61               0.88               1.01
Global route overflow, M6 edges       0                  0                  14                 1
====================================  =================  =================  =================  =================

Detailed routing left no marker and DRC no violation in any configuration.
Three builds of each layout agree in every digest (cells, places, fill of the
routed DEF, every GDS layer): the one that ``flow/eco/base3_*.toml`` record,
the checkout of ``make metal1-starts`` at 4 threads, and this run's. No
``REVISION`` bit net left M3.

``make hold-classes`` counts the hold buffers by the endpoint they protect
(release 1.3 in brackets):

==========================  ===========  ===========  ===========  ===========
Class                       First        Second       1 GHz grade  Four lanes
==========================  ===========  ===========  ===========  ===========
SRAM inputs                 634 (852)    631 (675)    375 (365)    681 (777)
Scan links                  302 (355)    2,361        406 (396)    418 (373)
                                         (1,972)
Input ports                 374 (426)    375 (376)    284 (351)    470 (420)
Other                       94 (121)     62 (104)     206 (183)    56 (60)
Total                       1,404        3,429        1,271        1,625
==========================  ===========  ===========  ===========  ===========

The second revision's scan links, the grade's other endpoints and the
derivative's scan links and input ports are over the 10% that release 1.4
set; 469 of the derivative's 470 input-port buffers are on ``cu_data``. The
cause is not analysed, and each stands in ``signoff/pending``.

Sign-off's bench passed the twelve runs of each design file with
``ring_reset_base3_rev0`` as the revision case (807 CUs in 1000 cycles at
three lanes, 1,047 at four, latency 8 cycles). The mutation check caught 28
of 30 mutants at three lanes and 26 of 30 at four, 18 of 20 in control logic
at both, with the survivors 20, 21, 91 and 102, and 20, 21, 23, 24, 95 and
103, as before; 103 is not analysed.

4. Metal revision 1
===================

The terms of base revision 2's descriptions were found again in base
revision 3's routed netlists by ``scripts/eco_cones.py``, which gives each
net its values under 16,384 random values of every flop, clock gate, macro
and port. The first and second revisions and the derivative map one to one.
In the grade the run fails on two terms of base revision 2 (no single
match): its address decode is now one OR low only for 0x08, which the
grade's description takes through an inverter as the other netlists do, and
its taken term has three drivers of one function.

The derivative's first change failed hold at FF on the ring data inputs of
lanes 1 and 2 into their request flops, which are clocked behind the change's
gate::

    Startpoint: ring_in_data[1] (input port clocked by ring_clk)
    Endpoint: spare_05_07_flop_1 (rising edge-triggered flip-flop clocked by ring_clk)
                          -5.0   slack (VIOLATED)

``make metal1-paths`` printed it but passed. Each input now passes a spare
delay cell, and the target fails on a negative worst slack (seen on that
line). The change takes 21 spares in each three-lane configuration and 33 at
four lanes; the stage routed 53, 50, 53 and 75 nets on M2 to M7 with no
router marker and no bit net above M3. Each result agrees with its record
(``flow/eco/base3_metal1_*.toml``, wiring included) in this run, and a wire
added on M4 fails each.

``make metal1-paths``, worst over the paths through the change's spares (func
and shift are equal):

=====================  ==========  ==========  ==========  ==========
Worst over the change  First       Second      Grade       Four lanes
=====================  ==========  ==========  ==========  ==========
Pins                   33          33          33          49
Setup SS (ps)          +849.4      +864.2      +835.7      +886.5
Hold SS, TT, FF (ps)   +75.9,      +46.5,      +39.4,      +55.5,
                       +45.8,      +24.8,      +19.8,      +29.8,
                       +27.4       +11.3       +7.2        +12.9
=====================  ==========  ==========  ==========  ==========

Figures of the whole runs (power at TT on the workload is an estimate):

=====================  ==========  ==========  ==========  ==========
Figure                 First       Second      Grade       Four lanes
=====================  ==========  ==========  ==========  ==========
Cells synthesized      49,372      49,372      49,477      64,263
Setup (ps)             +81.9       +96.3       +75.0       +129.2
Hold (ps)              +12.8       +10.8       +6.5        +12.5
Power (mW, est.)       34.620      34.735      37.499      40.945
Wire length (um)       334,943     338,830     346,983     440,191
=====================  ==========  ==========  ==========  ==========

The patched copy's bench, its released runs (4 differ as listed at three
lanes, 2 at four), the four-lane design file's twelve runs, the four-state
bench and the reset check passed, and all 22 mutants of the change were
killed.

5. CI and what was not run
===========================

A CI dry run of f574dd1 (``.ci/run`` in a clean clone with an empty HOME and
``STEP_CORES=8``) passed all 23 steps in 550 s, beside the derivative's last
whole run. The release runs were not made. The cause of the hold-buffer rises
of section 3, of the first revision's wider skew (56.0 ps at SS against 29.2
ps) and lower setup slack (+81.8 ps against +103.0 ps) is not analysed.
Mutant 103 at four lanes is not analysed. The crossing entries of the metal
revisions name spare flops by hand, and no check holds them to the change
files.
