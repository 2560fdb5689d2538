.. ============================================================================
.. r08_release.rst  -  release runs of both revisions
.. ============================================================================

======================================
Run r08: release runs of both revisions
======================================

1. Run
======

r08 ran ``signoff run signoff/ctb.toml --release`` and
``signoff run signoff/ctb_east.toml --release`` on the build of run r07, in the
same clean clone of commit 8957ec3, with the record that r07 wrote in
runs/signoff.csv. A release run runs every check, allows nothing open, and
holds the main figures to the record. Both ended in SIGNOFF PASS::

    SIGNOFF PASS ctb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ctb_east: 32 passed; not applicable: antenna, levels

The figures equal those of r07 but for the simulation's run time, so the record
check passed in both runs.
The committed abstract and timing models of each revision equalled the ones
built from its layout (rebuilt, 4 items each). The first run took 28 minutes
and the second 18 minutes, side by side with other runs.

2. Not checked
==============

The DRC deck ran on a sample of the die's windows (54 of 266 in the first
revision, 51 of 252 in the second), as the sign-off command draws them, and not on the whole die. The
SRAMs are black boxes with no layout in DRC and LVS, and ASAP7 has no LVS
deck, so LVS traced the GDS's metal and vias to the cells' pins. Timing,
power and IR drop through the SRAMs rest on their typical-only views and are
estimates.
