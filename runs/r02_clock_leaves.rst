.. ============================================================================
.. r02_clock_leaves.rst  -  SRAM clock pins on register leaves, M8 and M9 spacing
.. ============================================================================

===========================================
Run r02: SRAM clock leaves and M8/M9 spacing
===========================================

1. Change
=========

Two faults of r01 were mended and the flow run again from the floorplan:

* The SRAM clock pins are joined after the tree to the nearest net that drives
  register clock pins. Nets that drive clock gates alone no longer count as
  leaves.
* The M8 and M9 straps keep 1.0 um between VDD and VSS, which straps of 1.6 um
  need over a long parallel run.

Sign-off was run on slack, electrical and clocks only.

2. Results
==========

The router closed with no violation. Hold now passes at every corner, and the
SRAM clock pins arrive with the registers, as the table shows.

================================  ===============  ===============
Figure                            r01              r02
================================  ===============  ===============
Router violations                 29               0
Setup slack, SS (ps)              +79.8            +130.4
Hold slack, worst corner (ps)     -23.1 (FF)       +12.3 (FF)
Hold endpoints failing            25               0
SRAM clock pins at SS (ps)        163 to 273       250 to 292
Insertion at SS, every sink (ps)  311              292
Skew at SS, every sink (ps)       148              65
Clock slew at TT (ps)             104.7            105.0
================================  ===============  ===============

The clock slew did not move::

    fail slew/func/TT: 105.02 ps (at most 60),
         gen_lane[1].u_lane.u_context.drain_detail[4]$_DFFE_PP_/CLK; 128 of 10999 pins over

The slew comes from leaf buffers that drive 30 and more registers. One BUFx8
leaf drives 33 clock pins and 70 fF after routing, with 88 ps at the pins,
where the tree builder's own estimate had given at most 45 ps. The leaf
clusters of up to 64 sinks are too large for the routed wire.

3. Not checked
==============

IR drop, crossings and the function checks were not run on this layout. The
grid's IR drop was estimated with sign-off's own solver on this placement
and led to the grid of r03.
