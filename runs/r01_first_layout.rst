.. ============================================================================
.. r01_first_layout.rst  -  first three-lane layout and sign-off run
.. ============================================================================

=====================================
Run r01: first three-lane layout
=====================================

1. Run
======

The three-lane netlist (48,179 cells, walker lookups issued early) was taken
through the whole flow on the frozen 181.44 x 129.60 um core and then through
the whole sign-off run. The flow took 4 minutes 18 seconds on 8 threads, and
sign-off 23 minutes. The verdict was SIGNOFF FAIL, with 22 checks passed and
mutants, crossings, ir, slack, clocks, goals and record failed.

2. Failures by class
====================

The failing items are grouped by class below. Setup, port budgets,
electrical, antenna (none in the kit), routing, DRC, LVS, equivalence with
the synthesized netlist and with the RTL, structure and gate-level simulation
passed.

2.1 Hold
--------

Hold failed at TT and FF in both modes, on scan paths between neighbouring
walker flops::

    fail hold/func/FF: -0.023108 ns (at least 0), ...node_tail[72]$_DFFE_PP_/QN
         to ...node_tail[70]$_DFFE_PP_/SI; 25 of 22521 endpoints miss

The capture clock passed a 75 fF leaf net (``clkbuf_leaf_5_clk``) that also
drove clock gates and several SRAM clock pins, and arrived 60 ps after the
launch clock. The macro clock script had joined the SRAM pins to the nearest
net with a ``CLK`` sink, and clock gates count as such, so some pins hung on
nets high in the tree.

2.2 Clocks
----------

The clock slew at TT reached 104.7 ps against 60 ps on 77 register pins
behind the same overloaded nets::

    fail slew/func/TT: 104.7 ps (at most 60), ...u_queue.read_pointer[5]$_DFF_P_/CLK

The project's clock script measured 311 ps of insertion and 148 ps of skew
at SS over every sink, because the SRAM clock pins arrived at 163 ps, before
the registers.

2.3 IR drop
-----------

Both rails dropped far beyond the limit, fed from the twelve bump sites of
the plan::

    fail drop/VDD: 4.4411 % (at most 2.5), 31.1 mV at gen_lane[1]...u_queue.u_sram.u_macro
    fail drop/VSS: 4.6601 % (at most 2.5), 32.6 mV at gen_lane[2]...u_queue.u_sram.u_macro

The median cell saw 22 mV, so most of the drop lay in the upper grid
between the single feed points. M8 and M9 straps of 1.6 um at a 10.8 um
pitch spread the current, and each SRAM's 45 M4 rails reached the grid
through one or two M5 straps.

2.4 Crossings
-------------

The reset entry failed in the functional mode::

    fail reset/rst_n: ring_rst_n reaches u_cfg_sync.u_status_gate.u_cell.ENA,
         which is no flip-flop ... and 1108 more

Synthesis builds the test bypass of ``ctb_reset_sync`` as an OA222 gate
with the consensus term (pin or last stage). With ``test_mode`` at 0 the
term is logically redundant, but the raw pin still reaches the synchronized
reset through it structurally, and case analysis cannot cut it. The same
gate appears when the module is synthesized alone and with the bypass
written as AND and OR terms.

2.5 Mutants, goals and record
-----------------------------

The benches caught 25 of 30 mutants over all modules (83.3%, at least 85%).
The goal ``ir_drop_pct`` of 1.5%, the block's share of the rail budget,
failed with the drop above. runs/signoff.csv did not exist yet.

2.6 Flow
--------

The router left 29 spacing markers between VDD and VSS straps on M8 and M9.
Straps of 1.6 um need 1.0 um of spacing over a long parallel run, and had
0.4 um. Sign-off's routing check leaves supply spacing to DRC, which passed,
but the layout was not clean.

3. Fixes
========

The fixes below were made for the next runs.

=========================  ===================================================
Failure                    Fix
=========================  ===================================================
M8 and M9 spacing          Straps 1.8 um wide with 1.0 um spacing
SRAM clock pins early      Leaf nets are those with register sinks, not gates
Hold on scan paths         Follows from the clock fix (see r02)
IR drop                    Denser M7, M8 and M9, six M5 strap pairs per SRAM
Reset crossing             Open: needs the bypass gate without consensus term
Mutants                    Open: bench
=========================  ===================================================
