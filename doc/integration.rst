.. ============================================================================
.. integration.rst  -  chip integration notes for ctb
.. ============================================================================

================================================
Coding-tree binarizer (ctb): integration notes
================================================

1. Design
=========

``ctb`` is the coding-tree syntax binarizer of the 8K VVC encoder, one
instance per chip. It takes one stream of 64-bit CU records a lane from mode
decision and sends up to four bins a cycle a lane, with their context indices,
to the arithmetic coders. It is built with three lanes as a flat ASAP7 block
of about 48,000 cells and 11 SRAM macros, clocked at 850 MHz, with its
configuration on the register ring at 100 MHz. It is delivered in two
revisions, the second with its east edge moved in to make room for the
arithmetic-coder cluster. Its function and ports are specified in
*Coding-tree binarizer (ctb): interface specification*, and its floorplan and
budgets in *Coding-tree binarizer (ctb): design plan*.

2. Hand-off views
=================

The first revision is built by ``make final``, which writes its views into
``build/flow/results/asap7/ctb/base/``. The views are listed below.

============  ==========================================  ====================================
View          Files                                       Status
============  ==========================================  ====================================
Layout        6_final.gds                                 Built, signed off in run r05
Placement     6_final.def                                 Built
Netlist       6_final.v                                   Built
Parasitics    6_final.spef (the kit has one RC set)       Built
Constraints   6_final.sdc                                 Built, from ``constraints/``
Abstract      LEF of the block                            Not yet built
Timing model  Liberty of the block, per corner            Not yet built
Pin order     bin_order.txt                               Source in ``flow/pins/``
============  ==========================================  ====================================

The netlist is the scan-inserted routed netlist. The sources of the
constraints are ``constraints/ctb_func.sdc`` and ``constraints/ctb_shift.sdc``.
The macros inside the block have typical-only timing views, so timing models
at the slow and fast corners will rest on them with a 10% derate and will be
estimates where paths pass through a macro.

3. Pins and pin order
=====================

The pins are placed by interface as listed below.

=================  ==============  =====  =============================================
Interface          Edge            Layer  Order
=================  ==============  =====  =============================================
CU records         West            M4     Lane 0 northmost, each lane in its own band
Bins               East            M4     flow/pins/bin_order.txt, at the heights of
                                          the lane's west pins
Ring, scan, test   North           M5     West of the east strip
clk, rst_n         South, centre   M5     At the centre of the first revision's edge
VDD, VSS           Top face        M9     Straps, fed at twelve bump sites
=================  ==============  =====  =============================================

The east pin order is written for the arithmetic-coder cluster and is kept in
both revisions. The die of the first revision is frozen at
185.76 x 133.92 um, so the pin slots are fixed as listed below (die
coordinates).

=================  ============================================================
Pins               Slots
=================  ============================================================
West and east      66 slots a lane (49 used on the east), 0.48 um apart, downward
                   from y = 130.332 um (lane 0), 87.132 um (lane 1) and
                   43.932 um (lane 2)
North              138 slots, 0.384 um apart, from x = 66.588 to 119.196 um
South              clk at x = 92.700 um, rst_n at x = 93.084 um
=================  ============================================================

The layout check writes the pin coordinates of the routed layout to
``build/checks/pins.tsv``, and those of run r05 match the slots above. The
comparison with the second revision has not yet been run.

4. Clocks
=========

The core clock is ``clk`` at 850 MHz. Mode decision and the arithmetic coders
run at the same insertion delay as the block, and the port budgets (530 ps
outside on the CU records, 470 ps on the bins) count from the mean clock
arrival at the block's port registers. The top balances its tree against the
block's insertion delay of 271 ps at SS, which is capped at 350 ps with skew
at most 80 ps. The figures measured over every sink, SRAM clock pins included,
are listed below (run r05). The latest sinks are SRAM clock pins, and the
registers arrive from 232.0 to 247.8 ps at SS.

======  ==============  =========
Corner  Insertion (ps)  Skew (ps)
======  ==============  =========
SS      271.4           39.4
TT      199.0           30.1
FF      158.3           27.3
======  ==============  =========

``ring_clk`` runs at 100 MHz, asynchronous to ``clk``, with ring ports
budgeted at 5 ns of its 10 ns period. In scan shift both clocks run at
100 MHz.

5. Resets and start-up
======================

Each clock domain has its own asynchronous active-low reset. The block is
configured through the ring before the core reset is released, in this
order:

1. Hold ``rst_n`` and ``ring_rst_n`` low and start both clocks.
2. Release ``ring_rst_n``.
3. Write PIC_SIZE, PARTITION and TOOLS, then COMMIT, and read COMMIT back with
   bit 0 set and bit 1 clear.
4. Release ``rst_n``. The core takes the committed set, and ``cu_ready``
   rises once the transfer has completed.
5. Start every lane's record stream at row 0 of a picture, beginning with
   lane 0.

A commit that breaks a range rule of the interface specification, section 7.2,
is refused and sets COMMIT bit 1. Picture sizes must be multiples of MinCb, and
of MinQt when MaxMtt is 0. A set committed later takes effect from the next
picture. A core reset alone keeps the ring registers and the committed set,
and the record streams must restart at a picture start. A ring reset alone
returns the ring registers to their reset values while the core carries on
with the set it last took, so a set must be committed again before the next
core reset.

6. Power
========

The supplies are VDD and VSS, with pins on the M9 straps. The block expects
the chip's bumps above it on a 40 um pattern, whose sites are given in the
design plan, section 12.2, and each site feeds the block where its net's M9
and M8 straps cross under the bump pad. The grid of the block uses M1 to M9,
with M8 and M9 for power alone. Static IR drop is limited to 2.5% per rail,
shared as 1.5% inside the block and 1.0% for the top's grid from the bumps to
the block's pins (6.3 mV at SS, 7.0 mV at TT and 7.7 mV at FF). The power and
drop figures are listed below. The block figures come from run r05 and are
estimates, since the macros have typical-only views.

=========================  ==================================================
Item                       Figure
=========================  ==================================================
Line-buffer banks          8 x 1.5 mW, as the requirements set
Record queues              3 x 1.8 mW, as the requirements set
Block, workload, TT        61.3 mW, of which 50.9 mW in the macros
Block IR drop, TT          1.12% on VDD, 1.38% on VSS
=========================  ==================================================

The sign-off adds the macro powers of the requirements to the macros' own
power from their views, so the macro figure above exceeds the 17.4 mW that
the requirements set.

7. Second revision
==================

The second revision moves the east edge in by 6% of the die's width and gives
the strip to the arithmetic-coder cluster. Its die is 174.61 x 133.92 um and
its core 170.26 x 129.60 um. The north, south and west pins and the bump
sites keep their coordinates, and the east pins keep their order and heights
on the new edge. The clock and reset pins therefore stand 5.4 and 5.8 um east
of the new south edge's centre. The scan-inserted netlist is the same as in
the first revision except for sizing, buffering and hold repair, and the clock
tree is rebuilt within the same cap. Both revisions are delivered with the
full set of views, and a script confirms that the pins of the three kept edges
have identical coordinates. The second revision has not yet been built, so
none of its figures are measured yet.
