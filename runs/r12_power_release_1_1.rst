.. ============================================================================
.. r12_power_release_1_1.rst  -  power of release 1.1 by part
.. ============================================================================

=============================================
Run r12: power of release 1.1 by part
=============================================

1. Run
======

r12 takes apart the power that the whole sign-off runs of run r11 found for
release 1.1 (commit ce16843), in the first revision, the second revision and
the 1 GHz grade. No flow or sign-off step was run again. The sign-off computes
power at TT on the workload run (``test=workload``), with the activity of a
simulation without cell delays. Each configuration was read by
``scripts/power_parts.py`` from the build folder of run r11, for example::

    scripts/power_parts.py build/signoff/first --config first \
        --netlist build/flow/results/asap7/ctb/base/6_final.v \
        --limits signoff/ctb_common.limits.toml \
        --liberty $ASAP7/lib/NLDM/fakeram7_256x32.lib \
        --liberty $ASAP7/lib/NLDM/fakeregfile_128x64.lib --csv power_r11.csv

``$ASAP7`` is the kit's platform folder. The second revision takes ``build/east/results`` and the grade takes
``build/1ghz/results`` with ``signoff/ctb_1ghz.limits.toml``. All three runs
passed, and ``power_r11.csv`` holds their figures as config, part and mW. The
script fails on a missing file, an unparsed line of any input, or a power
table that does not hold exactly the netlist's instances. A copy of the first
revision's ``instances.tsv`` cut off inside a line stopped it::

    FAIL: bad/first/power/instances.tsv:83726: unparsed line 'gen_lane[0].u_lane.u_context._12192_  INVx1_ASAP7_75t_R  6.505057603689579e-10  8.9'
    power parts of first: FAIL

2. Sign-off figures
===================

The power figures of each ``report.json`` (``checks.power.figures``) are
listed below, in mW.

==========================  =======  =======  =======
Figure                      First    Second   Grade
==========================  =======  =======  =======
``power_mw``                61.303   61.396   68.577
``internal_power_mw``       39.134   39.202   45.906
``switching_power_mw``      3.319    3.327    3.820
``leakage_power_mw``        1.450    1.467    1.451
``clock_power_mw``          2.890    2.916    3.379
``sequential_power_mw``     5.483    5.512    6.430
``combinational_power_mw``  2.051    2.089    2.246
``macro_power_mw``          50.879   50.879   56.522
``pad_power_mw``            0.000    0.000    0.000
==========================  =======  =======  =======

Internal, switching and leakage power add up to the sum of ``instances.tsv``
alone. The five groups (clock, sequential, combinational, macro and pad) add
up to ``power_mw``, because ``macro_power_mw`` also holds the fixed macro
power of the limits (1.5 mW for each 256x32 bank and 1.8 mW for each 128x64
queue, 17.4 mW for the 11 macros).

3. Parts
========

Each instance of ``instances.tsv`` was put in one part, in this order:

* SRAM macros, by cell.
* Clock tree: every buffer, inverter and ICG reached from the ``clk`` and
  ``ring_clk`` ports through its clock input in the final netlist. This finds
  the tree's ``clkbuf_*`` buffers, the 47 ICGs and the 11
  ``sram_clock_buffer_*`` cells, and no inverter. Beyond the tree, the clocks
  reach only register and macro clock pins.
* Hold buffers: instances named ``hold<N>``, the name that hold repair gives
  its buffers (run r09, section 3). They are BUFx2 and BUFx4 cells in the
  revisions, and mostly HB1 to HB4 cells in the grade. The grade's other 561
  HB cells are port and repair buffers (``input*``, ``output*``,
  ``rebuffer*``), which stay in the rest of the logic and draw 0.053 mW.
* Registers: DFF* and SDF* cells (10,995 SDFH and 4 DFFASRHQN).
* The rest of the logic.

Fillers, decaps and taps draw 0.000 mW. The parts are listed below, in mW and
as a share of ``power_mw`` in percent.

==============================================  ======  ======  ======  ======  ======  ======
Part                                            First   Share   Second  Share   Grade   Share
==============================================  ======  ======  ======  ======  ======  ======
``gen_lane[0].u_lane.u_queue.u_sram.u_macro``   4.714   7.69    4.714   7.68    5.521   8.05
``gen_lane[1].u_lane.u_queue.u_sram.u_macro``   4.715   7.69    4.715   7.68    5.523   8.05
``gen_lane[2].u_lane.u_queue.u_sram.u_macro``   4.716   7.69    4.715   7.68    5.522   8.05
``u_line_buffer.gen_bank[0].u_sram.u_macro``    2.417   3.94    2.417   3.94    2.820   4.11
``u_line_buffer.gen_bank[1].u_sram.u_macro``    2.417   3.94    2.417   3.94    2.820   4.11
``u_line_buffer.gen_bank[2].u_sram.u_macro``    2.417   3.94    2.417   3.94    2.820   4.11
``u_line_buffer.gen_bank[3].u_sram.u_macro``    2.417   3.94    2.417   3.94    2.820   4.11
``u_line_buffer.gen_bank[4].u_sram.u_macro``    2.417   3.94    2.417   3.94    2.819   4.11
``u_line_buffer.gen_bank[5].u_sram.u_macro``    2.417   3.94    2.417   3.94    2.819   4.11
``u_line_buffer.gen_bank[6].u_sram.u_macro``    2.417   3.94    2.417   3.94    2.819   4.11
``u_line_buffer.gen_bank[7].u_sram.u_macro``    2.417   3.94    2.417   3.94    2.819   4.11
Clock buffers (685, 716, 789)                   2.659   4.34    2.682   4.37    3.116   4.54
Clock gates ICG* (47)                           0.044   0.07    0.044   0.07    0.052   0.08
SRAM clock buffers (11)                         0.186   0.30    0.190   0.31    0.211   0.31
Hold buffers (7,770, 7,522, 3,199)              0.129   0.21    0.127   0.21    0.048   0.07
Registers (10,999)                              5.483   8.94    5.512   8.98    6.430   9.38
Rest of the logic                               1.923   3.14    1.962   3.20    2.198   3.20
Sum of ``instances.tsv``                        43.903  71.62   43.996  71.66   51.177  74.63
Fixed macro power of the limits                 17.400  28.38   17.400  28.34   17.400  25.37
==============================================  ======  ======  ======  ======  ======  ======

The eight banks differ by less than 1 uW. The sum of the table and the fixed
macro power equals ``power_mw`` to within 0.1 uW in all three configurations.
The clock tree (2.890, 2.916 and 3.379 mW) equals ``clock_power_mw``, the
registers equal ``sequential_power_mw``, and the hold buffers and the rest of
the logic together equal ``combinational_power_mw``.

The 11 macros draw 33.479 mW in the table of each revision and 39.122 mW in
the grade's. ``macro_power_mw`` is 17.400 mW higher than that in every
configuration, exactly the fixed macro power. Of the table's macro figure,
32.058 mW (37.700 mW in the grade) is internal power, 1.418 mW is leakage
(128.9 uW a macro) and 0.003 mW (0.004 mW) is switching. With the fixed
power, the macros make 83.0% of the first revision's power and 82.4% of the
grade's.

4. SRAM accesses
================

The activity file gives the toggle rate and duty of every pin by instance and
pin name. The net on each macro pin was taken from the final netlist, and the
macro pin's entry matched that of the net's driver in every case. The
line-buffer enables ``ce_in`` and ``we_in`` come from registers through one to
six buffers and inverters. The queue enables ``ren_in`` and ``wen_in`` are
decoded by logic from 38 and 39 registers on ``clk``, with no port in their
fan-in. In a simulation without cell delays every one of them changes
only at a ``clk`` edge, so its duty is the fraction of cycles in which it is
asserted. A bank reads when ``ce_in`` is asserted and ``we_in`` is not, so its
reads are the duty of ``ce_in`` less that of ``we_in``. The duties of the
eight banks, times the cycles of the workload run, give 4,183 writes and
2,480 reads, which is exactly the testbench's own count in all three
configurations.

Accesses per cycle are listed below. The second revision agrees with the
first to every digit shown.

=============================================  ======  ======  ======  ======
Macro                                          First   First   Grade   Grade
                                               reads   writes  reads   writes
=============================================  ======  ======  ======  ======
``gen_lane[0].u_lane.u_queue.u_sram.u_macro``  0.3388  0.3388  0.3367  0.3367
``gen_lane[1].u_lane.u_queue.u_sram.u_macro``  0.3594  0.3594  0.3572  0.3572
``gen_lane[2].u_lane.u_queue.u_sram.u_macro``  0.3714  0.3714  0.3691  0.3691
``u_line_buffer.gen_bank[0].u_sram.u_macro``   0.0164  0.0264  0.0163  0.0262
``u_line_buffer.gen_bank[1].u_sram.u_macro``   0.0175  0.0290  0.0174  0.0288
``u_line_buffer.gen_bank[2].u_sram.u_macro``   0.0172  0.0308  0.0171  0.0306
``u_line_buffer.gen_bank[3].u_sram.u_macro``   0.0156  0.0300  0.0155  0.0298
``u_line_buffer.gen_bank[4].u_sram.u_macro``   0.0135  0.0206  0.0134  0.0204
``u_line_buffer.gen_bank[5].u_sram.u_macro``   0.0133  0.0251  0.0132  0.0250
``u_line_buffer.gen_bank[6].u_sram.u_macro``   0.0140  0.0223  0.0139  0.0222
``u_line_buffer.gen_bank[7].u_sram.u_macro``   0.0144  0.0214  0.0143  0.0213
=============================================  ======  ======  ======  ======

A queue is read exactly as often as it is written over the run. A bank is
enabled in 3.4% to 4.8% of the cycles and a queue port in 34% to 37%. Every
one of the 14 macro clock pins (``clk`` of each bank, ``rclk`` and ``wclk`` of
each queue, which share one ``sram_clock_<N>`` net) toggles 1.70066e9 times a
second at 850 MHz and 2.0e9 at 1 GHz, two edges in every cycle. No clock gate
sits on the macro clocks, so they run in every cycle whether or not a port is
enabled.

5. Macro clock pins
===================

In the kit's Liberty of both macros, ``clk``, ``rclk`` and ``wclk`` each have
one ``internal_power`` group with no ``when`` condition. Its rise and fall
tables hold 1.345 (pJ, from 1 V and 1 pF) at both input slews. A clock pin
therefore takes 1.345 pJ on every edge, whether or not its port is enabled,
and 2.69 pJ a cycle. The copies that the sign-off reads in ``power/`` differ
from the kit's files only in the timing type of the read data arcs. The
signal pins take 0.013 pJ a toggle.

The clock pins' power follows from these energies and the toggle rates of
section 4, and is listed below in mW against the macros' internal power in
``instances.tsv``.

===================================  =======  =======  =======
Figure                               First    Second   Grade
===================================  =======  =======  =======
One clock pin                        2.287    2.287    2.690
14 clock pins                        32.02    32.02    37.66
Share of ``power_mw``                52.2%    52.2%    54.9%
Macro internal power in the table    32.06    32.06    37.70
Clock pins in cycles without access  26.38    26.38    31.06
===================================  =======  =======  =======

The 14 clock pins make 32.0 mW of the first revision's 61.3 mW and 37.7 mW of
the grade's 68.6 mW, so they are the largest single part of the block's power.
The table confirms it, since the macros' internal power there exceeds the
clock pins by 0.04 mW, which is the signal pins' share. Of the clock pins'
power, 82% falls in cycles in which the port that the pin clocks is not
enabled.

6. Not checked
==============

The macro power rests on the typical-only fake views and on the fixed figures
of the limits, so it is an estimate (design plan, section 12.4).
The activity comes from a run without cell delays, so glitch power is left
out. Hold buffers are found by name alone. The switching power of a net is
charged to the cell that drives it, so the clock tree's figure holds the
clock wires and the load of the register and macro clock pins. The access
rates hold for the workload run alone.
