.. ============================================================================
.. r09_grade_closure.rst  -  closure of the 1 GHz grade
.. ============================================================================

=====================================
Run r09: closure of the 1 GHz grade
=====================================

1. Runs
=======

r09 built the 1 GHz grade five times, steps A to E, each from the first
revision's RTL, outline, macros and pins with the core clock at 1.000 ns, and
judged each with ``signoff run signoff/ctb_1ghz.toml --only timing``. Each step
kept the changes of the one before. Step A is the first revision's recipe
with synthesis and repair at the grade's period. The path classes come from
``make path-classes`` and the hold buffers from ``make hold-classes``, both on
the saved stages of each step.

====  ==========================================================================
Step  Change
====  ==========================================================================
A     First revision's recipe at 1 GHz
B     SRAM clock pins fed one tree stage higher, delay cells free for hold repair
C     Hold aim 18 ps in place of 25 ps
D     Setup margin 60 ps in place of 10 ps
E     Full adders barred in synthesis
F     Denser grid over the macros (run r10), as signed off in run r11
====  ==========================================================================

2. Path classes
===============

Every class met timing in step A once placement had repaired it, so no class
needed a change of floorplan, region or Vt. The worst endpoints at the slow
corner, at detailed placement in step A and after routing in steps A and E,
are listed below in ps. Slacks after routing use the flow's extracted
parasitics and propagated clocks, and those at placement use ideal clocks.

========================  ==============  =============  =============  =============
Class                     A, placement    A, routed      E, routed      F, routed
========================  ==============  =============  =============  =============
Walker step               +10.2           +43.9          +85.5          +77.5
Bank crossbar to banks    +405.0          +332.2         +351.4         +310.4
SRAM read                 +517.4          +510.7         +557.8         +555.0
CU input                  +16.5           +23.0          +85.0          +82.1
CU ready output           +102.0          +97.3          +143.9         +113.9
Bin output                +127.5          +132.5         +152.8         +132.0
bin_ready input           +72.5           +87.3          +91.2          +90.7
Ring crossings and ports  +916.1          +961.4         +973.9         +976.2
Intra bins                +4.0            +15.6          +89.4          +83.9
Contexts                  +37.7           +54.2          +92.8          +94.5
Record queue              +15.9           +76.0          +108.8         +104.1
Status counters           +39.4           +87.3          +91.4          +82.0
========================  ==============  =============  =============  =============

At global placement, before repair, the record queue's read select missed by
188 ps (``u_queue.reading`` to ``head_data``), a net of 64 loads that repair
buffers. The walker, the CU input and the intra bins are the grade's tightest
classes. The CU input class runs from ``cu_valid`` into the queue's
occupancy count, which has 435 ps inside the block at 1 GHz against 611 ps at
850 MHz. The gains of steps B to E come from hold repair, as section 3 shows,
and not from changes to these paths. Moving the SRAM clock pins ahead cost
the bank writes 13 ps and gave the SRAM reads 50 ps.

3. Hold buffers
===============

Hold repair names its buffers ``hold<N>``. Each is classed by the endpoint
that it protects. The counts after routing are listed below, with release 1.0
rebuilt from its own sources for comparison.

=============  =======  =======  ======  ======  ======  ======  ======  ======
Class          Rel 1.0  Rel 1.0  A       B       C       D       E       F
               first    second
=============  =======  =======  ======  ======  ======  ======  ======  ======
SRAM inputs    1,907    2,026    1,955   545     371     567     416     613
Scan links     5,088    4,713    5,384   5,251   2,110   2,217   2,297   2,225
Input ports    650      674      665     280     361     389     288     266
Functional     123      108      104     126     96      66      74      94
Other          2        1        0       0       0       5       5       1
Total          7,770    7,522    8,108   6,202   2,938   3,244   3,080   3,199
=============  =======  =======  ======  ======  ======  ======  ======  ======

The causes and fixes are listed below.

* SRAM inputs. The fakeram views ask for 50 ps of hold at every corner, and
  the SRAM clock pins, hung beside a register leaf, were the block's latest
  sinks: 253 to 293 ps at SS against 226 to 258 ps for the registers in
  step A. Fed one stage higher in the tree, they arrive at 208 to 241 ps,
  ahead of the registers, and skew over every sink stays at 64 ps at SS.
* Scan links. With ideal clocks at FF, most links from ``QN`` to ``SI`` have
  20 to 35 ps of hold slack (7,595 of 10,995 in step A's placement), so an aim
  of 25 ps, and the skew between neighbours, took a buffer on nearly every
  link. The aim is now set from the measured gap below.
* Input ports. The ports have a minimum input delay of 0 at the mean clock
  arrival, and their capture registers are clocked later than the mean. One
  delay cell now does the work of a chain of buffers.
* Functional paths. Short paths between registers, left as they are.

The flow aimed at 25 ps of hold in release 1.0 and in steps A and B. Sign-off's
hold at FF then read +20.0 and +15.8 ps in the two revisions (run r07), and
+13.5 and +18.6 ps in steps A and B, up to 11.5 ps under the aim. With an aim
of 15 ps in run r05 the gap was 2.8 and 7.3 ps. A top reads a block's hold
up to 6 ps worse than the block alone, so the aim of 18 ps allows for the
largest gap (11.5 ps) and that margin. Steps C to E then read +15.8, +13.3 and
+13.5 ps at FF.

The setup margin also bounds what hold repair does to setup paths. In step
C, with a margin of 10 ps, the worst setup endpoint (+46.4 ps,
``intra_last_beat[2]`` in lane 2) had a delay cell on its path: the cell
fed the scan input of ``length_held[0][1]`` from ``split_coded``, whose other
loads lie on that path. 39 of the 226 endpoints under 100 ps had a hold
buffer on their worst path. With a setup margin of 60 ps in steps D and E,
no endpoint under 82 ps (D), 91 ps (E) or 90 ps (F) has one. In step E two hold buffers
lie on the paths of 9 of the 34 endpoints under 100 ps: one in lane 0's bin
packer ahead of 36 loads, on paths from ``bin_ready[0]``, and one on a short
path into ``length_held[2][0]`` in lane 1.

4. Results
==========

Each step's sign-off timing and own figures are listed below. Setup and hold
are sign-off's worst slack in the functional mode (scan shift had the same
hold), the other figures the project's own scripts on the routed layout.

=========================  =======  =======  =======  =======  =======  =======
Figure                     A        B        C        D        E        F
=========================  =======  =======  =======  =======  =======  =======
Setup at SS (ps)           +24.3    +32.1    +50.4    +91.3    +85.1    +84.7
Setup, flow's view (ps)    +15.6    +31.9    +46.4    +67.9    +85.0    +77.5
Hold at FF (ps)            +13.5    +18.6    +15.8    +13.3    +13.5    +13.9
Hold buffers               8,108    6,202    2,938    3,244    3,080    3,199
Utilization, final         53.4%    52.1%    51.2%    52.1%    51.8%    51.8%
SLVT share                 3.6%     2.0%     4.4%     5.8%     2.3%     2.5%
Insertion, skew at SS      293, 68  260, 52  ..       ..       273, 64  266, 56
=========================  =======  =======  =======  =======  =======  =======

Step E is the grade's recipe for timing (``flow/config_1ghz.mk``, and
``GRADE_SYNTH_DONT_USE`` in the Makefile). Its synthesized netlist has 49,238
cells, against 48,496 with full adders (49,249 and 48,507 instances with the
11 macros). The whole sign-off run of step E then found the drop over the
block's share, and the grid over the macros was made denser (run r10).

5. Timing models and full adders
================================

In step D the grade's slow model gave the hold check of ``cu_valid[0]``
(rising) as 114.04 ps, where flat timing of the routed block gave 118.40 ps,
so ``make views`` failed its 3 ps check. The flat path runs from ``cu_valid[0]``
through a full adder of the queue's occupancy count, from its carry output
``CON`` to its sum output ``SN``, and OpenSTA 3.1.0 on the same netlist,
parasitics and constraints took the same path at 118.35 ps. The model writer
leaves that step out. With full adders barred in synthesis (step E), the
models agree with flat timing on every compared arc, and setup at SS stays at
+85.1 ps. The 850 MHz revisions keep their full adders, since their compared
arcs agree and their netlists are frozen at release.

6. The recipe at 850 MHz
========================

The grade's layout settings (SRAM clock, delay cells, hold aim and setup
margin) were also tried on the first revision's netlist at 850 MHz, in a
folder of its own and without sign-off. The flow's own timing of the routed
block is compared below with the first revision as released.

========================  ================  ================
Figure                    First revision    Grade's settings
========================  ================  ================
Worst setup, flow (ps)    +33.8             +78.6
Hold buffers              7,770             3,000
Utilization, final        52.8%             51.1%
SLVT share                2.5%              2.5%
========================  ================  ================

The released revisions keep their recipe, since they are delivered and
signed off. The settings can be taken into a later release of both revisions
with their views.

7. Not checked
==============

Insertion and skew were not measured in steps C and D. The path classes are
decided from each endpoint's worst path, so a class can hide a second path
to the same endpoint. Hold buffers are found by name alone. Timing through
the SRAMs rests on their typical-only views and is an estimate.
