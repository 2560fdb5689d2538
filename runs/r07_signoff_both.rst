.. ============================================================================
.. r07_signoff_both.rst  -  make signoff of both revisions from a clean clone
.. ============================================================================

=============================================
Run r07: sign-off of both revisions, recorded
=============================================

1. Run
======

r07 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
8957ec3, with an empty build folder. The flow now aims at 25 ps of hold, up
from 15 ps in r05 and r06. Every step passed::

    pass  build_first  236 s        pass  build_east   149 s
    pass  clock_first   16 s        pass  clock_east    18 s
    pass  layout_first  11 s        pass  layout_east   13 s
    pass  scan_first    31 s        pass  scan_east     31 s
    pass  reset_xcheck   0 s        pass  pins           3 s
    pass  views_first   56 s        pass  views_east    65 s
    pass  signoff_first 1292 s      pass  signoff_east 1776 s

    14 passed, 0 failed             (61.6 minutes)

The two sign-off runs wrote runs/signoff.csv and ended::

    SIGNOFF PASS ctb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ctb_east: 31 passed; not applicable: antenna, levels, record

The first revision's run passed its outline goal (24,877 um2), and the second
revision's its own (23,384 um2), the frozen netlist and pin order (0 changes
in logic and in pin order), the moved-pin fault and the rebuilt views. The
same sources had been built before in another folder, with the same figures
in both whole runs, so the build repeats exactly. The sign-off runs shared
the machine with a CI run and a release run, which explains their times.

2. Results
==========

The slack at each corner is listed below, in ps. The scan shift mode has the
same hold slack as the functional mode in both revisions.

======  =================  =================  =================  =================
Corner  First, setup       First, hold        Second, setup      Second, hold
======  =================  =================  =================  =================
SS      +51.8              +49.0              +59.9              +32.7
TT      +263.8             +31.8              +247.0             +24.5
FF      +342.5             +20.0              +331.4             +15.8
======  =================  =================  =================  =================

The other figures are listed below.

==========================================  ===============  ===============
Figure                                      First            Second
==========================================  ===============  ===============
Utilization, placed and final (own script)  49.5%, 52.8%     52.8%, 56.2%
Placed cells, SLVT share                    59,442, 2.5%     59,414, 3.6%
Clock insertion at SS, TT, FF, every sink   271.1, 198.8,    276.8, 203.2,
                                            158.2 ps         161.4 ps
Clock skew at SS, TT, FF, every sink        39.6, 30.4,      39.5, 30.0,
                                            27.6 ps          24.7 ps
Clock slew at TT, worst register            25.2 ps          23.5 ps
IR drop VDD, VSS (goal 1.5%)                1.12%, 1.38%     1.15%, 1.39%
Power on the workload                       61.3 mW          61.4 mW
Cells added, removed, resized (frozen)                       9,972, 1,661,
                                                             3,142
Router markers, DRC violations              0, 0             0, 0
Mutants, control mutants                    93.3%, 90%       93.3%, 90%
==========================================  ===============  ===============

Against r05, the higher hold aim raised hold at FF from +12.2 to +20.0 ps in
the first revision, and from +7.7 ps (r06) to +15.8 ps in the second. It added
about 3,800 hold buffers to each, and the setup slack at SS fell from +106.0
to +51.8 ps in the first revision. The cells added in the second revision are
clock, repair and hold buffers, since the start database holds none of the
first revision's.

3. Views against flat timing
============================

Each revision's models were compared with flat timing of its routed block on
16 port arcs at SS and at FF (setup and hold at ``cu_valid[0]``,
``cu_data[0]`` and ``ring_in_data[0]``, clock-to-output at ``bin_valid[0]``
and ``ring_out_valid``). The largest differences are listed below, in ps; the
limit is 3 ps. The first revision's figures are listed arc by arc in the
integration notes, section 2.5.

=========  =============================  =============================
Revision   Largest difference at SS       Largest difference at FF
=========  =============================  =============================
First      +1.06 (bin_valid[0], fall)     +0.50 (bin_valid[0], fall)
Second     +0.57 (bin_valid[0], fall)     +0.32 (bin_valid[0], rise)
=========  =============================  =============================

The resolved constraints read back at FF with hold WNS 21.9 ps (first) and
17.9 ps (second), from the flow's own extraction.

4. Not checked
==============

Timing, power and IR drop through the SRAMs rest on their typical-only views
and are estimates. The models leave out the crossing bounds between the two
clocks, and shift mode has no model.
