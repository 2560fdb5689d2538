.. ============================================================================
.. r13_release_1_2_closure.rst  -  SRAM clock gates, second stitch, hold recipe
.. ============================================================================

======================================================================
Run r13: SRAM clock gates, second stitch and hold recipe (release 1.2)
======================================================================

1. Run
======

r13 took release 1.1 (run r11) to the sources of release 1.2 in the steps
listed below, each keeping the changes of the one before. Every step built
the first revision and the grade from synthesis to GDS, and the second
revision from the first revision's placed database, on 7 or 8 threads a
configuration. Hold buffers come from ``make hold-classes`` on the routed
layouts, timing from ``signoff run ... --only timing``, and insertion and
skew from ``make clock-check``.

====  ==========================================================================
Step  Change
====  ==========================================================================
A     A clock gate in each SRAM wrapper for each clock pin (the wrapper's
      ICGx1), gates fed one buffer above their leaf, the grade's hold recipe
      in both revisions, no full adders in any synthesis
B     SRAM clock gates sized to ICGx4 and fed two buffers above their leaf
C     Intra lengths held at their own width (39 flops fewer)
D     Chains stitched again by clock leaf after the tree (first revision and
      grade)
E     The revisions' SRAM clock gates fed one buffer above their leaf again
====  ==========================================================================

2. SRAM clock gates
===================

In step A the grade's SRAM clock pins arrived at 344 to 363 ps at SS once the
tree was built, against registers at about 258 ps, since the wrapper's ICGx1
took about 150 ps to drive an SRAM clock pin. Trying the sizes on the saved
tree gave the arrivals below, in ps at SS with wires estimated from the
placement.

==========  ===========  ===========
Gate        Earliest     Latest
==========  ===========  ===========
ICGx1       344          363
ICGx2       279          296
ICGx4       250          267
ICGx8DC     233          248
==========  ===========  ===========

Step B took ICGx4 and fed the gates two buffers above their leaf, which put
the grade's SRAM pins at 216 to 240 ps after the tree, ahead of the registers
as in release 1.1. At the clock tree stage the gate enables had at least
+280 ps of setup at SS at 1 GHz, the queue's read gate (+280.1 ps) being the
tightest, so the walker's node step needed no change. In the first revision, fed two buffers higher,
the SRAM pins arrived at 198.4 to 231.6 ps at SS while the registers behind
the queues' own gates arrived at up to 284.3 ps, and the skew over every sink
was 86.0 ps, over the limit of 80 ps::

    clock clk at SS: 10590 sinks, 14 of them SRAM clock pins
      registers from 239.8 to 284.3 ps, SRAM clock pins from 198.4 to 231.6 ps
      insertion 284.3 ps (limit 350), skew 86.0 ps (limit 80)
    FAIL: skew at SS exceeds 80 ps

Step E feeds the revisions' gates one buffer above their leaf. The grade
keeps two, with a skew of 62.2 ps at SS. The clock figures of each
configuration are listed below, in ps.

=============  =================  =================  =================
Figure         First              Second             Grade
=============  =================  =================  =================
Registers, SS  236.2 to 280.5     233.0 to 258.5     236.5 to 277.4
SRAM pins, SS  246.3 to 272.5     228.6 to 254.2     215.2 to 247.4
SS             280.5, 44.3        258.5, 29.9        277.4, 62.2
TT             203.4, 31.0        188.9, 24.6        204.0, 49.1
FF             159.9, 24.0        151.9, 23.7        163.4, 41.7
=============  =================  =================  =================

The last three rows give insertion and skew over every sink.

3. Intra lengths
================

Sign-off's RTL comparison of release 1.1 settled 39 compare points by random
simulation. They were the bits of ``length_held`` in the intra binarizer
above each element's longest length, 13 a lane, which held 0 from their
first load on and had no reset. The comparison reads the unpacked array under
other names than synthesis gives its bits, pairs the bits that change by
their behaviour, and cannot tell the constant ones apart. Step C holds each
length at its own width. In the grade's whole run the comparison then proved
10,974 of 10,974 register points, with no point left to random simulation.

4. Hold buffers
===============

The routed hold buffers by the endpoint they protect are listed below, for
release 1.1 and for steps B, D and E (step E only changed the revisions).

=============  ======  ======  ======  ======  ======  ======  ======  ======
Class          1.1     1.1     1.1     D       D       D       E       E
               first   second  grade   first   second  grade   first   second
=============  ======  ======  ======  ======  ======  ======  ======  ======
SRAM inputs    1,907   2,026   613     223     466     365     852     675
Scan links     5,088   4,713   2,225   374     2,052   396     355     1,972
Input ports    650     674     266     543     291     351     426     376
Functional     123     108     94      141     150     175     121     104
Other          2       1       1       3       22      8       0       0
Total          7,770   7,522   3,199   1,284   2,981   1,295   1,754   3,127
=============  ======  ======  ======  ======  ======  ======  ======  ======

Before the second stitch (step B, with step C's netlist), the scan links
still took 2,395 buffers in the first revision and 2,100 in the grade. The
second stitch cut the links across leaves from 5,877 to 1,111 in the first
revision and from 5,289 to 961 in the grade. Of the links that still cross,
about 230 are pinned pairs, a synchronizer's or a prefetch register's
successor under another clock gate, which must follow their flop. The second
revision keeps the first stitch, so its scan links fall only with the hold
aim and the delay cells. Feeding the revisions' SRAM gates one buffer lower
(step E) cost 629 SRAM-input buffers in the first revision and 209 in the
second.

5. Timing
=========

Sign-off's timing of the final layouts is listed below, in ps, against
release 1.1.

==============  ==============  ==============  ==============
Figure          First           Second          Grade
==============  ==============  ==============  ==============
Setup SS, 1.1   +51.8           +59.9           +84.7
Setup SS        +80.6           +86.6           +90.1
Hold FF, 1.1    +20.0           +15.8           +13.9
Hold FF         +14.9           +11.3           +13.7
Hold SS, TT     +36.5, +24.9    +32.6, +21.6    +42.7, +24.8
==============  ==============  ==============  ==============

Before step D the grade's worst setup at SS was +84.0 ps, on the CU input
class (``cu_valid`` into a queue's occupancy count), 0.7 ps under release
1.1. After the second stitch it was +90.1 ps.

6. The grade's whole run
========================

A whole sign-off run of the grade's final layout of step D ended in
``SIGNOFF PASS ctb_1ghz: 30 passed``. Its power on the workload at TT was
37.45 mW, against 68.58 mW in release 1.1, and its static drop 0.78% on VSS
and 0.66% on VDD. The peak on VSS (5.48 mV) lies at a clock buffer in the
east half, and the north-west queue, the peak of release 1.1, reads 5.41 mV.
The grade keeps its denser grid over the macros: the north-west queue is
still within 0.1 mV of the peak, and the grid costs no target, while another
grid would change the grade's layout and views. The first two whole runs of
the revisions, started together with the grade's on every core, were
stopped by the kernel for want of memory after six and nine minutes.

7. Not checked
==============

The clock figures of steps A to C were read at the clock tree stage with
wires estimated from the placement. The gate sizes were tried on a saved
tree, not built. Timing, power and IR drop through the SRAMs rest on their
typical-only views and are estimates.
