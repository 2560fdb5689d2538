.. ============================================================================
.. r04_clock_slew.rst  -  clock slew at the registers
.. ============================================================================

=================================
Run r04: clock slew at registers
=================================

1. Cause
========

Sign-off read 93 to 105 ps of clock slew at TT on up to 201 register pins in
r01 to r03, against 60 ps. Two causes were found on the routed r02 layout.

* The SRAM clock pins are 25 fF each, and the two pins of a queue hung on one
  leaf net with 20 registers. That leaf carried 72 fF, and its registers saw
  92 ps::

      Net clknet_leaf_65_clk
       Pin capacitance: 57.1-59.6
       Wire capacitance: 12.7
       gen_lane[1].u_lane.u_queue.u_sram.u_macro/rclk input (fakeregfile_128x64) 25.0
       gen_lane[1].u_lane.u_queue.u_sram.u_macro/wclk input (fakeregfile_128x64) 25.0

* Other leaves drove up to 64 sinks. The tree builder estimated at most 45 ps
  at the registers, and a BUFx8 leaf with 33 sinks and 70 fF gave 88 ps after
  routing.

2. Fix
======

After the tree, each SRAM now gets a copy of the driver of the leaf nearest
to its clock pins, fed from that driver's input and placed beside the pins,
so the SRAM keeps the leaf's arrival without loading it. The tree builder
aims at 35 ps at the registers with at most 20 sinks a leaf. The tree grew
from 389 to 647 buffers on clk.

3. Results
==========

The figures below come from the project's clock script on the routed
layout, with extracted wires and the SDC's derates, and from a timing run of
the routed layout at TT for the slew.

=====================================  ==========  ==========
Figure                                 r03         r04
=====================================  ==========  ==========
Clock pins over 60 ps at TT            220         0
Insertion at SS, every sink (ps)       292.5       269.0
Skew at SS, every sink (ps)            58.9        41.2
Insertion at TT (ps)                   218.4       197.5
Skew at TT (ps)                        46.1        30.6
Insertion at FF (ps)                   180.2       157.1
Skew at FF (ps)                        42.9        24.8
SRAM clock pins at SS (ps)             272 to 293  249 to 269
=====================================  ==========  ==========

The netlist of this run also carries the reset synchronizer's test bypass as
a kit AO22 cell (47,841 cells), which removes the consensus term that failed
the reset crossing in r01 and r03. Sign-off was not run on r04 itself. It
was run on r05, which adds only M7 straps.
