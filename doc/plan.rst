.. ============================================================================
.. plan.rst  -  design plan and floorplan of ctb
.. ============================================================================

=========================================
Coding-tree binarizer (ctb): design plan
=========================================

1. Design
=========

``ctb`` is the coding-tree syntax binarizer of an 8K VVC encoder. It takes the
coding decisions of mode decision as 64-bit CU records and sends the bins of
the coding-tree and intra syntax, with their context indices, to the
arithmetic coders. It is one flat block in ASAP7, clocked at 850 MHz (period
1.176 ns), of about 48,000 cells and 11 SRAM macros. A grade of the first
revision runs at 1 GHz (section 17).

The work is divided into lanes. A lane owns one CTU row at a time, and rows
are dealt to the lanes in wavefront order. Each lane has its own record
queue, tree walker, context unit, MPM list builder, binarizers and bin packer,
with its own record input and bin output. The only state that the lanes share
is the above-row line buffer, eight SRAM banks behind a crossbar. Sequence
limits, tool enables and status counters sit on a register ring in a 100 MHz
clock domain of its own.

The number of lanes is the parameter ``LANES`` (3 to 5). It is built as 3
(section 15), and figures are given for three lanes. Ports, records, bins,
contexts, registers and resets are specified in *Coding-tree binarizer (ctb):
interface specification*, called the interface specification below.

2. Units
========

Every lane holds the units listed below, one module each. The walker and the
context unit together form the one-cycle node loop.

================  =============  ==========================================================
Unit              Module         Contents
================  =============  ==========================================================
Record queue      ctb_queue      128x64 1R1W SRAM behind ctb_sram_128x64, input register,
                                 read prefetch, bypass while empty
Tree walker       ctb_walker     Node position, size and depths, split legality from the
                                 limits and the picture boundary, implicit splits, record
                                 checks, next-node choice, top-edge lookups when the
                                 parent splits, column-0 prefetch of the next CTU
Context unit      ctb_context    Left store (32 rows), two above stores (32 columns each)
                                 with a valid bit a column, a column-0 prefetch register
                                 for each CTU parity, lookup and write-back requests,
                                 context indices
MPM list builder  ctb_mpm        Five-entry MPM list from the left and above modes
Split binarizer   ctb_split_bin  split_cu_flag, split_qt_flag, mtt_split_cu_vertical_flag,
                                 mtt_split_cu_binary_flag
Intra binarizer   ctb_intra_bin  MIP, MRL, ISP, MPM flag, index and remainder, chroma mode,
                                 LFNST and MTS indices
Bin packer        ctb_bin_pack   Up to four bins a cycle into the lane's output register
================  =============  ==========================================================

The shared part holds the units listed below.

======================  ===============  ====================================================
Unit                    Module           Contents
======================  ===============  ====================================================
Line buffer             ctb_line_buffer  Eight 256x32 SRAM banks behind ctb_sram_256x32
Bank crossbar           ctb_bank_xbar    A lookup port and a write-back port for each lane
                                         to eight banks, round-robin per bank, registered
                                         both ways
Wavefront scoreboard    ctb_wavefront    Each lane's row and written-back CTU count, lookup,
                                         write-back and row-start permissions
Ring node               ctb_ring_node    Frame decode and forward, configuration and status
                                         registers, COMMIT, in the ring_clk domain
Configuration transfer  ctb_cfg_sync     Four-phase handshake between the domains, data
                                         held on both sides
Clock gate              ctb_clock_gate   Clock gate with test enable
Synchronizer            ctb_sync         Two-flop synchronizer
Reset synchronizer      ctb_reset_sync   Reset synchronizer with test bypass
======================  ===============  ====================================================

3. Pipeline and latency
=======================

A lane walks one tree node a cycle. The node step is the one loop that cannot
be pipelined, because the split context of a node depends on the CU closed
just before it beside it. In one cycle the step writes the CU just closed into
the left and above stores, compares the next node's size and depths with its
neighbours for the split contexts, and chooses the next node. The walker and
context unit are written and timed first, and every other function is
pipelined around this loop.

A record reaches the bin port as its first bin at most 10 cycles after it is
accepted, without contention (interface specification, section 10). The cycles
are allotted to stages as listed below.

=====  ========================  ======================================
Cycle  Stage                     Units
=====  ========================  ======================================
1      Input register            ctb_queue
2      Queue bypass              ctb_queue
3      Walker node step          ctb_walker, ctb_context
4      Context unit              ctb_context
5      MPM list and binarizers   ctb_mpm, ctb_split_bin, ctb_intra_bin
6      Binarizers, second stage  ctb_intra_bin
7      Bin packer                ctb_bin_pack
8      Output register           ctb_bin_pack
9, 10  Margin
=====  ========================  ======================================

In an idle lane the first bin of every record leaves 7 cycles after the record
is accepted, top-edge records included, because their lookups are issued before
the node step needs them (section 4.1). The margin is left for a lookup that
waits for a bank or for the row above. The latency run measured at most 7
cycles on lanes 1 and 2 and 8 on lane 0, whose first record after the core
reset is the slowest (``test=latency``, three lanes).

4. Line buffer and wavefront order
==================================

4.1 Above stores
----------------

Each lane keeps two above stores of 32 columns in flops and uses them in turn.
The working store starts a CTU empty. It is filled only for the nodes on the
CTU's top edge outside row 0 of a picture, whose entries come from the line
buffer, and every closed CU writes its entry into the columns that it covers.
At the end of the CTU the store therefore holds the CTU's bottom row. It then
becomes the write-back store and is written to the CTU's bank while the other
store serves the next CTU.

The walker derives node positions from the records and the limits alone, so
it issues each lookup before the node that needs it. Column 0 of the next CTU
is prefetched as soon as the row above allows it, into a register for each
CTU parity, and the CTU's first node takes it from there. When a node on the
top edge is split, the first column of each child that starts in a new column
is looked up at once (the top-right child of QT, the right child of BT_VER,
the middle and right children of TT_VER). These lookups are sent only for the
CTU being walked, at the column rounded down to the step of its column-0
entry. Each answer is written into its own store column and sets that
column's valid bit, and a top-edge node waits for the bit. A column is looked
up at most once a CTU. These rules hold the fixes of cases M4 and M5 in
section 6.4 (Model check) of the interface specification.

4.2 Write-back step
-------------------

The write-back sends one entry every g columns, g being the width of the
narrowest CU in the store, and a lookup reads the entry at its column rounded
down to the step held in the entry of column 0. The entry format and the rule
are given in section 6.2 (Stores, lookups and write-back) of the interface
specification. CTU column x lives in bank x mod 8.

4.3 Wavefront order
-------------------

The order between lanes is kept by the wavefront scoreboard with the rules of
section 6.3 (Wavefront rules) of the interface specification, and the banks
are shared by the arbitration of its section 6.5 (Bank arbitration).

A lane writes back CTU x - 1 while it works on CTU x, and it prefetches
column 0 of CTU x + 1 once the lane above has written back CTU x + 1, which
that lane does while it works on CTU x + 2. Lanes therefore settle two CTUs
apart. At that spacing the three write-backs fall on banks x - 1, x - 3 and
x - 5 and the column lookups on banks x, x - 2 and x - 4, six different banks,
and a prefetch reads the bank that the lane above has just finished writing.
Lanes that drift meet on a bank and are served in turn.

The protocol between lanes, scoreboard and banks is checked by two models that
``make model`` runs: one of the messages, in which a message that a state does
not expect is an error, and one of a lane's pipeline, cycle by cycle, with its
two above stores, lookups issued ahead and write-back. The cases that they
found (M1 to M5) and their fixes are given in section 6.4 (Model check) of the
interface specification.

5. Throughput
=============

5.1 Rate
--------

A lane finishes any CU in at most 8 cycles, or 125 CUs in 1000 cycles. Three
lanes must therefore give 375 CUs in 1000 cycles, about 319 million CUs a
second at 850 MHz. This is the rate of the requirements, one CU every 2 cycles
at four lanes, scaled to the built lane count. The workload run prints
``FIGURE cus_per_kcycle N`` and ``FIGURE lanes N``, and the sign-off goal
requires at least 125 x LANES CUs in 1000 cycles. The workload run measured
807 (``test=workload``, three lanes).

5.2 Line-buffer traffic
-----------------------

A CTU costs its lane one prefetch of column 0 and one lookup for each further
column in which a top-edge node starts. Each of those nodes costs a cycle of
the walk anyway, and the lookups are issued ahead of it, so lookups never
limit the lane.

A CTU's write-back costs its bank one write every g columns inside the
picture, at most 128 / w writes, w being the narrowest CU width in samples on
the CTU's bottom row. The PARTITION ranges allow no CU narrower than 8 samples
(log2 MinCb at least 3), so g is at least 2 columns and a CTU costs at most 16
writes. A CTU needs more than 8 writes only when a CU of 8 samples reaches its
bottom row, and then it holds at least two CUs, a budget of 16 cycles. A CTU of
16 writes spans the full 128 samples and holds at least five CUs, a budget of
40 cycles. No CTU therefore needs more write cycles than its CUs are allowed
at 8 cycles each, and the write-back port keeps up with the lane's rate.

The write-back of a CTU overlaps only the work on the next CTU. When that work
is shorter than the write-back, the lane waits for the store. With B writes
after a CTU of n CUs that took W cycles, the pair of CTUs exceeds 8 cycles a
CU only when the next CTU is a single CU and B is more than 8, and then by at
most B - 8 cycles less the earlier CTU's margin (8n - W). The loss is at most
8 cycles for the pair and vanishes when the earlier CTU finished B - 8 cycles
inside its budget. A one-CU CTU itself costs one write.

5.3 Change from the architecture plan
-------------------------------------

*Coding-tree binarizer: architecture plan*, section 3, wrote back 32 columns
for every CTU, which put a floor of 16 cycles under every CTU and listed a
one-CU CTU at 16 cycles as a deviation. With the write-back step a one-CU CTU
costs one write and runs at the lane's own rate, so the deviation no longer
applies. The runs ``test=one_cu`` and ``test=workload`` measure both cases,
and the one-CU run gave 969 CUs in 1000 cycles at three lanes.

6. Memories
===========

The block holds 8 + LANES macros, 11 at three lanes. Each sits behind a wrapper
with a behavioural model written from the macro's LEF pins, since the kit's
own models are unusable. The macros are listed below.

================  ==================  =====  ============  ==========  ==========================  =====
Use               Macro               Count  Size (um)     Area (um2)  Ports                       mW
================  ==================  =====  ============  ==========  ==========================  =====
Record queue      fakeregfile_128x64  LANES  8.36 x 33.60  280.9       1R1W, rclk and wclk on clk  1.8
Line-buffer bank  fakeram7_256x32     8      8.36 x 42.00  351.1       1RW on clk                  1.5
================  ==================  =====  ============  ==========  ==========================  =====

Both macros have typical-only Liberty views. Every figure that rests on them
(timing through them, their power, IR drop) is an estimate, and they take a
10% derate at the slow and fast corners. They have no GDS and are black boxes
in DRC and LVS. Their supply pins and signal pins are on M4, and signals may
cross them on M5 to M7.

7. Clocks, resets and modes
===========================

The block has two clocks, listed below. Setup uncertainty is 35 ps and hold
uncertainty 8 ps on both, in both modes.

========  ========  ==========  ==========  =============================================
Clock     Port      func        shift       Notes
========  ========  ==========  ==========  =============================================
clk       clk       1.176 ns    10 ns       Insertion at most 350 ps, skew at most 80 ps
                    (1.000 ns
                    in the
                    grade)
ring_clk  ring_clk  10 ns       10 ns       Asynchronous to clk
========  ========  ==========  ==========  =============================================

Each domain has its own active-low reset, listed below. Every other flop
resets synchronously from its synchronizer's output, since ASAP7's scan flops
have no asynchronous reset. What each reset clears is specified in section 9
(Resets) of the interface specification.

==========  ========  =============================================  ====================================
Reset       Domain    Synchronizer                                   Outputs held while asserted
==========  ========  =============================================  ====================================
rst_n       clk       ctb_reset_sync, bypassed when test_mode is 1   cu_ready, bin_valid
ring_rst_n  ring_clk  ctb_reset_sync, bypassed when test_mode is 1   ring_in_ready, ring_out_valid
==========  ========  =============================================  ====================================

The block has two modes, listed below.

=====  =========  =======  ===========================================
Mode   test_mode  scan_en  Use
=====  =========  =======  ===========================================
func   0          0        Operation
shift  1          1        Scan shift, every clock at 100 MHz
=====  =========  =======  ===========================================

The crossings between the domains are the request and acknowledge of the
configuration handshake, which pass through ``ctb_sync``, the data that the
handshake holds steady, and the reset releases.

8. Configuration hand-over
==========================

The ring master writes PIC_SIZE, PARTITION and TOOLS and then COMMIT. The
commit checks every field and copies the three registers into the committed
set (interface specification, section 7.2), so writes that are not committed
never reach the core and a picture cannot start with half a set. The picture
width and height must be multiples of MinCb, and of MinQt when MaxMtt is 0,
because a boundary node would otherwise have no legal split. The committed set
crosses to the core by a four-phase handshake that repeats without pause, with
the status counters travelling the other way (section 8 of the interface
specification).

The core keeps the set as its pending copy. The lane that starts row 0 of a
picture waits for the row's first record and takes the pending copy then, so
that a set committed before the picture's records reach the block is the
picture's set, however early the lane was given the row. Every other lane
takes its predecessor's copy when it starts a row, and is given its row only
once the predecessor's row has taken its set. Rule 4 of the wavefront rules
holds a lane back from its next row until its successor has started the row
below, so a late lane never copies the next picture's set. Which commit a
picture takes, seen at the ports, is given in section 8 of the interface
specification.

After a core reset lane 0 waits for the first complete transfer, which brings
the committed set into the core. A ring reset alone leaves the core with the
set it last took.

The ring node holds one frame and accepts the next only when its holding
register is empty, so that ``ring_in_ready`` never depends on
``ring_out_ready`` in the same cycle. A node therefore passes at most one frame
every two ring cycles (interface specification, section 7.1).

9. Ports
========

Every port is registered at the block's edge, except that ``cu_ready``,
``bin_valid``, ``ring_in_ready`` and ``ring_out_valid`` also fall at once with
their reset (interface specification, section 9). The ports are grouped by
interface and edge as listed below, with pin counts at three lanes.

=================  =============================================  ======  ==============  =====
Interface          Ports                                          Pins    Edge            Layer
=================  =============================================  ======  ==============  =====
CU records         cu_valid, cu_ready, cu_data                    198     West            M4
Bins               bin_valid, bin_ready, bin_count, bin_value,    147     East            M4
                   bin_bypass, bin_ctx
Register ring      ring_clk, ring_rst_n, ring_in_*, ring_out_*    102     North           M5
Scan and test      scan_en, test_mode, scan_in, scan_out          36      North           M5
Clock and reset    clk, rst_n                                     2       South, centre   M5
Supplies           VDD, VSS                                       Straps  Top face        M9
=================  =============================================  ======  ==============  =====

A lane has 66 west pins and 49 east pins, placed within the lane's band with
lane 0 in the north. The east pins follow the pin order file
``flow/pins/bin_order.txt``, lane by lane, in the same band as the lane's west
pins. The west edge offers 900 M4 tracks to each band of 66 pins, which are
placed 0.48 um apart from the top of the band. The north edge offers about
3,600 M5 tracks west of the strip to 138 pins, which are placed 0.384 um apart
and centred on the edge. The pin counts therefore do not constrain the
outline.

10. Floorplan
=============

10.1 Outline
------------

The outline is a rectangle of aspect 1.4, wider than tall, sized for 50%
utilization (cells, taps and macros over the core) at the first placement and
then frozen. It was derived from the first three-lane netlist (50,059 cells)
as placed, as listed below.

=================  ============================  ==========
Item               Derivation                    Area (um2)
=================  ============================  ==========
Record queues      3 x 8.36 x 33.60              842.7
Line-buffer banks  8 x 8.36 x 42.00              2,809.0
Cells and taps     First three-lane placement    8,159
Total                                            11,811
Core at 50%        11,811 / 0.50                 23,622
=================  ============================  ==========

At aspect 1.4 and rounded to whole sites and rows, the core is
181.44 x 129.60 um (23,515 um2). A margin of 2.16 um on every side gives a die
of 185.76 x 133.92 um (24,877 um2). The core size is frozen in the layout
flow's settings (``flow/config.mk``). Data flows west to east, one lane to a
horizontal band of 129.60 / 3 = 43.2 um, lane 0 in the north.

::

                    north: ring, scan and test pins                strip
     +---------------------------------------------------------+---------+
     | Q0        B0 B1                        B2 B3             |         |
     |                                                          |         |
   W |    Q1    walker > context > MPM > binarizers > packer    |         | E
     |                                                          |         |
     | Q2                B4 B5   [clk]   B6 B7                  |         |
     +---------------------------------------------------------+---------+
                     south: clk and rst_n at the centre

The signed-off layout of the first revision (run r07) fills the outline as
listed below. The layout check divides by the extent of the rows
(181.39 x 129.33 um), and the figure over the whole core is given under it.

=============================  =========  =========
Item                           Placement  Final
=============================  =========  =========
Cells (um2)                    7,816.5    8,572.7
Taps (um2)                     152.7      152.7
Macros (um2)                   3,651.6    3,651.6
Utilization over the rows      49.5%      52.8%
Utilization over the core      49.4%      52.6%
=============================  =========  =========

10.2 Macro placement
--------------------

The macros are placed by these rules:

1. The queues sit near the west edge in two staggered columns, mirrored (MY)
   so that their pins face east. Q0 is flush with the core's north edge and
   the last queue with its south edge, and the inner queues are centred on
   their bands. A queue of 33.6 um fits a band of 43.2 um, but at five lanes
   a band is 25.9 um and a centred outer queue would cross the core's edge.
2. The gap between the west edge and a queue is zero or at least 14 um,
   because rows narrower than 14 um beside a macro get no taps. The input
   registers sit in the gap, which is 16.2 um.
3. The banks sit along the north and south edges, four to an edge, in facing
   pairs (MY beside R0) that share one pin channel. The north pairs are
   spread across the width, and the south pairs stand on either side of the
   middle.
4. The middle 16.2 um of the south edge stays clear of macros for the clock
   and reset entry and the clock trunk.
5. Every macro has orientation R0 or MY, so that its M4 pins stay on track.

The placement check in CI fails a macro that is not fixed, has another
orientation, leaves the core, reaches the east strip or overlaps another
macro.

10.3 East strip
---------------

The eastmost 6% of the die's width (11.15 um, east of x = 174.61 um) is the
strip that the second revision gives up. It holds no macro, no north or south
pin and no feed site in the first revision. Cells may be placed in it.

10.4 Cells and layers
---------------------

LVT is the base flavour, and SLVT is allowed on at most 32% of the cells. The
layouts of run r07 have 2.5% (first revision) and 3.6% (second) SLVT cells.
Signals are routed on M1 to M7. M8 and M9 carry power alone.

11. Clock tree
==============

The core clock enters at the south centre and climbs a trunk through the
middle of the core, between the south bank pairs, with branches west and east
into the lane bands. Insertion is at most 350 ps and skew at most 80 ps at
every corner, over every sink. The sinks include the 14 clock pins of the 11
macros (``rclk`` and ``wclk`` on each queue, ``clk`` on each bank).

Each macro clock pin sits behind its own clock gate (section 18.1). The
gates' clock pins are taken off the clock net before the tree is built,
because the tree builder otherwise gives the gates and macros a tree of their
own. After the build each gate gets its own copy of the driver of the
register leaf nearest to it, fed one buffer above that leaf (two in the
grade), and is sized to ICGx4, since the wrapper's ICGx1 took 157 ps to drive
a macro clock pin (25 fF) at SS. A net counts as a leaf only if it drives
register clock pins, because a net that drives clock gates alone lies high
in the tree.

Clock gates (``ctb_clock_gate``, test enable on ``scan_en``) switch each lane
as a whole when idle and each store as a whole (left store, each above store,
queue interface), about a dozen a lane. Synthesis may infer more for
registers with a shared enable. The tree builder balances the gated and free
branches below the trunk with a skew bound of 60 ps, which leaves room for
routing under the 80 ps limit. It aims at 35 ps of slew at the registers with
at most 20 sinks a leaf, because larger leaves reached twice the estimated
slew once routed. The clock slew limit at the registers is 60 ps at TT.

The sign-off's latency and skew figures leave out the macro clock pins, so the
project's own clock script measures insertion and skew over every sink at
every corner, in every configuration, with extracted wires, and fails above
350 ps or 80 ps. Over all 10,590 sinks of release 1.2 it measured the figures
listed below (run r13). In the first revision the latest sinks are registers
behind the queues' own clock gates (280.5 ps at SS), and the SRAM clock pins
arrive at 246.3 to 272.5 ps. The figures of release 1.1 were 271.1 ps and
39.6 ps at SS in the first revision and 276.8 ps and 39.5 ps in the second.

======  ========================  ========================  ========================
Corner  First: insertion, skew    Second: insertion, skew   Grade: insertion, skew
======  ========================  ========================  ========================
SS      280.5 ps, 44.3 ps         258.5 ps, 29.9 ps         277.4 ps, 62.2 ps
TT      203.4 ps, 31.0 ps         188.9 ps, 24.6 ps         204.0 ps, 49.1 ps
FF      159.9 ps, 24.0 ps         151.9 ps, 23.7 ps         163.4 ps, 41.7 ps
======  ========================  ========================  ========================

The ring clock has a small tree of its own, bounded only by the ring port
budgets.

12. Power grid and IR drop
==========================

12.1 Grid
---------

The grid has rails on M1 and M2 along the rows and strap pairs (VDD and VSS)
on M5 to M9, as listed below. M5 and M6 are shared with signals, so their
straps stay narrow. M7 carries few signals and takes the widest strap of its
width table. M8 and M9 carry power alone. Their straps are 1.8 um wide, just
under the width that needs double cuts, and keep 1.0 um apart over their long
parallel runs.

=========  ==========  ==========  ===================================
Layer      Width (um)  Pitch (um)  Use
=========  ==========  ==========  ===================================
M1, M2     0.018       0.54        Rails on the rows
M5         0.12        5.4         Core straps
M6         0.288       5.4         Core straps
M7         0.544       1.8         Core straps
M8         1.8         5.6         Core straps
M9         1.8         5.6         Core straps and supply pins
M5, SRAM   0.12        1.08        Six pairs over each macro
=========  ==========  ==========  ===================================

Each macro's M4 supply rails are tapped by its six M5 strap pairs, which
carry the current up to M6. The pairs stay 0.9 um inside the macro's sides,
and M5 is kept off the macro's pin column, because vias at the rail ends
otherwise crowd the signal pins, which are reached on M4. The 1 GHz grade has
a denser grid over the macros (section 17).

12.2 Feed points
----------------

The supply pins are on the M9 straps. The IR analysis feeds the grid only at
the sites of the chip's bump array above the block, not along every strap,
because the top feeds the block there. The sites lie on a 40 um square pattern
starting 20 um in from the core's south-west corner (x at 20, 60, 100 and
140 um, y at 20, 60 and 100 um), with VDD and VSS alternating along each row
and column, six sites to each net. Each site feeds its net where the net's M9
and M8 straps cross, at most 2.8 um from the site and under the bump pad.
A feed point on M9 alone would carry the site's whole current (about 14 mA)
along M9 before it reaches M8. The feed points are listed in the sign-off
configuration (``signoff/ctb.toml``). Every site lies west of the strip, so
both revisions are fed alike.

12.3 Drop budget
----------------

The limit of 2.5% per rail covers the drop from the bumps to any cell, and the
block and the top share it because their drops add. The block's grid gets
1.5%, from its M9 pins to every cell and macro pin, and the top's grid 1.0%.
The block's share is held as a goal in the sign-off configuration. The shares
come to the figures listed below at each corner's supply.

======  ==========  ===============  ===============  ===============
Corner  Supply (V)  2.5% rail (mV)   Block 1.5% (mV)  Top 1.0% (mV)
======  ==========  ===============  ===============  ===============
SS      0.63        15.8             9.5              6.3
TT      0.70        17.5             10.5             7.0
FF      0.77        19.3             11.6             7.7
======  ==========  ===============  ===============  ===============

12.4 Power and drop
-------------------

The requirements set 1.5 mW for each 256x32 bank and 1.8 mW for each 128x64
queue, 17.4 mW in all at three lanes, and the cells' power comes from the
workload run's activity. The sign-off adds these figures to the macros' own
power from their typical-only Liberty views. The block drew 61.3 mW at TT in
the first revision and 61.4 mW in the second (run r07), of which the macros
drew 50.9 mW, so the drop is counted against
more macro power than the requirements assume. Both figures are estimates,
because the macro views are typical-only and the activity comes from a
simulation without cell delays.

The static drop at TT in run r07 was 1.12% on VDD and 1.38% on VSS in the
first revision, and 1.15% and 1.39% in the second, within both the rail limit
and the block's share. It rests on the
macro power above and is an estimate.

13. Port timing budgets
=======================

Port budgets count from the mean clock arrival at the registers, because mode
decision and the arithmetic coders run at the same insertion delay. The time
left inside the block after the outside delay and the 35 ps setup uncertainty
is listed below.

=================  ========  ===========  ============  ===========
Interface          Clock     Period (ps)  Outside (ps)  Inside (ps)
=================  ========  ===========  ============  ===========
CU records         clk       1,176        530           611
Bins               clk       1,176        470           671
CU records, grade  clk       1,000        530           435
Bins, grade        clk       1,000        470           495
Register ring      ring_clk  10,000       5,000         4,965
Every port, shift  both      10,000       5,000         4,965
=================  ========  ===========  ============  ===========

The outside budgets are the neighbours' own delays, so the 1 GHz grade keeps
them and the whole 176 ps of the shorter period comes off the inside figure.

The inside figure covers the port register's setup time or clock-to-output
delay, the wire between register and pin, and the register's own offset from
the mean arrival. Hold is checked with no outside delay and the 8 ps hold
uncertainty, so an input register clocked later than the mean arrival needs
delay on its input path.

14. Scan
========

All flops are scan flops except the reset synchronizers. The chains are
stitched by location after the first global placement, into 16 core chains on
clk (``scan_in[15:0]``, ``scan_out[15:0]``) and one ring chain on ring_clk (bit
16), so that no chain crosses a clock domain. The first revision and the
grade stitch them again by clock leaf after the tree is built (section
18.3). The core chains are balanced to within one flop. No chain ends on a synchronizer's first stage. In shift mode
``test_mode`` bypasses the reset synchronizers and ``scan_en`` opens every
clock gate, and ``scan_en`` gets a buffer tree of its own.

15. Sizing
==========

The requirements estimate about 10,000 cells a lane and 8,000 shared, 48,000
at four lanes, and accept 3 to 5 lanes after the first synthesis, with the
throughput scaled to match. The first synthesis of the whole RTL at four lanes
gave about 60,000 cells, about 13,400 a lane and 6,700 shared. The lane is
larger than estimated mainly because its left and above stores alone hold
about 1,700 flops. From those figures three lanes come to about 46,900 cells
and five to about 73,700, so ``LANES`` is set to 3, the count nearest 48,000.
The three-lane netlists then synthesized to 50,059 cells (the first, from which
the outline was derived), 48,179 (run r01) and 47,830 (run r05 on, the
netlist that is signed off, 47,841 instances with the 11 macros). The block then
holds 11 macros and must carry 375 CUs in 1000 cycles (section 5.1), and the
outline is derived from the three-lane netlist (section 10.1). At five lanes
the bands would shrink to 25.9 um, so the outer queues stay flush with the
core's edges.

Both revisions passed the whole sign-off run in run r07. Their netlist has
47,830 synthesized cells. The setup slack at SS is +51.8 ps in the first
revision and +59.9 ps in the second, and the hold slack at FF, the thinnest
margin, +20.0 ps and +15.8 ps. The flow aimed at 25 ps of hold, because a
top reads a block's hold a few ps worse than the block alone. Paths through
the macros rest on their typical-only views, so their slack is an estimate.
In release 1.2 (run r14) the revisions' netlist, synthesized without full
adders, has 49,592 cells and the grade's 48,873. The setup slack at SS is
+80.6 ps in the first revision and +86.6 ps in the second, and the hold
slack at FF +14.9 ps and +11.3 ps, with the flow aiming at 18 ps (section
18.4).

The RTL was frozen at commit b29365e, the last change that the sign-off runs
called for. A later change of the RTL needs a reason from a report, a review
or a failing test, and coverage of the RTL runs in CI from this freeze on.
Release 1.2 changes it twice, for reasons of its own: each SRAM clock pin
gets a gate (section 18.1, from the power report of release 1.1), and each
intra length is held at its own width, which removes 39 flops that held 0
and that sign-off's RTL comparison could not prove (section 18.5).

16. Second revision
===================

The second revision gives the east strip to the arithmetic-coder cluster. Its
die is the frozen die of the first revision with the east edge moved in by 6%
of its width (11.15 um), and its core keeps the margin of 2.16 um on whole
sites. It is built as a scripted change of the first revision's database
after scan stitching and global placement: the outline, rows, tracks, taps and
grid are laid again, the east pins move onto the new edge at their heights,
the cells are placed again, and the flow's later stages follow with the first
revision's settings. Repairs from that start only size cells and add or remove
buffers. The design is otherwise held as listed below, with the figures of
run r07.

=========================  ===========================  ======================================
Item                       First revision               Second revision
=========================  ===========================  ======================================
Die (um)                   185.76 x 133.92              174.61 x 133.92
Core (um)                  181.44 x 129.60              170.26 x 129.60 (3,153 sites)
Aspect of the core         1.40                         1.31
Utilization over the core  49.5% placed, 52.8% final    52.8% placed, 56.2% final
North, south, west pins    Placed by the floorplan      Same coordinates (487 pins compared)
East pins                  Order file, lane heights     Same order and heights, on the new edge
clk and rst_n              South centre (x = 92.70 and  Same coordinates, 5.4 and 5.8 um east
                           93.08 um)                    of the new centre (x = 87.31 um)
Netlist                    Synthesized, scan-inserted   Frozen except sizing and buffering
Cells and macros           Placed                       Cells placed again, macros kept
Clock tree                 Built                        Rebuilt, 276.8 ps insertion at SS
Sign-off configuration     signoff/ctb.toml             signoff/ctb_east.toml, with [frozen]
=========================  ===========================  ======================================

The narrower core routed as easily as the first: the global route's first
routes overflowed fewer edges than the first revision's and ended with no
overflow, and signals took under 5% of M7. The M7 straps of the grid are
therefore kept, and the IR drop stays within the block's share. The aspect of
1.31 and the clock and reset pins off the new centre follow from the
requirement to keep the south pins, and they are accepted as such. The clock
enters east of the centre, which added about 5 ps of insertion and no skew.
Every target of this plan holds in both revisions, and ``scripts/pin_compare.py``
confirms that the pins of the north, south and west edges have identical
coordinates in both.

17. 1 GHz grade
===============

The 1 GHz grade is a drop-in replacement for the first revision, with the
core clock at 1.000 ns. It keeps the first revision's RTL, outline, macros,
pins, modes, scan and core grid, and every target of this plan. Its functional
constraints differ only in the period, and the crossing bound stays at
1,176 ps, under two periods of the receiving clock. It is synthesized at its
own period without full adders, whose carry-to-sum step the timing model
writer leaves out, and was laid out in release 1.1 with the settings listed
below (runs r09 and r10). In release 1.2 both revisions take the grade's hold
repair settings and synthesis without full adders (section 18.4), and every
SRAM clock pin has a gate, fed one buffer above its leaf in the revisions and
two in the grade.

=========================  ===================  ==================================
Setting                    First revision, 1.1  Grade
=========================  ===================  ==================================
SRAM clock pins            Beside a leaf        One tree stage higher, mostly
                                                ahead of the registers
Hold repair cells          Buffers              Buffers and delay cells (HB1 to HB4)
Hold aim                   25 ps                18 ps
Setup margin of repair     10 ps                60 ps
Grid over each macro       Six M5 pairs,        Nine M5 pairs, 0.72 um apart, and
                           1.08 um apart        M6 pairs every 1.8 um up to M7
=========================  ===================  ==================================

Most hold buffers of release 1.0 sat on scan links and SRAM inputs. A scan
link from ``QN`` to ``SI`` has 20 to 35 ps of hold slack at FF with ideal
clocks, and the SRAM views ask for 50 ps of hold while the SRAM clock pins
were the latest sinks. The hold aim allows for the largest gap measured
between the flow's aim and sign-off's hold at FF (11.5 ps) and 6 ps for a top,
which reads a block's hold a little worse than the block alone. With a setup
margin of 60 ps, hold repair leaves the paths with the least setup slack
alone. The grade draws about 12% more power than the first revision, and with
the first revision's grid its drop on VSS reached 1.56% at the north-west
queue, the point farthest from a VSS bump site (run r10). The denser grid over
the macros taps their supply rails more often. The grade's figures are those
of run r11 in the README and the integration notes.

18. Release 1.2
===============

Release 1.2 keeps the outline, macros, pins, modes and targets of release 1.1
in all three configurations, and takes back power and cells that release 1.1
spends without need. Its changes are listed below.

18.1 Macro clock gates
----------------------

Each macro clock pin draws about 1.345 pJ on every edge, whether the macro is
enabled or not, and all 14 pins toggled in every cycle in release 1.1. On the
workload a bank or a queue port is accessed in a small share of the cycles.
Each pin therefore gets its own clock gate (``ctb_clock_gate``) inside the
SRAM wrapper, enabled by exactly the access of that port, as listed below.
The test enable of these gates is held low, so the pins are clocked only on
an access in every mode (interface 11).

==============  ============  ===============  =========================================
Pin             Gate          Enable           Source of the enable
==============  ============  ===============  =========================================
Bank ``clk``    u_gate        ``bank_enable``  Crossbar command register
Queue ``rclk``  u_read_gate   ``read``         Occupancy, prefetch count and ``take``
Queue ``wclk``  u_write_gate  ``write``        Input register and ``bypass``, which
                                               depends on ``take``
==============  ============  ===============  =========================================

``take`` is ``record_valid`` and ``record_ready``, and ``record_ready`` comes
from the walker's node step, the tightest path class of the 1 GHz grade
(+77.5 ps after routing in run r09). A gate captures its enable at its own
clock pin, which leads the macro's clock pin by the gate's delay, and the
gates are fed ahead of the registers (section 18.2). The queue enables are
therefore timed against their own gate's clock arrival at SS at 1 GHz before
anything else. If they cannot close, the fix stays inside the queue and the
walker and keeps every port's cycles. Each wrapper asserts that its gated
clock is high in a cycle exactly when its enable was high at the cycle's
rising edge, and a fault that frees one queue's read clock must make that
assertion fail. With the gates, the 14 pins draw 5.6 mW at 850 MHz instead
of 32.0 mW, and the block's power on the workload fell from 61.3 to 34.6 mW
in the first revision and from 68.6 to 37.4 mW in the grade (run r14).

18.2 Clock tree
---------------

Before the tree is built, the clock pins of the 14 macro gates are taken off
the clock net, so that the tree builder neither gives the macros a tree of
their own nor balances the gates as ordinary sinks. After the build each gate
gets its own copy of the driver of the register leaf nearest to it, placed
beside the gate and fed from the tree one buffer stage above that leaf. The
macro pin then follows the registers by the gate's delay less one buffer
stage. A write clock and a read clock of one queue have separate gates and
separate copies, so a write never depends on a read. Insertion and skew are
measured by the project's own clock script over every sink, the macro pins
behind their gates included, at every corner.

18.3 Scan order
---------------

The chains are stitched by location after the first global placement, as
before, and the second revision starts from that database. Its frozen check
allows no rewiring, so it keeps that order. In the first revision and the
grade the chains are stitched again once the tree is built: flops are grouped
by the leaf net that clocks them, the leaves are taken in depth-first order of
the tree and the flops of a leaf by location, and each domain is cut into its
balanced chains again. A pair that must stay together (a synchronizer's first
and second stage) is kept, and no chain ends on a first stage. A link between
flops of one leaf sees almost no skew and needs no hold buffer, where a link
across leaves took one in most cases (2,225 of the grade's 3,199 hold
buffers in release 1.1). The routed scan check of each configuration follows
its own chain file.

18.4 Hold repair and synthesis
------------------------------

Both revisions take the grade's hold recipe (section 17): the SRAM clocks
(now their gates) fed a stage higher, delay cells for hold repair, a setup
margin that keeps hold repair off the setup-critical paths, and a hold aim
from the measured gap between the flow's hold and sign-off's at FF. All three
configurations are synthesized without full adders, so that one synthesis
recipe serves them and the timing models take every arc that flat timing
takes.

18.5 Intra lengths
------------------

The intra binarizer held every element's length in three bits, though most
lengths need one or two. The 13 bits a lane above the longest lengths were
flops without reset that held 0 from their first load on. Sign-off's RTL
comparison pairs registers by name, and reads the array of lengths under
other names than synthesis gives them, so it paired the changing bits by
their behaviour and could not tell these 39 constant bits apart. It settled
them by random simulation instead of proof. Each element is now held at the
width of its longest length, which takes the 39 flops out of the design and
its scan chains.


19. Four-lane derivative
========================

The four-lane derivative (``ctb_4lane``) is the block at the lane count that
the requirements plan: four CU-record streams, twelve SRAM macros and
500 CUs in 1000 cycles at 850 MHz. It is the same RTL with ``LANES`` = 4, under
every target of this plan, in an outline of its own. The three released
configurations stay three-lane and keep their outline, pins and views.

19.1 Lane count
---------------

Sign-off's testbench and synthesis take defines from the design file and do
not override parameters, so the top reads its lane count from the define
``CTB_LANES`` (3 when it is not set), and the testbench reads the same define.
The derivative's design file (``designs/ctb_4lane.json``) sets it to 4, and
the top module stays ``ctb``. Every unit below the top already takes
``LANES`` as a parameter. The reference model writes the four-lane cases
under test names of their own (``workload_4lane`` and so on), and the
three-lane cases stay as they are. The derivative has the figures listed
below against the three-lane block.

=============================  =================  =================
Item                           Three lanes        Four lanes
=============================  =================  =================
Record queues (128 x 64)       3                  4
Line-buffer banks (256 x 32)   8                  8
Requests a bank can see        6                  8
Synthesized cells              49,592             64,161
Throughput goal (CUs/kcycle)   375                500
West pins (records)            198                264
East pins (bins)               147                196
North and south pins           138 and 2          138 and 2
Gated SRAM clock pins          14                 16
ID reset value                 0x43544203         0x43544204
Per-lane registers             0x10 to 0x12,      0x10 to 0x13,
                               0x18 to 0x1A       0x18 to 0x1B
=============================  =================  =================

The crossbar grants each bank to one of up to eight requests a cycle, in the
same rotating order. A lane's lookup (CTU x or x + 1) and its write-back
(x - 1) never meet at one bank, so at most four requests meet at a bank and a
request waits at most 3 cycles (2 at three lanes). No lane can starve. A
lookup that waits 3 cycles in an idle lane brings the first bin 7 + 3 = 10
cycles after its record, which is exactly the bound of section 3. At the
spacing of two CTUs the four lanes use all eight banks, write-backs on x - 1,
x - 3, x - 5 and x - 7 and lookups on x, x - 2, x - 4 and x - 6, where three
lanes use six. In the bench the workload carried 1,047 CUs in 1000 cycles
with 249 bank conflicts in 26,197 cycles, and no record waited more than
8 cycles for its first bin.

19.2 Outline
------------

The outline follows the rule of section 10.1, applied to the derivative's own
first placement.

=================  ============================  ==========
Item               Derivation                    Area (um2)
=================  ============================  ==========
Record queues      4 x 8.36 x 33.60              1,123.6
Line-buffer banks  8 x 8.36 x 42.00              2,809.0
Cells and taps     First four-lane placement     10,494.6
Total                                            14,427.2
Core at 50%        14,427.2 / 0.50               28,854
=================  ============================  ==========

The first placement was made in a core of 197.856 x 142.56 um, derived from
the synthesized area. At aspect 1.40 on whole sites and rows the core is
199.584 x 142.56 um (28,453 um2, 50.7% at that placement), against
202.608 x 144.72 um (49.2%), so the smaller is taken. With the margin of
2.16 um the die is 203.904 x 146.88 um. The size is frozen in
``flow/config_4lane.mk``.

19.3 Floorplan
--------------

The rules of section 10.2 hold at four lanes, with no east strip. A lane's
band is 142.56 / 4 = 35.64 um high. The queues stand in two staggered columns
16.2 and 29.92 um from the west edge, Q0 flush with the core's north edge,
Q3 with its south edge, and Q1 and Q2 centred on their bands. A queue of
33.6 um fits its band. The banks stand in facing pairs, four along each of the
north and south edges, and the middle 16.2 um of the south edge stays clear
for the clock and reset entry. The banks are 42 um tall, so the north pairs
reach 6.36 um into lane 1's band and the south pairs into lane 2's. Each
lane's 66 record pins sit on the west
edge at a pitch of 0.48 um, 31.2 um in all, from 1.44 um below the top of
their band. The 49 bin pins of each lane sit on the east edge at the heights
of the lane's west pins, in the order of the pin order file
(``flow/pins/bin_order_4lane.txt``, the three-lane order with lane 3 added).
The ring, scan and test pins sit at the middle of the north edge, and
``clk`` and ``rst_n`` at the middle of the south edge. The placement check
holds the derivative to these rules.

19.4 Clock tree, scan and power
-------------------------------

Release 1.2's recipes carry over. Each of the 16 SRAM clock pins (two a queue,
one a bank) has its own gate, fed one buffer above the nearest leaf, and the
clock step fails unless every pin has its own gate. Insertion stays within
350 ps and skew within 80 ps over every sink at SS, TT and FF. The 17 scan
chains are stitched by location after the first placement and again by clock
leaf after the tree, into the derivative's own chain file. The hold repair
takes delay cells, a setup margin of 60 ps and a hold aim of 18 ps, to be
checked against the derivative's own gap between the flow's hold and
sign-off's. The die is about 10% larger each way than the three-lane die and
holds 31% more registers. The first tree, with no change of the tree
builder's settings, has 295.3 ps of insertion and 34.1 ps of skew at SS over
all 13,967 sinks, the 16 SRAM clock pins among them (run r15).

The grid of section 12 is laid over the larger core. The bump sites keep the
pattern of 40 um from 20 um inside the core's south-west corner, which gives
the larger die 20 sites, and the derivative's sites and constant output bits
are kept in a settings file of its own (``signoff/ctb_lanes4.toml``), since
included settings add up and cannot be overridden.

19.5 Sign-off runs
------------------

A whole sign-off run of the three-lane block took about 14.7 GB, and the
derivative's was expected to need about 19 GB, so four runs side by side
would exceed the machine's 48 GB. ``make signoff`` therefore runs at most two
whole runs side by side, on five cores each: the grade's starts when the
first revision's has ended, and the derivative's when the second revision's
has. Each run prints its peak memory. In run r16 the derivative's whole run
peaked at 20.1 GB and the three-lane runs at 12.5 to 15.4 GB, the
derivative's run took 44 minutes, and the whole ``make signoff`` took
87 minutes, against 56 minutes for three configurations in release 1.2.

20. ECO provisions
==================

Release 1.3 holds no spare cells and no revision that software can read, so a
functional change found after the base layers are frozen would need every
mask again, and two metal revisions would read the same ID. Release 1.4 adds
spare cells and a metal revision to all four configurations as a full-layer
change. Its routed databases are the base of later metal-only changes, which a
scripted flow stage makes. The stage is tried once on the first revision.

20.1 Spare cells
----------------

The mix of a cluster follows the synthesized first revision (49,592 cells), in
which inverters are 25% of the cells, flops 22%, AND-OR and OR-AND gates
(AO32, OA332, AO21 and their kin) about 35%, 2-input AND, OR, NAND and NOR
gates 9% and XOR and XNOR gates 1.5%. A cluster holds the cells listed below.
A change can build any small function from them: NAND, NOR and inverters make
every gate, AO32 and the AOI and OAI gates stand in for the AND-OR gates of the
netlist, the buffer and the delay cell serve hold repair, and the scan flops
and the clock gate are of the design's own types.

===================  =====  ==========  =========================================
Cell                 Count  Area (um2)  Use
===================  =====  ==========  =========================================
INVx2_ASAP7_75t_R    3      0.175       Inversion, small buffers
NAND2x1_ASAP7_75t_R  2      0.175       Any logic function
NOR2x1_ASAP7_75t_R   2      0.175       Any logic function
AOI21x1_ASAP7_75t_R  1      0.117       AND-OR terms
OAI21x1_ASAP7_75t_R  1      0.117       OR-AND terms
AO32x1_ASAP7_75t_R   1      0.117       The netlist's most common complex gate
XOR2x1_ASAP7_75t_R   1      0.175       Parity, comparison
XNOR2x1_ASAP7_75t_R  1      0.175       Comparison
BUFx2_ASAP7_75t_R    1      0.073       Buffering
HB1xp67_ASAP7_75t_R  1      0.058       Hold repair
SDFHx1_ASAP7_75t_R   2      0.729       State, of the design's scan flop type
ICGx4_ASAP7_75t_L    1      0.306       Clock gate, of the SRAM gates' type
TIEHIx1, TIELOx1     2      0.087       The cluster's own ties
Total                19     2.479
===================  =====  ==========  =========================================

The clusters stand on a regular grid over the core, 11 x 8 in the three-lane
outline (pitch 16.5 x 16.2 um) and 12 x 9 in the four-lane outline
(16.6 x 15.8 um). A grid point that falls on a macro with its halo, or in the
south middle where the clock trunk enters (the middle 16.2 um of the south
edge, 13.5 um into the core), moves to the nearest legal place. The keep-out
fills the channel between the middle south banks (12.2 um of rows, 44 um
deep), and its depth is the most that keeps the channel's lower corners
within 20 um of the cluster pushed out above it: a depth of 20 um left them
24.3 um away. With the grid points so moved, the farthest open site was
estimated at 17.1 um (x plus y) from a cluster's centre, and measured at
19.90 um in the three-lane outline and 18.17 um at four lanes (run r17), at
the corners of that channel. The figures expected in each configuration are
listed below, against release 1.3's final standard-cell areas, and the
measured ones follow them.

=======================  ===========  ===========  ===========  ===========
Figure                   First        Second       1 GHz grade  Four lanes
=======================  ===========  ===========  ===========  ===========
Clusters                 88           88           88           108
Spare cells              1,672        1,672        1,672        2,052
Share of placed cells    3.0%         2.9%         3.0%         2.9%
Spare area (um2)         218.2        218.2        218.2        267.7
Share of cell area       2.7%         2.6%         2.7%         2.5%
=======================  ===========  ===========  ===========  ===========

=======================  ===========  ===========  ===========  ===========
Measured (run r17)       First        Second       1 GHz grade  Four lanes
=======================  ===========  ===========  ===========  ===========
Share of placed cells    2.96%        2.85%        2.92%        2.81%
Spare area (um2)         218.1        218.1        218.1        267.7
Share of cell area       2.61%        2.57%        2.59%        2.45%
Farthest site            19.90 um     19.90 um     19.90 um     18.17 um
=======================  ===========  ===========  ===========  ===========

The bars are at least 1% of the placed cells, at most 3% of the standard-cell
area, and no standard-cell site farther than 20 um (x plus y) from the centre
of a cluster that holds every function of the mix. The project's spare-cell
script measures the three figures on the final DEF of each configuration and
fails when one is missed.

Spares are created by the flow at the end of the scan stitch after global
placement, on legal sites, and fixed there, so that they are in the database
from which the second revision starts and no later legalization moves them.
Both scan scripts leave ``spare_*`` out by name, since a spare flop's tied
clock would stop the stitch's trace of each flop's clock, and the placement
check leaves them out of its count of chain members. Every spare input is
tied through the cluster's own tie cells and every output is left open. A
spare flop's clock pin is tied low, so it draws no clock power and the tree
builder never sees it. Spare gates and their ties are kept from repair and
resizing (dont_touch). Spare flops take no dont_touch, since the tree builder
stops at a dont_touch flop. Names give the cluster and function (for example
``spare_03_05_nand2_1``). The second revision moves the clusters that lie in
the removed east strip (the eight of the grid's east column) onto free sites
inside its core, after its new taps and before its global placement, and the
others keep their places.

The spares are not in the synthesized netlist, so the RTL comparison and the
equivalence check of the synthesized netlist never see them. In the final
netlist they are cells with open outputs, which drive no compared point. Their
share of every cell count is stated where the count is given: synthesized
counts never hold them, and placed counts, utilization, the SLVT share and
power by part say whether they do. Power by part gives the spares' leakage as
a part of its own. A cluster leaks about 3.4 nW at TT, two thirds of it in the
LVT clock gate, so the spares add about 0.3 uW. Whether sign-off's timing
checks accept a flop whose clock is tied low is settled on the first placed
database with spares, by an early sign-off run, before any layout is routed.

20.2 Metal revision
-------------------

A read-only register ``REVISION`` at ring address 0x06 holds the base revision
in bits [15:8] and the metal revision in bits [7:0]. The base revision is set
in the RTL, 1 from release 1.4, so that 0 means a block older than release
1.4. The metal revision is 0 in release 1.4. The released cases read 0x05 and
0x31 as unlisted addresses and no case reads 0x06. The ID register is
unchanged. The interface specification gives the register's fields, reset
value and how software reads it.

Each metal revision bit comes from a revision cell (``ctb_revision_cell``), a
wrapper that instantiates a tie-high and a tie-low cell and joins the bit's net
to one of them. The RTL takes the metal revision from the define
``CTB_METAL_REV`` (0 when it is not set), so that the RTL comparison of a later
metal revision compares against its own value. Both cells of each pair must
reach the layout. Synthesis keeps them (keep attributes on the instances). The
floorplan step removes dead logic and copies tie cells for each load before
its closing hook runs, so a hook at the start of the floorplan step sets
dont_touch on the sixteen cells and their nets, and the tie-fanout repair
passes over them. The scan stitch's removal of unused tie cells passes over
them by name. At the end of the stitch each pair is moved beside its bit's one
load and fixed, and the second revision moves each pair beside its load again
after its own global placement, since that placement moves the loads. Flipping
a bit then rewires only M1 to M3 and their vias. Checks after synthesis and
after routing fail when a bit's net has more than one load, when its pair is
far from the load, or when the net uses a layer above M3.

The register is an RTL change after RTL freeze. Its reason is a finding of
the review of release 1.3: software could read no revision. The testbench and
every released case stay locked. The bench already holds the twelve runs that
sign-off allows, so the read of ``REVISION`` goes into a case that carries the
released case ``ring_reset`` with the read added, written by the reference
model for three and four lanes and for each metal revision in use
(``ring_reset_rev0``, ``ring_reset_rev0_4lane`` and ``ring_reset_rev1``). The
new case takes ``ring_reset``'s run in the design files, and ``ring_reset``
still runs, unchanged, in CI.

20.3 Metal-only change stage
----------------------------

The stage starts from the released routed database of one configuration. The
database is not committed, so the stage rebuilds it from the release commit
in a checkout of its own under the build folder, which stays reachable after
the RTL moves on. The release records digests of the routed DEF (cells, their
places, fill) and of each GDS layer, and the stage refuses a start that differs
from them.

A committed change file names the spare cells and revision cells that the
change uses, the connections to break and to make, and the layers that the
change may route on. The stage then routes the way the sign-off notes give for
held masks. In a scratch session read from the DEF it makes the connections,
turns every other net into a special net whose shapes are special wires, and
routes only the changed nets within the allowed layers. It splices their
wiring into the patched DEF. It never removes fill, never legalizes again and
never moves a cell. The spliced DEF becomes the new database, from which the
flow's final steps write the GDS, the routed netlist and the parasitics.

The stage is judged by a sign-off configuration of its own. Its run is made
inside the release commit's checkout, from its root, so that the design file,
RTL, cases, constraints, limits and settings are the release's, and the
synthesized netlist is the checkout's at the new metal revision. Only the
change file and the stage's scripts come from the newer commit. A later metal
revision's case is written by the checkout's own reference model. Release
1.4's own trial starts from its source commit, whose digests the commit after
it records. The frozen check compares the result with the start: base layers
(the same cells in the same places, fill too), pins and outline kept, and M4
to M9 with vias V3 to V8 held, so a revision bump may route on M1 to M3 with
V1 and V2 only. A fault that moves one base-layer cell of the result must fail
that check.

Joining a spare flop to the tree is not a revision bump. The leaf nets run
mostly on M4 and above with stubs on M2 and M3, so a join may touch held
layers, and a new sink moves the arrival of every sink of its leaf, so hold
must be checked again at FF. In the first revision 442 of the 735 leaf nets
that clock flops lie behind the register clock gates, and at 50 of the 88
cluster centres the nearest sink is on such a gated leaf. A spare flop is
joined to a free leaf only, on average 8.9 um away (47.9 um at most). The
integration notes give these limits.

20.4 Trial and release
----------------------

The stage is tried on the first revision with the metal revision raised from
0 to 1. The trial changes one connection: bit 0's load moves from its revision
cell's tie-low net to its tie-high net, and the tie-low net loses its wiring.
The trial's sign-off run reads the RTL at metal revision 1 and the case
``ring_reset_rev1`` and must end in SIGNOFF PASS. ``make signoff`` builds the
trial and runs its sign-off with the four configurations. The trial's whole
run takes the slot that the grade's run frees, so ``make signoff`` grows from
87 to about 112 minutes, with at most two whole runs side by side. The trial
is not a release.

Every configuration is built again with its spares and the revision register
and meets every target of release 1.3. Setup at SS stays above the hold
recipe's margin of 60 ps, the hold buffers of each class stay within 10% of
release 1.3's, and power by part is set beside release 1.3's with the cause of
each difference. The expected changes are small: about 2.7% more standard-cell
area, the spares' leakage (about 1,700 cells of the smallest sizes, mostly
RVT), eight revision cells, and a 32-bit read path for one more address.

21. Metal revision 1
====================

``ERROR`` (0x08) holds each lane's sticky error bit, and only a core reset
clears it. A core reset also clears every count, empties the queues and
restarts the wavefront, so software cannot acknowledge a lane's error without
stopping the block. Metal revision 1 makes ``ERROR`` write-one-to-clear. It is
made as a metal-only change of release 1.4's first and second revisions from
their spare cells and released as 1.5. The grade and the four-lane derivative
stay at metal revision 0, and the four base layouts do not change.

21.1 Function
-------------

A write of 1 to bit l of ``ERROR`` requests that lane l's sticky bit be
cleared, and a bit written 0 is left alone, so the released cases that write 0
stay valid. ``ERROR_COUNT`` and ``CU_COUNT`` are not cleared. The request
travels with the configuration transfer.

* The ring node keeps one request bit a lane (``clear_request``) on a clock
  gate of its own, opened by a write to ``ERROR``, a capture or the ring reset.
  A write sets the bits written 1. The capture clears the bits, and a write in
  the capture cycle sets them again for the next transfer, so two writes
  before one transfer add up and no write is lost. A clear already pending
  and a second write in the capture cycle therefore clear the lane at two
  successive takes.
* The capture that takes the committed set also takes the request bits into a
  held copy on the held set's gated clock, with no reset, like the held set.
  The copy is stored inverted (``clear_keep``), since the spare flop's only
  output is inverted and then drives the clear term without an inverter.
* At the take, the core clears each sticky bit whose held request is set,
  unless a new error of that lane arrives in the same cycle, which wins. The
  take only clears once the core has made a take since its last reset (the
  existing flag ``taken``), so the first transfer after a core reset clears
  nothing: a request pending at the reset, or written before the first
  capture after it, is dropped, and an error raised after a core reset can't
  be cleared by a request made before it. Software sees an error only through
  a status copy of a later transfer, so it never loses a clear of an error
  that it has read.
* The status copy shows the cleared bit two transfers after the take, because
  the snapshot taken at the take still holds the old bit. From the write this
  is 18 to 25 ring cycles at the nominal clocks, the most for a write in the
  capture cycle. A clear also clears every error of its lane raised before its
  take, and a new error within the bound reads like the lag. The interface
  specification therefore gives the bound in ring cycles, and tells software
  to compare ``ERROR_COUNT`` before the write and after the bound.
* A ring reset clears the request bits that no capture has taken, so it drops
  a clear that software has written, and the interface specification's reset
  section says so. A request already in the held copy clears its bit at its
  take, or is overwritten by a new capture if the ring reset restarts the
  transfer.
* ``REVISION`` reads metal revision 1 of its base revision (0x00000301 at base
  revision 3).

21.2 Where it is made
---------------------

The requirements keep the frozen design's RTL and scripts as they are. The
RTL, reference model and case changes stand as one patch in ``eco/metal1/``
that make applies to a copy of the release 1.4 commit, and the main RTL does
not move. The copy's design file runs the new cases in place of the released
cases they carry, within the twelve runs, and CI runs the copy's bench beside
the released runs.

The metal-only stage of section 20.3 starts from each revision's release 1.4
routed layout, rebuilt from the release commit in a checkout of its own and
held to a record of its digests. Both records are taken anew from the release
1.4 commit itself. The first revision's digests must equal those of the trial's
record. The second revision has no record yet, so its record is taken from two
clean rebuilds of the release commit that agree with each other and reproduce
its committed views. The record names the flow settings and the work folder of
its revision, so that the stage runs its final report and GDS steps with the
second revision's settings. It also names the revision's chain file. The second
revision keeps the chains of the first revision's stitch before the clock tree,
so its chain file is the first revision's ``scan_chains.txt``, not the file
that the first revision's tree step writes.

A script chooses the spares from the routed DEF and writes each revision's
change file, which is committed with its generator. It reads a description of
the change that names signals by the pins that drive or load them, never by
the repair's net names, since those differ between the revisions. A clock leaf
is found by tracing the tree from a named point (the ring clock port, or the
held gate's output) through its buffers and taking the leaf nearest the new
flop, because the tree builder's leaf names recur in both revisions with
other flops. The script stops when a named
driver is missing from a start: the first revision's later repair removed 745
synthesized cells that the second revision keeps. It takes an existing net
wherever one already carries a term, places each new cell on the nearest free
spare of its function to the pins that it joins, and writes the spares used
with their cluster, function and distance. The ring chain's file is written
again with the six new flops. The stage routes only the changed nets on M1 to
M7 with every other net held, never removes fill and legalizes nothing. A
changed net is routed again in full, so a net that gains one load moves as a
whole. The ring reset term is taken from its synthesized inverter, with 42
loads in the first revision and 9 in the second, since its copies with fewer
loads are the repair's and differ between the revisions, and every endpoint
of a changed net is timed again at FF and SS in both modes.

21.3 Cells
----------

The change uses the nets below, which synthesis made and the repair steps kept
by their drivers in both revisions, with the data bits and the scan enable
named by the pins that they reach. Neither revision has a net for a write to
0x08, but the read decode already has an OR of the upper address bits and an
OR that is low only for a low nibble of 8, so the address 0x08 takes one gate.

==========================  ==========================================  ===========================
Term                        Existing net                                Driver in the netlist
==========================  ==========================================  ===========================
write strobe                write to this node                          4-input AND of the decode
address [7:4] not zero      upper address bits not all zero             4-input OR of the decode
address [3:0] not 8         low address bits other than 8               4-input OR of the decode
data bit l                  ``ring_in_data[l]``, buffered               input buffer
ring reset asserted         synchronized ring reset, inverted           reset bypass inverter
status gate enable          ring reset or capture                       OR of the status gate
take or core reset          enable of the snapshot and pending gates    AO21 of the handshake
taken                       the flag, inverted back from its output     inverter
sticky bit, inverted        output of each sticky flop                  scan flop
scan enable                 test enable of the ring clock gates         scan enable buffer
==========================  ==========================================  ===========================

The new logic, at three lanes, takes 21 spare cells.

==================  =====  ==============================================================
Function            Cells  Use
==================  =====  ==============================================================
NOR2                2      the address 0x08 from the two ORs; the write qualified by
                           the ring reset
NAND2               5      the write to 0x08, inverted; the request gate's enable; one
                           data term a lane
INV                 1      the status gate enable, inverted
OAI21               3      each request bit's next state
AO32                3      each sticky bit's feedback with the clear term
SDFH                6      three request bits, three held copies
ICG                 1      the request bits' clock gate
==================  =====  ==============================================================

The write inverted is ``NAND2(address 0x08, write strobe)``, and the write
qualified is ``NOR2(write inverted, ring reset asserted)``. Each request bit's
next state is ``OAI21(status enable, request inverted, NAND2(write qualified,
data bit))``, which holds the bit while neither a reset nor a capture comes and
sets it on a write. The request gate's enable is ``NAND2(status enable
inverted, write inverted)``, the status gate's enable or the write. Each held
copy's D pin takes its request flop's output, so the copy stores the request
inverted and its own output is the clear held. Each sticky bit's feedback pin
leaves the sticky flop's output for ``AO32(take or reset, taken, clear held,
sticky inverted, sticky inverted)``; under the core reset the existing gate
forces the bit to 0 whatever this term is. Hold on the new paths is repaired,
where the fast corner asks for it, with the spares' delay cells.

21.4 Clocks and scan
--------------------

The request gate's clock pin joins the nearest leaf of the ring clock that no
clock gate drives, and the three request flops hang on the new gate. The
gate's test enable joins the scan enable net, like that of every other clock
gate. Left on its tie, the gate would pass a shift edge only when the shifted
state or the ports happen to open it, and the ring chain would not shift.

The three held copies join the leaf below the held gate that is nearest to
each of them. The tree builder split the held set into three leaves
in the first revision and five in the second, under names that recur in both
with other flops. These leaves run on M2 to M5, one of the first revision's on
M1 to M3 only, and the stage routes a joined leaf again in full, so the change
is an all-metal change on M1 to M7, and hold is read again at FF for every
sink of those leaves. Insertion and skew over every sink must stay within
350 ps and 80 ps. The clock script measures the ring clock of the two metal
revisions as well as the core clock, since the request flops become the ring
clock's latest sinks.

All six new flops are ring-clock flops. They go on the ring chain only, and
never on a core chain: shift hold between the two clocks is not timed, since
the crossing constraints cut it, and no lockup latch sits there. The chains
are stitched leaf by leaf, so the three request flops go in as one run,
entered from a flop on the leaf that clocks their gate, and the held copies go
into the held set's run. A link is broken at the scan input of its downstream
flop, behind any hold buffer on it. Their scan enable pins take the scan
enable net of a nearby ring flop. The ring chain's file is written again for
each metal revision from the chain file of its start, the scan shift check
runs through every chain, and the shift hold of every changed link is read at
FF.

21.5 Sign-off
-------------

``signoff/ctb_metal1.toml`` and ``signoff/ctb_east_metal1.toml`` judge the
two metal revisions with the limits and goals of their base revisions. Each
runs from the root of the patched copy, so that its design file, RTL, cases
and settings are the release's with the patch, and its synthesized netlist is
the patched RTL at metal revision 1, against which the equivalence and the RTL
comparison prove the change. The ``[frozen]`` table keeps the base layers,
pins, pin order and outline of the start and holds M8, M9, V7 and V8. A base
cell moved by one site and a shape added on a held layer must each fail the
frozen check. Each metal revision's file lists its own three held copies, by
their spare names, under the held set's scheme with a reason of their own,
since they reach the sticky bits through the clear term that the take
enables and not through a clock gate. The names differ between the revisions
and match nothing in the base configurations, so these entries stay out of
the design file that all configurations share.

``make signoff`` builds the four base configurations as in release 1.4 and the
two metal revisions, and runs six whole sign-off runs with at most two side by
side. The trial leaves ``make signoff`` and keeps its record. The hand-off
views of both metal revisions are built and committed, and each LEF must equal
its base revision's.

21.6 Spare figures
------------------

A spare is free only while every input is still on its own cluster's tie nets,
so the spare figures, the cluster map, power by part and the SLVT share count
a used spare as logic. The figures of each metal revision give free spares,
whole clusters and the farthest site from a whole cluster, by function, and
the integration notes give the nearest free clock leaf of each cluster's
spare flops.

21.7 Estimates
--------------

The change adds about 21 cells to about 61,800, 6 flops to the ring domain and
about 30 changed nets. The ring domain's period of 10 ns leaves every new ring
path far from its setup limit. The core side adds one AO32 on each sticky
bit's feedback, about 20 ps on a path that is not near the critical ones.
Power rises by the six flops and one gate on the ring clock, well under
0.01 mW at 100 MHz. The stage should take a few minutes a revision, and each
whole sign-off run about 15 to 20 minutes.

22. Metal revision 1 of the grade and the four-lane derivative
==============================================================

Release 1.5 made ``ERROR`` write-one-to-clear in the first and second
revisions only. The 1 GHz grade, a drop-in replacement for the first revision,
and the four-lane derivative still read metal revision 0. Release 1.6 makes
the same change on both, as metal-only changes of their release 1.4 routed
layouts from their own spare cells, and signs them off beside the six
configurations of release 1.5, which do not change.

22.1 Function and numbering
---------------------------

The function is that of section 21.1, and the patch's RTL is release 1.5's
unchanged: it already follows ``LANES``, so at four lanes it gives four
request bits, four held copies and four clear terms, and ``ERROR`` bits 0 to
3. A metal revision number names one change of function, and the same change
takes the same number in every configuration, so both new metal revisions
read ``REVISION`` as metal revision 1 of their base revision (0x00000301 at
base revision 3). The interface specification's rule on
numbering (section 7.2) is restated so before any change file is written: a
different change takes the next number that no configuration of the same base
revision has used, whatever its ID, so the next one is metal revision 2
wherever it is made first, and no number can name two changes.

22.2 Model, cases and bench
---------------------------

The patch gains a four-lane form, and leaves every file of the three-lane copy
as release 1.5 made it; ``make`` compares their digests with a list committed
beside the patch (``eco/metal1/copy_3lane.sha256``), written once from the
copy of release 1.5.

* The generator writes ``errors_clear_4lane``: the four-lane errors case's
  script with clears added (bits written 1 and 0, a clear while errors keep
  coming, reads until the bit clears, lane 3 included), a core reset and a
  ring reset while a clear is pending. Each sweep over the phases of a
  transfer clears lane l at phase (start + l) mod 8, so lane 3 is cleared at
  phases 4 and 0 and the two sweeps cover all eight, and the ring reset
  stretch leaves the last two lanes' clears pending, lane 3 among them. At
  three lanes both rules give release 1.5's case byte for byte. The generator
  also writes ``ring_reset_rev1_4lane``, the four-lane revision case at metal
  revision 1.
* ``designs/ctb_4lane_metal1.json`` in the copy is the four-lane design file
  at metal revision 1; the two cases take the runs of ``errors_4lane`` and
  ``ring_reset_rev0_4lane``, so it keeps twelve runs.
* Every released four-lane case runs at metal revision 1 and passes, or fails
  with exactly its listed difference (``ring_reset_rev0_4lane`` reads metal
  revision 1).
* Mutants of the change are run at four lanes as well: the 15 of release 1.5,
  and mutants on lane 3 (its request bit, its held copy, its clear term).
* Two mutants that no case of release 1.5 kills join the set: the clear term
  without ``taken``, and a clear that wins over a new error in the take
  cycle. A unit bench of the core's error register in the copy
  (``ctb_cfg_sync``), which drives the handshake, the held requests and the
  error counts directly, kills them, or a survivor is listed.
* A case at metal revision 0, ``errors_write_rev0``, carries the errors
  case's script with ones written to ``ERROR`` and reads it back unchanged.
  It runs in CI on the main RTL, beside ``ring_reset_rev1``.
* CI runs the two new four-lane cases at metal revision 1 and the check that
  the committed cases equal the generator's. The twelve four-lane runs of the
  metal revision's design file and the released four-lane cases at metal
  revision 1 go to ``make signoff``. CI runs its independent steps side by
  side, within the machine's cores, to come back to about 20 minutes without
  dropping a check.

22.3 The stage for every configuration
--------------------------------------

The stage of section 21.2 knew two flows, ``first`` and ``second``. A record
now names one of four: ``first``, ``second``, ``1ghz`` and ``4lane``, each
with its make arguments (``GRADE=1ghz``, ``GRADE=4lane``), target and work
folder (``build/flow``, ``build/east``, ``build/1ghz``, ``build/4lane``).
The record script refuses a record whose flow, make arguments and routed DEF
folder do not belong together, and the release checkout's flow call refuses
a flow that the make arguments do not select. The stage passes the record's
make arguments to every call in the checkout, so that its final report and
GDS steps run with the configuration's settings, constraints and work folder,
and its result folder is ``results/asap7/ctb/eco_metal1`` under that work
folder, apart from the first and second revisions' results.

The patched copy synthesizes each metal revision with its base
configuration's settings: the grade with ``GRADE=1ghz`` (its period and
constraints) into ``build/synth_1ghz_metal1``, the derivative with
``GRADE=4lane`` and the four-lane metal revision's design file into
``build/synth_4lane_metal1``.

Each start is its release 1.4 layout rebuilt from the release commit in the
checkout that the first and second revisions use. Each record
(``flow/eco/release_1.4_1ghz.toml`` and ``release_1.4_4lane.toml``) is taken
from two clean rebuilds of that commit, at four threads like the stage, that
agree with each other and whose views equal the views committed at the
release.

Release 1.5's two metal revisions are recorded the same way from a rebuild
of the release 1.5 commit (``flow/eco/release_1.5_first.toml`` and
``release_1.5_second.toml``: cells, places and fill of the routed DEF, and
every GDS layer), before any stage script changes, and ``make signoff``
checks both results against them. A wire added to one of them fails that
check.

22.4 Change files
-----------------

The grade and the derivative were synthesized and repaired on their own, so
their instance and net names differ from the first revision's. Each gets a
description of its own (``eco/metal1/logic_1ghz.txt`` and
``logic_4lane.txt``) naming the same terms by the drivers and loads of its own
routed netlist, and ``scripts/eco_spares.py`` writes the change files
``eco/metal1/1ghz.txt`` and ``4lane.txt`` from them, as it wrote release
1.5's. Existing nets carry every term that they can: the write strobe, the
read decode's two ORs, the status gate's enable, the take or reset, the
taken flag, the sticky flops' outputs, the data input buffers and the scan
enable. The two netlists differ from the first revision's in two places,
found by comparing the Boolean function of every net's cone with the first
revision's terms. Neither has the read decode's OR of a low nibble other
than 8, but each has an OR that is low only for address 0x08
(``u_ring_node._0717_`` in the grade, ``_0851_`` in the derivative), so the
address takes an INV in place of the NOR2. In the derivative each sticky
bit's hold term is a NOR2 of its flop and the core reset that also feeds the
status snapshot, which must still see the bit at the take, so the clear
cannot join that gate. Each lane takes one more NOR2, of its clear term and
the core reset, into the sticky bit's AO221 alone. The grade takes 21 spares
(two INV, one NOR2, five NAND2, three OAI21, three AO32, six SDFH, one ICG)
and the derivative 30 (two INV, five NOR2, six NAND2, four OAI21, four AO32,
eight SDFH, one ICG). A clock leaf that drives only clock gates has no flop
for a scan run to enter from, so the generator takes the nearest leaf that
clocks a flop; release 1.5's change files come out of it unchanged.

The new flops go on the ring chain only, as two runs each after a flop of its
own leaf (the request bits after the flop nearest the request gate on its
ring leaf, the held copies in the held set's run), and each metal revision's
ring chain file is written again. Each changed link's shift hold is read at
FF. As in section 21.3, a spare delay cell goes in only where a new link or
path fails hold at FF; a link that passes below the flow's hold aim of 18 ps
is listed with its slack, since the aim covers the estimate of the flow's
wires, and these links are timed on extracted parasitics. Only the changed nets are routed, on M1 to M7, with every other net
held; fill is never removed and nothing is legalized again.

22.5 Sign-off
-------------

``signoff/ctb_1ghz_metal1.toml`` and ``signoff/ctb_4lane_metal1.toml`` take
the limits and goals of their base configurations and run from the root of
the patched copy. Each has a ``[frozen]`` table against its release 1.4
start (base layers, pins, pin order and outline kept; M8, M9, V7 and V8
held), its own held copies under the held set's crossing scheme, and the
moved-cell and held-layer faults. The grade's pins are compared with release
1.1's, the derivative's with its committed pin table. The change's path
timing reads each configuration's own functional constraints, so the grade's
new core paths are timed at 1.000 ns, and its figures at the sticky
endpoints are compared with the whole run's. It reports paths through the
used spares and into the new flops only. The changed nets' other loads, the
gating checks of the snapshot and pending gates among them, are timed by the
whole run, which covers every endpoint.

``make signoff`` builds the four base configurations and both release 1.5
metal revisions as released, holds them to their records, builds the two new
metal revisions and runs eight whole sign-off runs, at most two side by side
and never two four-lane runs together. The hand-off views of both new metal
revisions are built, committed under ``views/1ghz_metal1`` and
``views/4lane_metal1``, and each LEF must equal its base configuration's.

22.6 Estimates
--------------

================================  ===================  ===================
Figure                            Grade, m1            Four lanes, m1
================================  ===================  ===================
Spares used                       21                   30
New ring-clock flops              6                    8
Ring chain                        release 1.4's + 6    release 1.4's + 8
Period of the new core paths      1.000 ns             1.176 ns
Crossing bound of held copies     1.176 ns             1.176 ns
Worst setup of new core paths SS  about +700 ps        about +880 ps
Changed nets                      about 50             about 60
================================  ===================  ===================

The stage should take about two minutes a configuration. A whole sign-off run
took 35 to 46 minutes inside ``make signoff`` of release 1.5 (run r20), on
five cores beside another run, and 15 to 20 minutes alone on 14 cores, so
``make signoff`` should take about 175 minutes with eight runs. The spare
counts above are the generator's from the two netlists, against the plan's
estimate of 26 at four lanes.


23. Base revision 2
===================

Base revision 2 repairs three faults shared by every configuration of base
revision 1 and rebuilds every layout from the repaired RTL. The floorplan,
pins, constraints, flow settings and spare-cell grid are unchanged, so the
outlines, pins and abstracts stay those of release 1.4. ``REVISION`` reads
base revision 2, and metal revision 1 (``ERROR`` write-one-to-clear) is made
again as a metal-only change of the new layouts.

23.1 Set hand-over
------------------

The lane of row 0 of a picture used to take the pending set when the
scoreboard granted it the row, which it does as soon as the lane's previous
row has drained, long before the picture's records may come. The walker of
row 0 now waits in SETUP for its first record and takes the pending set then
(the scoreboard shows an unsettled row the pending set), and the scoreboard
grants a lane its next row only after the predecessor's row has taken its
set, since the lane copies that set and the last-row flag. Section 8 gives
the hand-over, and section 8 of the interface specification the commit that
a picture takes as the sender sees it. The first record of row 0 costs one
cycle more when the lane waits for it, which the latency margin holds (10
cycles, 8 measured).

23.2 Rows above
---------------

A lane whose predecessor had completed its row was allowed every column, so
row 0 of a picture after a narrow, short picture could pass a wider row of an
earlier picture that still had columns to read. The count of allowed columns
now comes from the nearest row above that a lane still holds and has not
completed, looking back from the predecessor to the lane next in turn (rule 2
of the interface specification, section 6.3). It costs a priority chain of
LANES - 1 counts a lane and no throughput, since within a picture the nearest
row that has not completed is the row above.

23.3 Status snapshot
--------------------

The core's copy of its counters for the ring side was loaded at a take and
while the core reset was asserted. A reset could therefore change it while the
ring side was capturing a request that the reset had cut short. It is now
loaded only at a take, after the ring side has captured, so it is settled
whenever the ring side can sample it, as the crossing's written reason
states. The counters read on the ring side keep their values from before a
core reset until the second transfer after it.

23.4 Timing models
------------------

``cu_ready`` and ``bin_valid`` fall with ``rst_n``, and ``ring_in_ready`` and
``ring_out_valid`` with ``ring_rst_n``, through each synchronizer's
asynchronous clear. The models carry these paths as reset arcs, taken from a
second model written with preset and clear arcs turned on, and the views check
compares them with flat timing (integration notes, section 2.2).

23.5 Revision bit nets
----------------------

Each ``REVISION`` bit net must lie on M1 to M3 so that a metal revision can
move the bit there alone (section 20). The global route guides of these short
nets hold M1 to M3, but the detailed router can still jog one onto M4 where M2
is taken, as it did in the 1 GHz grade. A step after detailed routing finds
every bit net above M3, closes M4 and V3 over its cells with a blockage,
routes it again and lifts the blockage. The whole session cannot be limited
to M3, since the macro pins sit on M4, and the router moves the few nets
whose M4 or V3 shapes lie in the closed box. The step fails on a router marker
or on a bit net still above M3.

23.6 Metal revision 1 of base revision 2
----------------------------------------

Metal revision 1 is made again on the four layouts of base revision 2 with
the function of sections 21 and 22. The starts are rebuilt from the commit of
those layouts (f44e8c1) and held to new records, and the patch follows that
commit. Each netlist's description names its own terms, found again by the
Boolean function of each net's cone over flops and ports, since synthesis
names nets anew with every RTL change. Two terms change form: the ring reset
that drops a write is the ring reset synchronizer's inverted output, and in
the derivative the sticky bit's true value, which feeds both its feedback and
the snapshot, is replaced at the feedback input alone by an inverter of the
clear term. The metal-only stage applies the rule of section 23.5 to a bit
net that the change rewires: the routing session routes such a net again
under a blockage on M4 and V3 over its cells, where every other net is held
metal, so the markers between held nets and the blockage are counted apart
and any other marker fails. Each result is recorded with its wiring, so that
a rebuild from the committed change files must reproduce it.

24. Base revision 3
===================

Base revision 3 repairs one more fault of the set hand-over, shared by every
configuration of base revision 2, and rebuilds every layout from the repaired
RTL with unchanged floorplan, pins, constraints, flow settings and spare-cell
grid. ``REVISION`` reads base revision 3, and metal revision 1 is made again
as a metal-only change of the new layouts.

24.1 Discarded records
----------------------

After an error the lane discards records up to the next record with
``ctu_start`` at 1 (interface specification, section 3.3). The walker pops
such a record in any phase, so a lane that waits in SETUP for the first record
of row 0 of the next picture can meet records of the CTU before. The row
settles and SETUP ends only at a record that the walker does not drop, so the
row takes the pending set at the picture's own first record. The scoreboard
takes the set from the same strobe, and no other logic decides which record
is a picture's first.

24.2 Metal revision 1 of base revision 3
----------------------------------------

Metal revision 1 is made on the four layouts of base revision 3 as in section
23.6. The starts are rebuilt from the commit of those layouts (230b37b) and
held to new records, and the patch follows that commit. The terms of each
description are found again in the new routed netlists by the signature of
each net over flops, clock gates, macros and ports under random values
(``scripts/eco_cones.py``). In the grade the address decode is one OR, as in
the first revision, and the taken term has three drivers of one function.
In the derivative the ring data inputs of lanes 1 and 2 reach their request
flops, which are clocked behind the change's gate, through a spare delay cell
each, since their hold at FF was -5.0 and -0.1 ps without it. The files of
base revision 2's metal revision stay in the tree under their
own names.
