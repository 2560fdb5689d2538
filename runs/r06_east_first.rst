.. ============================================================================
.. r06_east_first.rst  -  first builds of the second revision
.. ============================================================================

===========================================
Run r06: first builds of the second revision
===========================================

1. Run
======

The second revision starts from the first revision's database after scan
stitching and global placement (3_3_place_gp). ``flow/scripts/east_outline.tcl``
moves the die's east edge from 185.76 to 174.61 um and lays rows, tracks, taps
and the grid again for the core of 170.26 x 129.60 um. It then moves the 147
east pins onto the new edge at their heights and places every cell again. The
flow's later stages follow with the first revision's settings. Each build from
the start database to GDS took about 3 minutes on 8 threads. All builds ran on
the sources of commit ee79ba7 and its working changes in a separate build
folder.

Three faults were found and fixed before the sign-off run:

* The first outline script made the tracks with the tool's defaults instead
  of the platform's track file. The east pins then landed 9 nm off their
  heights, and the script's own check stopped the build. The script now reads
  the platform's tracks, as the flow's floorplan does.
* The old grid's M9 supply pins stayed behind when the straps were removed,
  two of them beyond the new east edge. The final report stopped on a VDD
  shape that was not connected to the rest of the net. The script now removes the supply
  pins with the straps.
* Timing repair after the tree rebuilt 436 cones of logic and swapped pins
  on 8 cells. A frozen netlist allows sizing and buffering alone, so the
  start now stores the setting that keeps logic, tie cells and registers as
  they are. The repairs after that only sized cells and added or removed
  buffers.

2. Congestion and the M7 straps
===============================

The global route of the narrower core was read before detailed routing. Its
first routes overflowed 5,568 tracks on 2,751 edges, fewer than the first
revision's 7,139 on 2,900, and two extra iterations left no overflow. The
tightest area was at (137.9, 25.1) um, between the south banks, at 99% of
what the detailed router can fill, and no area of the die was above 100%.
Signals used 4.7% of M7, where the grid's strap pairs every 1.8 um stand, and
at most 27% of any layer. The straps therefore stay as they are, and the IR
drop keeps the first revision's margin (VSS 1.39% against the 1.5% share).

3. Results
==========

The whole sign-off run of ``signoff/ctb_east.toml`` on this build judged
every check but two as passing, frozen netlist and pin order included. The
design check failed because the testbench then counted the bank accesses
through a probe bound into the macro, which reaches inside the design. The
count moved into the macro model, and design and bench passed after that.
The mutants check stopped once on a file that the command itself was still
writing ("Text file busy"), while another sign-off run was working on the
machine. The slack at each corner is listed below, in ps (both modes).

======  ==========  ==========  ===========
Corner  Setup func  Hold        Setup shift
======  ==========  ==========  ===========
SS      +80.7       +28.7       +794.4
TT      +239.5      +16.4       +921.1
FF      +327.8      +7.7        +989.5
======  ==========  ==========  ===========

The other figures are listed below, beside those of the first revision (r05).

==========================================  ===============  ===============
Figure                                      r05 (first)      r06 (second)
==========================================  ===============  ===============
Die                                         185.76 x 133.92  174.61 x 133.92
Utilization, placed and final (own script)  49.5%, 51.3%     52.8%, 55.0%
Clock insertion at SS, every sink           271.4 ps         276.3 ps
Clock skew at SS, TT, FF, every sink        39.4, 30.1,      39.1, 29.4,
                                            27.3 ps          24.2 ps
Cells added, removed, resized (frozen)                       6,296, 1,661,
                                                             3,241
IR drop on VSS (goal 1.5%)                  1.38%            1.39%
Power on the workload                       61.3 mW          61.3 mW
Router markers, DRC violations              0, 0             0, 0
==========================================  ===============  ===============

The clock and reset pins keep their coordinates, so ``clk`` enters 5.4 um east
of the new south edge's centre. The trunk climbs from there as before, and the
latest sinks are still the north-west queue's clock pins. Insertion grew by
4.9 ps at SS and skew was unchanged. Hold at FF fell from +12.2 to +7.7 ps,
since the flow aims at 15 ps on estimated wires. The scan chains of the routed
netlist flush in simulation (17 chains, 2,848 shift cycles), and the views of
the second revision agree with its flat timing within 0.9 ps.

4. Not checked
==============

The build of this run is not the one that was signed off. It preceded the
flow's higher hold aim (r07). Timing and IR drop through the SRAMs rest on
their typical-only views and are estimates.
