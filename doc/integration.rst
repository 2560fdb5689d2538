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
arithmetic-coder cluster, and in a 1 GHz grade of the first revision
(section 8). A four-lane derivative with twelve SRAM macros and an outline of
its own serves a chip that needs the planned four lanes (section 10). Its function and ports are specified in
*Coding-tree binarizer (ctb): interface specification*, and its floorplan and
budgets in *Coding-tree binarizer (ctb): design plan*.

2. Hand-off views
=================

Each revision and the grade is delivered as a hard block with the views
listed below. The layout, placement, netlist, parasitics and flow constraints
are written by the flow into its results folder,
``build/flow/results/asap7/ctb/base/`` for the first revision,
``build/east/results/asap7/ctb/base/`` for the second and
``build/1ghz/results/asap7/ctb/base/`` for the grade. The abstract, timing
models, resolved constraints and pin table are written from the routed
database by ``make views``, ``make views-east`` and ``make GRADE=1ghz views``,
into ``build/views/first/``, ``build/views/east/`` and ``build/views/1ghz/``.
The tools behind each step are listed in ``tools/README.rst``. The abstract
and the timing models are also committed under ``views/first/``,
``views/east/`` and ``views/1ghz/``, and each sign-off run holds them equal to
the views built from the layout.

============  ===============================  ===============================================
View          Files                            Source
============  ===============================  ===============================================
Layout        6_final.gds                      Flow
Placement     6_final.def                      Flow
Netlist       6_final.v                        Flow, scan-inserted and routed
Parasitics    6_final.spef                     Flow (the kit has one RC set)
Abstract      ctb.lef                          Routed database
Timing model  ctb_SS.lib, ctb_TT.lib,          Routed database and parasitics, one corner each
              ctb_FF.lib
Constraints   ctb_func.sdc, ctb_shift.sdc      Mode files in ``constraints/``, resolved
Pin table     ctb_pins.txt                     Routed DEF and ``flow/pins/bin_order.txt``
============  ===============================  ===============================================

Times are in ps and capacitances in fF throughout. The LEF and Liberty files
of the first revision came out byte for byte identical on a second and a
third build from the same database, and they carry no date. ``make signoff``
builds the views of both revisions and the grade, and fails if a check of
section 2.5 does.

2.1 Abstract
------------

``ctb.lef`` describes the block as a macro of class BLOCK, 185.76 x 133.92 um
in the first revision and 174.61 x 133.92 um in the second. Every routing layer from M1 to M9 is closed by an
obstruction over the whole die, so the top routes around the block and
reaches it only at its pins. The signal pins are those of section 3, on M4
(west and east) and M5 (north and south). VDD and VSS are pins on the M9
straps.

2.2 Timing models
-----------------

Each model is written in its own session, with only that corner's cell
libraries and the SRAM macros' views loaded, so the fast model holds the fast
clock-to-output and shows hold at the top as it is. It is written from the
routed netlist with its extracted parasitics and propagated clocks, in
functional mode, from the resolved ``ctb_func.sdc`` without its driving
cells, since the top adds its own drivers. The model holds the pins listed
below with their timing.

============================  ===================================================
Pins                          Arcs
============================  ===================================================
Inputs                        Setup and hold to ``clk`` or ``ring_clk``
Outputs                       Clock-to-output, late and early (the early tables
                              stand in the groups with an ``sdf_cond``)
``clk``, ``ring_clk``         Clock tree paths, pulse width and minimum period
``scan_en``, ``test_mode``    None, since functional mode holds them low
``bin_ctx`` bits 6 to 8       None, since they are tied low in every bin
                              (context indices fit in six bits)
``cu_ready``, ``bin_valid``   Also a falling arc from ``rst_n``, late and early
``ring_in_ready``,            Also a falling arc from ``ring_rst_n``, late and
``ring_out_valid``            early
============================  ===================================================

The setup and hold arcs include the block's own derates (5% on cells and
nets, 10% on the SRAM macros). The clock-to-output arcs are written without
derates, and the top applies its own 5% to them. With that derate at the top,
the slow model gave 597.9 ps from ``clk`` to ``bin_valid[0]`` against 597.3 ps
in flat timing. An output's load at the top is the top's net plus the
capacitance that the model gives the pin, which is the block's own wire to the
port.

Every port's arcs relate to the clock of its own domain alone, apart from the
reset arcs below, which relate to the domain's reset. The model leaves out
exceptions that name an end point, which here are only the bounds of the
crossing between ``clk`` and ``ring_clk``, so no port arc is affected.

Each reset clears the flops of its synchronizer asynchronously, and the ready
and valid outputs of its domain are gated by the synchronizer's output, so
``cu_ready`` and ``bin_valid`` fall as soon as ``rst_n`` falls, and
``ring_in_ready`` and ``ring_out_valid`` as soon as ``ring_rst_n`` falls
(interface specification, section 9). These four ports are therefore not
registered on that edge. A neighbour that is not reset together with the
block must synchronize them, or share the reset. The model holds each such
path as a combinational arc from the reset to each bit of the port, positive
unate with falling tables only, indexed by the reset's transition and the
output load, in a late and an early group, without derates. The release of
each reset is timed by its setup arc to the clock, the recovery check at the
synchronizer.

The timing engine follows a path through an asynchronous clear only with
preset and clear arcs turned on (``sta_preset_clear_arcs_enabled``). A model
written so also gains a falling setup check from each reset through the
synchronizer into every register that its output resets, which would tie the
asynchronous assertion to the clock. The model is therefore written without
the setting, and only the reset arcs are taken from a second model written
with it. Flat timing of the first revision gives the reset paths below, in
ps, with an ideal transition at the reset and the 4 fF output load of the
constraints (run r27). The models hold them within 3 ps (section 2.5).

====================================  ======  ======  ======  ======  ======  ======
Path                                  SS      SS      TT      TT      FF      FF
                                      late    early   late    early   late    early
====================================  ======  ======  ======  ======  ======  ======
``rst_n`` to ``cu_ready[0]``           406.0   372.7   281.1   258.3   210.7   193.7
``rst_n`` to ``cu_ready[1]``           391.3   359.5   270.4   248.3   202.5   186.3
``rst_n`` to ``cu_ready[2]``           389.5   356.7   269.5   246.7   202.4   185.7
``rst_n`` to ``bin_valid[0]``          469.6   434.5   332.6   308.1   256.6   238.0
``rst_n`` to ``bin_valid[1]``          459.0   414.7   333.3   301.5   263.1   238.1
``rst_n`` to ``bin_valid[2]``          471.7   421.3   338.3   302.5   263.3   235.6
``ring_rst_n`` to ``ring_in_ready``    329.1   280.7   219.3   187.3   157.4   135.0
``ring_rst_n`` to ``ring_out_valid``   320.3   271.6   213.7   181.6   154.4   131.8
====================================  ======  ======  ======  ======  ======  ======

The SRAM macros have typical views only, so figures that rest on them are
estimates, and each model says so in its comment. No port arc passes through
a macro, because every port is registered but for the reset paths above,
which pass through no macro either. In the first revision no path was
found at SS from an input to a macro pin or from a macro pin to an output. The
minimum period of the clock pin does rest on the macros. Shift mode has no
model, so scan is timed flat with ``ctb_shift.sdc``.

2.3 Constraints
---------------

``ctb_func.sdc`` and ``ctb_shift.sdc`` are the mode files of
``constraints/`` resolved on the routed block, and need no other file. Each
was read with the clocks propagated and the parasitics extracted, and written
out again with every budget as a number. The port budgets keep their
``-reference_pin``, the clock pin of the register nearest the mean clock
arrival at SS, so the files apply to the block's own routed netlist. Driving
cells are named without a library, so the files read at every corner. Each
file is checked to hold no ``source`` line, variable or expression and to
read back without a message in a fresh session at FF. The read-back at FF gave the results below
(run r07).

========  =============  ======  ===========  ==============  =============
Revision  File           Clocks  Port delays  Setup WNS (ps)  Hold WNS (ps)
========  =============  ======  ===========  ==============  =============
First     ctb_func.sdc   2       962          339.0           21.9
First     ctb_shift.sdc  2       962          916.6           21.9
Second    ctb_func.sdc   2       962          331.8           17.9
Second    ctb_shift.sdc  2       962          987.0           17.9
========  =============  ======  ===========  ==============  =============

2.4 Pin table
-------------

``ctb_pins.txt`` lists the placed pins of each edge with their layer and the
coordinates of their centres in um from the die's lower left corner. The north
and south edges run west to east, and the east and west edges north to south.
The east edge follows ``flow/pins/bin_order.txt`` exactly. The table is
written only if every placed pin has a shape of the same layer and centre in
the abstract, VDD and VSS have M9 shapes there, and the east pins stand in the
bin order.

2.5 Models against flat timing
------------------------------

The models of every corner are compared with flat timing of the routed block
on the port arcs listed below, and on every reset arc of section 2.2, with ideal transitions at the ports and the 4 fF
output load of the constraints. Flat timing reads the same netlist,
parasitics and resolved constraints, with the port budgets replaced by zero
delays at the clock edge. The checks are timed with the derates and the
clock-to-output without, as the model holds them. A difference beyond 3 ps
fails the build. The clock-to-output tables lie within 1.1 ps of flat timing,
at their first load point as well as between points, and the checks agree to
0.01 ps. Checks written without derates would move by about 16 ps, and the
slow model against fast flat timing failed 14 of the 16 arcs, by up to
262 ps. The first revision gave the figures below, in ps (run r07). In the
second revision every difference lay within 0.57 ps.

=====================================  =====  ====  ========  =====  ========  =====
Arc                                    Kind   Edge  SS model  Diff   FF model  Diff
=====================================  =====  ====  ========  =====  ========  =====
``cu_valid[0]`` to ``clk``             setup  rise    272.10   0.00    129.76   0.00
``cu_valid[0]`` to ``clk``             setup  fall    279.06   0.00    132.30   0.00
``cu_data[0]`` to ``clk``              setup  rise    -35.28   0.00    -36.16   0.00
``cu_data[0]`` to ``clk``              setup  fall    -27.25   0.00    -39.85   0.00
``ring_in_data[0]`` to ``ring_clk``    setup  rise    197.67   0.00     74.86   0.00
``ring_in_data[0]`` to ``ring_clk``    setup  fall    167.61   0.00     70.47   0.00
``cu_valid[0]`` to ``clk``             hold   rise     89.44   0.00     64.46   0.00
``cu_valid[0]`` to ``clk``             hold   fall     99.60   0.00     72.90   0.00
``ring_in_data[0]`` to ``ring_clk``    hold   rise     24.56   0.00     25.03   0.00
``ring_in_data[0]`` to ``ring_clk``    hold   fall     35.46   0.00     32.47   0.00
``clk`` to ``bin_valid[0]``            late   rise    612.98   0.58    331.51   0.46
``clk`` to ``bin_valid[0]``            late   fall    624.33   1.06    337.02   0.50
``ring_clk`` to ``ring_out_valid``     late   rise    534.83   0.75    268.98   0.22
``ring_clk`` to ``ring_out_valid``     late   fall    513.04   0.68    269.11   0.17
``clk`` to ``bin_valid[0]``            early  rise    450.86  -0.08    237.02  -0.07
``clk`` to ``bin_valid[0]``            early  fall    436.73  -0.07    234.51  -0.07
=====================================  =====  ====  ========  =====  ========  =====

The difference is the model's figure less the flat one. The typical model is
compared in the same way. The reset arcs are compared on their late and early
delay and fall transition. Flat timing takes them with preset and clear arcs
turned on, from the reset's fall, and without the resets' own bound and hold
false path, which the model's reset arcs do not hold. A model that lacks a
reset arc, or whose reset arc is not positive unate with falling tables only,
fails the comparison.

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
clk, rst_n         South           M5     At the centre of the first revision's edge
VDD, VSS           Top face        M9     Straps, fed at twelve bump sites
=================  ==============  =====  =============================================

The east pin order is written for the arithmetic-coder cluster and is kept in
both revisions. The pin slots are listed below in die coordinates. They are
the same in both revisions, except that the east pins stand on the second
revision's east edge.

=================  ============================================================
Pins               Slots
=================  ============================================================
West and east      66 slots a lane (49 used on the east), 0.48 um apart, downward
                   from y = 130.332 um (lane 0), 87.132 um (lane 1) and
                   43.932 um (lane 2)
East edge          x = 185.76 um (first revision), 174.61 um (second)
North              138 slots, 0.384 um apart, from x = 66.588 to 119.196 um
South              clk at x = 92.700 um, rst_n at x = 93.084 um
=================  ============================================================

``make pin-check`` compares the pins of the two routed layouts with
``scripts/pin_compare.py``. In run r07 all 487 pins agree: 138 north, 2 south
and 198 west pins with identical layer, shape and location, and 147 east pins
in the same order at the same heights on the new edge. Each sign-off run of
the second revision also moves one west pin by a pin pitch in a copy and sees
the comparison fail.

4. Clocks
=========

The core clock is ``clk`` at 850 MHz. Mode decision and the arithmetic coders
run at the same insertion delay as the block, and the port budgets (530 ps
outside on the CU records, 470 ps on the bins) count from the mean clock
arrival at the block's port registers. The insertion is capped at 350 ps with
skew at most 80 ps, over every sink, SRAM clock pins included. The top
balances its tree against the mean arrival at the port registers of the
configuration that it takes. A metal revision keeps its base configuration's
core clock tree.

The figures below are those of the layouts delivered at base revision 3, in
ps (run r27). Insertion and skew over every sink come from the project's
clock script with extracted wires, and the mean arrival at the port
registers from the sign-off run's clock check.

===========  ======  =====================  =====================  ==========================
Layout       Corner  Insertion, every sink  Skew, every sink       Mean arrival, port registers
===========  ======  =====================  =====================  ==========================
First        SS      274.0                  56.0                   223.5
             TT      204.4                  46.5                   165.1
             FF      165.5                  41.7                   131.9
Second       SS      291.7                  31.0                   256.2
             TT      213.9                  24.2                   187.8
             FF      168.7                  20.5                   148.6
1 GHz grade  SS      279.2                  70.4                   233.0
             TT      206.1                  53.6                   172.1
             FF      166.1                  45.3                   138.0
Four lanes   SS      296.8                  25.1                   263.7
             TT      216.3                  17.1                   194.2
             FF      170.8                  13.6                   154.7
===========  ======  =====================  =====================  ==========================

In the second revision ``clk`` enters 5.4 um east of the south edge's centre,
and its trunk climbs from there as in the first. ``ring_clk`` runs at 100 MHz,
asynchronous to ``clk``, with ring ports budgeted at 5 ns of its 10 ns period.
In scan shift both clocks run at 100 MHz.

5. Resets and start-up
======================

Each clock domain has its own asynchronous active-low reset, and the ports
that fall with each reset and their delays are given in section 2.2. The
block is configured through the ring before the core reset is released, in
this order:

1. Hold ``rst_n`` and ``ring_rst_n`` low and start both clocks.
2. Release ``ring_rst_n``.
3. Write PIC_SIZE, PARTITION and TOOLS, then COMMIT, and read COMMIT back with
   bit 0 set and bit 1 clear.
4. Release ``rst_n``. The core takes the committed set, and ``cu_ready``
   rises once the transfer has completed.
5. Start the record streams at row 0 of a picture. Lane 0 carries row 0 of
   the picture, and the lanes' streams may start in any order.

A commit that breaks a range rule of the interface specification, section 7.2,
is refused and sets COMMIT bit 1. Picture sizes must be multiples of MinCb, and
of MinQt when MaxMtt is 0. A set committed later is taken by the first
picture whose row 0 has its first record accepted at least 16 ring cycles
after the COMMIT write, as long as no later set is committed before that
picture's first bin (interface specification, section 8). A core reset alone keeps the ring registers and the committed set,
and the record streams must restart at a picture start. A ring reset alone
returns the ring registers to their reset values while the core carries on
with the set it last took, so a set must be committed again before the next
core reset.

6. Power
========

The supplies are VDD and VSS, with pins on the M9 straps. The block expects
the chip's bumps above it on a 40 um pattern, whose sites are given in the
design plan, section 12.2, and each site feeds the block where its net's M9
and M8 straps cross under the bump pad. The sites are the same in both
revisions, since none lies in the east strip. The grid of the block uses M1
to M9, with M8 and M9 for power alone. Static IR drop is limited to 2.5% per
rail, shared as 1.5% inside the block and 1.0% for the top's grid from the
bumps to the block's pins (6.3 mV at SS, 7.0 mV at TT and 7.7 mV at FF). The
power and drop figures of releases 1.0 and 1.1 are listed below (run r07),
and those of release 1.2 in section 9. They are estimates, since the macros
have typical-only views.

=========================  ======================  ======================
Item                       First revision          Second revision
=========================  ======================  ======================
Line-buffer banks          8 x 1.5 mW              8 x 1.5 mW
Record queues              3 x 1.8 mW              3 x 1.8 mW
Block, workload, TT        61.3 mW                 61.4 mW
Block IR drop, TT          1.38% (worst rail)      1.39% (worst rail)
=========================  ======================  ======================

The sign-off adds the macro powers of the requirements to the macros' own
power from their views, so the macros count 50.9 mW in both revisions, more
than the 17.4 mW that the requirements set.

7. Second revision
==================

The second revision moves the east edge in by 6% of the die's width and gives
the strip to the arithmetic-coder cluster. Its die is 174.61 x 133.92 um and
its core 170.26 x 129.60 um. It is built from the first revision's database
after scan stitching by ``make east``: the outline, rows, taps and grid are
laid again, the east pins move onto the new edge, the cells are placed again,
and the clock tree, routing and fill follow. The scan-inserted netlist is the
same as in the first revision except for sizing and buffers, which the
sign-off configuration ``signoff/ctb_east.toml`` checks, together with the
edge and order of every pin. Its views are built by ``make views-east`` into
``build/views/east/``, and its layout is in
``build/east/results/asap7/ctb/base/``. Utilization rose from
52.8% to 56.2% (cells, taps and macros over the core, final layout),
and the setup slack at SS is +59.9 ps against the first revision's +51.8 ps
(run r07).

8. 1 GHz grade
==============

The 1 GHz grade replaces the first revision where the core clock runs at
1 GHz. It has the first revision's RTL, outline, macro places, pins, supply
pins, modes and scan, so that it drops into the same slot: all 487 pins have the
same layer, shape and location on all four edges (``make pin-check-1ghz``,
run r11), and each sign-off run moves one east pin by a pin pitch in a copy
and sees the comparison fail. It is built by ``make GRADE=1ghz final`` into
``build/1ghz/results/asap7/ctb/base/`` and its views by
``make GRADE=1ghz views`` into ``build/views/1ghz/``, and it is signed off by
``signoff/ctb_1ghz.toml``.

What differs from the first revision in release 1.1 is listed below, with
the figures of run r11. Section 4 gives the clock figures of the layouts
delivered now. The port budgets stay at 530 ps on the CU records and 470 ps
on the bins, as absolute delays outside the block.

===========================  ===========================  ===========================
Item                         First revision               1 GHz grade
===========================  ===========================  ===========================
Core clock                   850 MHz (1.176 ns)           1 GHz (1.000 ns)
Netlist                      47,830 cells                 49,238 cells, no full adders
Clock insertion, skew, SS    271.1 ps, 39.6 ps            265.6 ps, 56.0 ps
Clock insertion, skew, TT    198.8 ps, 30.4 ps            191.0 ps, 36.7 ps
Clock insertion, skew, FF    158.2 ps, 27.6 ps            153.0 ps, 30.2 ps
Latest sinks                 SRAM clock pins              An SRAM clock pin at SS and TT
Block, workload, TT          61.3 mW (est.)               68.6 mW (est.)
Block IR drop, TT            1.38% (est.)                 1.41% (est.)
Setup at SS, hold at FF      +51.8 ps, +20.0 ps           +84.7 ps, +13.9 ps
===========================  ===========================  ===========================

The SRAM clock pins are fed one stage higher in the tree than in the
revisions, so most of them are clocked ahead of the registers (209.6 to
265.6 ps at SS, against 231.7 to 257.9 ps for the registers), and the top
balances against the register arrivals as before. The grid over each macro
is denser than in the revisions (nine M5 strap pairs and M6 pairs up to M7),
because the grade draws more current. The M9 supply pins and the bump sites
that feed them are the same. The timing models of the grade agree with flat
timing within 0.88 ps on the arcs of section 2.5. The power, the drop and
every path through the SRAMs rest on the typical-only SRAM views and are
estimates.

9. Changes in release 1.2
=========================

Release 1.2 keeps the outline, macro places, pins, supply pins, modes, port
budgets and targets of release 1.1 in all three configurations. Every pin of
each configuration has the layer, shape and location of release 1.1, on all
four edges (``make pin-check-release``, against release 1.1's pins in
``tests/fixtures/release_1.1``). What changes for the top is listed below,
with the figures of run r14.

=================================  =====================  =====================  =====================
Item                               First revision         Second revision        1 GHz grade
=================================  =====================  =====================  =====================
Clock insertion at SS, 1.1         271.1 ps               276.8 ps               265.6 ps
Clock insertion at SS, 1.2         280.5 ps               258.5 ps               277.4 ps
Skew at SS, 1.1 and 1.2            39.6 ps, 44.3 ps       39.5 ps, 29.9 ps       56.0 ps, 62.2 ps
Power, workload, TT, 1.1           61.3 mW                61.4 mW                68.6 mW
Power, workload, TT, 1.2           34.6 mW                34.7 mW                37.4 mW
IR drop, worst rail, 1.1 and 1.2   1.38%, 0.77%           1.39%, 0.88%           1.41%, 0.78%
Models against flat timing, 1.2    within 1.00 ps         within 0.39 ps         within 0.61 ps
=================================  =====================  =====================  =====================

Each SRAM clock pin is now driven by a clock gate of its own, enabled by that
port's access, so the SRAMs are clocked only when they read or write, in
functional operation, scan shift and capture alike. Their contents are
undefined after a scan test, and the registers that capture their read data
must be masked in test patterns (interface specification, section 11). The
power falls by the SRAM clock pins' share, and the drop with it. The timing
models under ``views/`` moved with the tree: in the
first revision the setup of ``cu_valid[0]`` at SS is 274.66 ps in the model
(272.10 ps in release 1.0 and 1.1). The netlist has 39 flops fewer (intra
lengths) and no full adders, the scan chains of the first revision and the
grade follow the clock leaves (scan chains of each configuration listed in
``scan_chains_cts.txt`` of its results, or ``scan_chains.txt`` for the
second revision), and each configuration has fewer hold buffers. The power,
the drop and every path through the SRAMs rest on the typical-only SRAM views
and are estimates.


10. Four-lane derivative
========================

The four-lane derivative is the block at the planned four lanes, for a chip
that needs 500 CUs in 1000 cycles. It is the same RTL built with the define
``CTB_LANES`` = 4 (design file ``designs/ctb_4lane.json``), with four record
streams, four record queues and the same eight line-buffer banks, twelve SRAM
macros in all, at 850 MHz under every target of the design plan. It has an
outline, pins and views of its own and is not a drop-in replacement for the
three-lane block. It is built by ``make GRADE=4lane final`` into
``build/4lane/results/asap7/ctb/base/``, its views by
``make GRADE=4lane views`` into ``build/views/4lane/``, and it is signed off
by ``signoff/ctb_4lane.toml``.

The die is 203.904 x 146.88 um and the core 199.584 x 142.56 um (aspect 1.40),
with the margin of 2.16 um. The pins follow the rules of section 3 at four
lanes, with no east strip, in the slots listed below. The committed pin table
``views/4lane/ctb_pins.def`` holds every pin, and ``make pin-check-4lane``
compares a routed layout with it.

=================  ============================================================
Pins               Slots
=================  ============================================================
West and east      66 slots a lane (49 used on the east), 0.48 um apart, downward
                   from y = 143.292 um (lane 0), 107.628 um (lane 1),
                   72.012 um (lane 2) and 36.348 um (lane 3)
East edge          x = 203.904 um, in the order of flow/pins/bin_order_4lane.txt
North              138 slots, 0.384 um apart, from x = 75.660 to 128.268 um
South              clk at x = 101.772 um, rst_n at x = 102.156 um
Supply             VDD and VSS straps on M9, fed at 20 bump sites
=================  ============================================================

The bump sites keep the pattern of 40 um from 20 um inside the core's
south-west corner, five columns and four rows over the larger die. What the
top sees of the derivative against the first revision of release 1.2 is
listed below, with the figures of run r15.

=================================  =====================  =====================
Item                               First revision         Four lanes
=================================  =====================  =====================
Ports                              487 pins               602 pins
Power, workload, TT                34.6 mW                41.0 mW
IR drop, worst rail                0.77%                  0.66%
Models against flat timing         within 1.00 ps         within 0.59 ps
=================================  =====================  =====================

The derivative's views are of the same kinds as the three-lane block's
(GDS, abstract LEF, Liberty models at SS, TT and FF, routed netlist, SPEF, an
SDC per mode and the pin table). Its port buses are a lane wider, its port
arcs count from its own insertion, and its abstract has its own outline and
pin slots, so a top that takes it balances its tree against the derivative's
own mean arrival at the port registers (section 4). The register map is that of the three-lane block with
lane 3's registers live, and ID reads 0x43544204. The power, the drop and
every path through the SRAMs rest on the typical-only SRAM views and are
estimates.

11. ECO provisions
==================

From release 1.4 every configuration holds spare cells and a metal revision,
so that a functional change found after the base layers are frozen can be
made in metal alone, and software can tell the metal revisions apart.

11.1 Spare cells
----------------

Spare cells stand in clusters of 19 on a regular grid over the core, 11 x 8
clusters in the three-lane outline and 12 x 9 in the four-lane outline,
clear of the macro halos and of the clock and reset entry at the middle of
the south edge. Each cluster holds the cells listed below, named
``spare_CC_RR_FUNCTION_N`` by grid column and row.

===================  =====  ===========================================
Cell                 Count  Function
===================  =====  ===========================================
INVx2_ASAP7_75t_R    3      ``inv``
NAND2x1_ASAP7_75t_R  2      ``nand2``
NOR2x1_ASAP7_75t_R   2      ``nor2``
AOI21x1_ASAP7_75t_R  1      ``aoi21``
OAI21x1_ASAP7_75t_R  1      ``oai21``
AO32x1_ASAP7_75t_R   1      ``ao32``
XOR2x1_ASAP7_75t_R   1      ``xor2``
XNOR2x1_ASAP7_75t_R  1      ``xnor2``
BUFx2_ASAP7_75t_R    1      ``buf``
HB1xp67_ASAP7_75t_R  1      ``hold`` (delay cell for hold repair)
SDFHx1_ASAP7_75t_R   2      ``flop``
ICGx4_ASAP7_75t_L    1      ``icg``
TIEHIx1_ASAP7_75t_R  1      ``tiehi``, the cluster's tie-high
TIELOx1_ASAP7_75t_R  1      ``tielo``, the cluster's tie-low
===================  =====  ===========================================

Every spare input is tied to the cluster's own tie cells and every output is
open. A spare flop's clock pin and a spare clock gate's clock pin are tied
low. The cells are fixed, and the gates and ties carry dont_touch. The
centre of each cluster is listed in ``views/CONFIGURATION/spare_clusters.txt``
(first, east, 1ghz, 4lane), written from the routed DEF by
``make spare-figures``. The spares of each configuration are listed below
(figures of run r17, from the routed DEFs).

=========================  ===========  ===========  ===========  ===========
Figure                     First        Second       1 GHz grade  Four lanes
=========================  ===========  ===========  ===========  ===========
Clusters                   88           88           88           108
Spare cells                1,672        1,672        1,672        2,052
Share of placed cells      2.96%        2.85%        2.92%        2.81%
Spare area (um2)           218.1        218.1        218.1        267.7
Share of cell area         2.61%        2.57%        2.59%        2.45%
Farthest site (x plus y)   19.90 um     19.90 um     19.90 um     18.17 um
=========================  ===========  ===========  ===========  ===========

A spare is free while each of its inputs is on its own cluster's tie nets
(``spare_CC_RR_low`` and ``spare_CC_RR_high``) and its output drives
nothing. A tie cell is free while its net reaches the free spares of its own
cluster alone. A cluster is whole while it holds every cell of the mix and
each of them is free. ``make spare-figures`` judges every spare from the
connections of the DEF, so after a metal-only change the count, share and
area above cover free spares alone, the farthest site is measured to whole
clusters only, and each used spare is listed with the nets on its pins. The
cluster map then names the used spares of a cluster after its cell count.
Power by part counts a used spare in the part of its cell (logic, registers
or clock gates), the SLVT share and the utilization count it with the
logic, and each of them gives the number of spares counted as used.

A change that uses a spare gate breaks the gate's inputs from the tie net and
joins them to their new nets, and joins the output. A short change of this
kind routes on M2 and M3. A net that already runs above M3 is routed again
in full, so a change that joins one touches the upper masks too.

Joining a spare flop to the clock is a change of more masks. The leaf nets
of the tree run mostly on M4 and above, with stubs on M2 and M3, and a new
sink moves the arrival of every sink on its leaf, so hold must be checked
again at FF for the whole leaf before the masks are chosen. A spare flop
must join a leaf that no clock gate of unrelated logic controls. For each
cluster, ``views/CONFIGURATION/spare_clock_leaves.txt`` names the nearest
leaf of ``clk`` and of ``ring_clk`` that a tree buffer drives with no clock
gate above it, with the driver, the sink count and the distance (x plus y
from the cluster centre to the nearest cell on the leaf). The file is written
from the routed DEF by ``make spare-figures``. The leaves of each
configuration are counted below (figures from the routed DEFs of run r17).

====================================  ==========  ==========  ===========  ==========
Figure                                First       Second      1 GHz grade  Four lanes
====================================  ==========  ==========  ===========  ==========
``clk`` leaves behind a clock gate    418         426         422          558
``clk`` leaves free of gates          166         286         257          373
Nearest free leaf, mean               8.12 um     7.81 um     7.26 um      7.72 um
Nearest free leaf, farthest           43.58 um    40.04 um    42.52 um     47.09 um
``ring_clk`` leaves free of gates     8           4           6            7
Nearest free leaf, mean               87.96 um    87.62 um    88.14 um     103.98 um
Nearest free leaf, farthest           202.69 um   200.85 um   201.28 um    227.91 um
====================================  ==========  ==========  ===========  ==========

The south-east cluster (``spare_10_00``, and ``spare_11_00`` at four lanes)
is the farthest from a free ``clk`` leaf. The few free leaves of
``ring_clk`` lie together: the nearest cluster is 2.0 to 3.2 um from one of
them and the farthest about 200 um. Release 1.4's hold at FF stands at about
15 ps in the first revision, which a join must keep.

11.2 Revision register and revision cells
-----------------------------------------

The ring register ``REVISION`` (address 0x06, read-only) holds the base
revision in bits 15:8 (1 in release 1.4) and the metal revision in bits 7:0
(0 in release 1.4), as the interface specification gives. Each metal
revision bit comes from a revision cell, a pair of tie cells named
``u_ring_node.gen_metal_revision[N].u_revision_cell.u_tie_high`` and
``...u_tie_low``, both kept in every layout, fixed beside the one cell that
the bit drives. In release 1.4 every bit is on its ``u_tie_low``. A bit is
set by moving its load pins (one or two pins of one cell) to the net of its
``u_tie_high``, which routes on M1 to M3 and vias V1 and V2 only.
``make eco-check`` shows that every bit's net stays on M1 to M3 in each
configuration.

11.3 Metal-only change stage
----------------------------

A metal-only change is made by a flow stage that starts from a released
routed layout. The layout is rebuilt from the release commit named in
``flow/eco/start_ctb.toml`` in a checkout under ``build/eco/start``, and the
stage refuses a rebuild whose cells, places, fill or GDS layers differ from
the digests recorded there. A change file (``flow/eco/NAME.txt``) names the
spare and revision cells that the change uses, the pins to break and make, or
a whole net's loads to move, and the layers that the change may route on.
The stage routes only the changed nets, with every other net held as fixed
metal, splices their wiring into the DEF and lets the flow write the
database, GDS, netlist and parasitics. It moves no cell and removes no fill.
Its results lie in ``build/eco/start/build/flow/results/asap7/ctb/eco_NAME``.

=====================================  =======================================
Command                                Result
=====================================  =======================================
``make eco-start``                     The release checkout, built and held to
                                       the record
``make eco-trial ECO_NAME=NAME``       The change of ``flow/eco/NAME.txt``, to
                                       GDS, and the checkout's synthesis at the
                                       new metal revision
``make eco-check``                     Each revision bit's net on M1 to M3, in
                                       every configuration and the change
``make eco-record ECO_COMMIT=C``       The digests of a release's first
                                       revision, into the record
=====================================  =======================================

A change is signed off from the root of the release checkout, so that its
RTL, cases, constraints and settings are the release's. A later metal
revision needs its design file and its revision case in the checkout, the
case written by the checkout's own reference model
(``model/gen_cases.py --metal-rev N``). Each record names the revision whose
flow settings and work folder the final steps take (``flow``) and its scan
chain file, so the stage serves the second revision's scripted start as well
as the first revision (records ``flow/eco/release_1.4_first.toml`` and
``release_1.4_second.toml``), and ``make eco-change`` runs any change named by
its record, change file, checkout and variant.

11.4 Trial
----------

The stage was tried once, on the first revision of release 1.4 rebuilt from
commit 10bb6b6, with the metal revision raised from 0 to 1
(``flow/eco/trial_metal1.txt``). The start agreed with its record in cells,
places, fill and all 42 GDS layers. The change moved bit 0's one load pin
(``u_ring_node._0783_/A1``) from its tie-low net to the net of its tie-high
cell. The router routed that net on M2 and M3 with every other net held
(55,732 nets, 1.1 million shapes) and left no marker, and the tie-low net lost
its wiring. Only the GDS layers M1, M2, M3, V1 and V2 differ from the start.
The stage took 105 s, of which about 50 s hold the start and the result to
the digests. The trial's sign-off run read the release RTL at metal revision
1 (``designs/ctb_metal1.json``), its synthesis and the case ``ring_reset_rev1``,
which reads REVISION as 0x00000101. Its frozen check found the base layers,
pins, outline and every mask from V3 up unchanged, and the run ended in
SIGNOFF PASS (run r17). A cell of the result moved by one site fails the
frozen check.

12. Metal revision 1
====================

Metal revision 1 makes ``ERROR`` write-one-to-clear. It is a metal-only
change of base revision 3's routed layouts (section 14) made from their spare
cells, with the same cells in the same places, the same pins, outline and pin
order, and M8, M9, V7 and V8 as in base revision 3. It is made on all four
configurations: the first and second revisions, the 1 GHz grade and the
four-lane derivative. Each configuration's layout at metal revision 0 stays
delivered beside it. Release 1.5 made the same change on release 1.4's first
and second revisions, run r21 on the grade and the derivative of base
revision 1, and run r25 on the four configurations of base revision 2; those
layouts lack the repairs of base revision 3.

12.1 Software and ports
-----------------------

No port, pin or timing budget changes, and the abstract of each metal
revision equals its base configuration's pin for pin. Software tells the
metal revisions apart by ``REVISION``, which reads 0x00000301 at metal
revision 1 and 0x00000300 at metal revision 0. At metal revision 1 a write of
1 to bit l of ``ERROR`` clears lane l's sticky error bit, and a bit written 0
is left alone. ``ERROR_COUNT`` and ``CU_COUNT`` are not cleared. The clear
travels with the configuration transfer, so a read shows it only after the
bound that the interface specification gives, and a write to ``ERROR`` is
ignored at metal revision 0. The interface specification gives the outcome of
a write in the capture cycle, of a new error in the take cycle and of either
reset with a clear pending.

12.2 Spares used and left
-------------------------

Each metal revision uses the spares below, named by its change file
(``eco/metal1/base3_first.txt``, ``base3_second.txt``, ``base3_1ghz.txt`` and
``base3_4lane.txt``). The first revision and the grade share the cluster grid
and the placement of their clusters. Every netlist has one OR that is low
only for address 0x08, and at four lanes the change takes a fourth request bit, held copy and clear term, an
inverter a lane that takes over the sticky bit's feedback input alone (its
true value also feeds the snapshot), a delay cell in the scan link into the
request bits, and a delay cell in the ring data input of the request bits of
lanes 1 and 2, whose hold at FF was -5.0 and -0.1 ps without it. The figures come from ``make metal1-checks`` (run r27).

==========================  ===========  ===========  ===========  ===========
Figure                      First        Second       Grade        Four lanes
==========================  ===========  ===========  ===========  ===========
Spares used                 21           21           21           33
Flops, clock gates          6, 1         6, 1         6, 1         8, 1
NAND2, NOR2, INV            5, 1, 2      5, 1, 2      5, 1, 2      6, 1, 6
OAI21, AO32, delay cells    3, 3, 0      3, 3, 0      3, 3, 0      4, 4, 3
Spares left                 1,651        1,651        1,651        2,019
Whole clusters              82 of 88     83 of 88     82 of 88     100 of 108
Farthest site from a whole  31.94 um     31.94 um     31.94 um     32.91 um
cluster
==========================  ===========  ===========  ===========  ===========

The farthest site grows where the used clusters lie, near the ring node and
the status transfer in the north middle, against 20 um in the base layouts;
it is not judged after a change. The farthest site from a free spare of each
function is given by ``make metal1-checks``, and the cluster maps of the
metal revisions (``views/metal1``, ``views/east_metal1``,
``views/1ghz_metal1`` and ``views/4lane_metal1``) mark the used spares.

12.3 How it is built
--------------------

===============================  ==============================================
Command                          Result
===============================  ==============================================
``make metal1-starts``           Base revision 3 (commit 230b37b) rebuilt in
                                 ``build/eco/base3`` and held to the four
                                 records ``flow/eco/base3_*.toml``
``make metal1-changes``          The change files written again from the starts
                                 (``make metal1-change-check`` compares them)
``make metal1-layouts``          The four changes routed, to GDS, with their
                                 chain files
``make metal1-layout-records``   The four results held to their records
                                 ``flow/eco/base3_metal1_*.toml``
``make metal1-copy``             The patched copy of base revision 3 in
                                 ``build/eco/metal1``
``make metal1-synth``            The patched RTL synthesized at metal revision 1
                                 with each base configuration's settings
``make metal1-checks``           Clocks, figures, pins, revision nets, scan and
                                 spare figures of the four metal revisions
``make metal1-paths``            Setup and hold of every path through the
                                 change's spares at SS, TT and FF in both modes
``make metal1-views``            Their hand-off views
``make metal1-results``          Everything that their sign-off reads, into the
                                 patched copy
===============================  ==============================================

``M1_REVISIONS`` names a subset (``first``, ``second``, ``1ghz``, ``4lane``).
``signoff/ctb_metal1.toml``, ``ctb_east_metal1.toml``,
``ctb_1ghz_metal1.toml`` and ``ctb_4lane_metal1.toml`` are run from the root
of the patched copy. The hand-off views of each metal revision are in
``views/metal1``, ``views/east_metal1``, ``views/1ghz_metal1`` and
``views/4lane_metal1``, and each abstract equals its base configuration's pin
for pin. The GDS, netlist and parasitics are those of
``build/eco/base3/build/FOLDER/results/asap7/ctb/eco_metal1``, where FOLDER is
``flow``, ``east``, ``1ghz`` or ``4lane``.

A ``REVISION`` bit net that the change rewires stays on M1 to M3: where the
router takes it above M3, the routing session routes it again with M4 and V3
closed over its cells. In base revision 3 no bit net needed it.


13. Base revision 2
===================

Base revision 2 repairs three faults that every configuration of base
revision 1 has, and every layout is built again from its RTL. ``REVISION``
reads 0x00000200. Outline, macro places, pins, pin order, supply pins,
modes, port budgets and abstracts are those of release 1.4: every pin of the
three-lane configurations is as in release 1.1 (``make pin-check-release``),
the derivative's pins are those of its pin table, and each abstract is byte
for byte release 1.4's. The faults and what changes for software are listed
below.

==========================  ====================================================
Fault of base revision 1    Base revision 2
==========================  ====================================================
A set committed after one   A picture takes the set committed before its first
picture can reach the next  record, so a sender that commits between pictures
picture late                gets the set in the next picture when that
                            picture's first record follows the COMMIT write by
                            at least 16 ring cycles (interface specification,
                            section 8)
Row 0 of a picture after a  The row waits for the nearest row above that has
narrower picture can        not completed (section 6.3, rule 2). No bin changes
overwrite line-buffer       where base revision 1 was right
entries still to be read
A core reset reloads the    The copy is loaded only at a transfer's take, so
status copy while the ring  the read-only counters keep counts from before a
side may capture it         core reset until the second transfer after it
                            (section 9)
==========================  ====================================================

The timing models carry the reset arcs of section 2.2.


14. Base revision 3
===================

Base revision 3 repairs one more fault of the set hand-over, which every
configuration of base revision 2 has, and every layout is built again from
its RTL with the floorplan, pins, constraints and settings of base revision
2. ``REVISION`` reads 0x00000300. Outline, macro places, pins, pin order,
supply pins, modes, port budgets and abstracts are unchanged.

==========================  ====================================================
Fault of base revision 2    Base revision 3
==========================  ====================================================
A picture that follows a    Records that the lane discards after an error
CTU in error on the lane    belong to the CTU before, so the picture takes the
of its row 0 can be walked  set committed before its own first record
with the set pending at a   (interface specification, section 8)
discarded record
==========================  ====================================================

The clock figures of section 4 are those of the new layouts. The other
figures that the top sees are listed below against release 1.4, from runs
r27 and r17. Power and the drop rest on the typical-only SRAM views and are
estimates.

==========================  ====================  ====================  ====================  ====================
Item                        First revision        Second revision       1 GHz grade           Four lanes
==========================  ====================  ====================  ====================  ====================
Power, workload, TT, 1.4    34.66 mW              34.68 mW              37.48 mW              40.93 mW
Power, workload, TT         34.62 mW              34.73 mW              37.50 mW              40.94 mW
IR drop, worst rail         0.81%                 0.81%                 0.98%                 0.68%
Setup at SS, 1.4            +108.7 ps             +130.3 ps             +81.0 ps              +92.6 ps
Setup at SS                 +81.8 ps              +96.6 ps              +75.0 ps              +131.1 ps
Hold at FF                  +12.8 ps              +11.5 ps              +14.6 ps              +13.7 ps
Cells synthesized, placed   49,251, 56,490        49,251, 59,205        49,569, 57,468        65,028, 74,917
==========================  ====================  ====================  ====================  ====================

Metal revision 1 of base revision 3 (``REVISION`` 0x00000301, section 12)
is made from the spare cells of these layouts. Every ``REVISION`` bit net
lies on M1 to M3 (``make eco-check``). A step after detailed routing routes a
bit net that the router took above M3 again, under a blockage on M4 and V3
over its cells; no net of base revision 3 needed it.
