Release 1.1
===========

Release 1.1 is commit ``46a0846``. Against release 1.0 it gates each bank of
``pb_group`` on its access (run record Clock gates of the banks), gives each
return buffer of ``pb_reorder`` a write gate and a read gate (run record
Write and read gates of the return buffers), and measures power over the
workload's steady state (run record Power baseline of release 1.0). It was
made in a fresh clone of that commit with ``build/`` empty, by these steps in
turn:

1. ``make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff``: every level
   through layout and views, the whole sign-off of ``pb_group``,
   ``pb_reorder`` and ``pb_top``, and the project's own checks
   (58 minutes). The flag renews ``runs/signoff.csv``, because
   the gates moved power and slack by more than the record check allows.
   The file was committed after the run.
2. ``make THREADS=4 handoff``: the hand-off views of every level in
   ``build/handoff`` (1.1 minutes).
3. ``make THREADS=4 handoff-readback``: ``pb_top``'s views read back from
   ``build/handoff`` alone and timed against the port budgets
   (0.2 minutes).
4. ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``
   for each level, one after another, against the renewed record
   (54 minutes).

A first release run of commit ``5d0c86e``, which also gated the collision
FIFO entries and the write stages of ``pb_group``, was stopped during the
sign-off of ``pb_reorder``: CI's floorplan check found ``pb_group`` at 53.3%
utilization against 56%, and the gates were withdrawn (run record Closing
pb_group with both sets of clock gates, section Withdrawn).

Verdicts
--------

==========  ==============================================  ==========================
Level       ``make signoff``                                ``--release``
==========  ==============================================  ==========================
pb_group    SIGNOFF PASS, 28 passed                         SIGNOFF PASS, 29 passed
pb_reorder  SIGNOFF PASS, 28 passed                         SIGNOFF PASS, 29 passed
pb_top      SIGNOFF PASS, 29 passed                         SIGNOFF PASS, 30 passed
==========  ==============================================  ==========================

The check lines and verdicts of the release runs stand in
``release_1.1_signoff.txt``. Frozen, antenna, rebuilt, faults and, at the
partitions, levels had nothing to judge, as in release 1.0. Every other
check ran, the lock check among them.

==========  ===============  ===============  ========  ==============  ==============
Level       Setup, SS        Hold, FF         Power     Static drop     Cells at synth
==========  ===============  ===============  ========  ==============  ==============
pb_group    +33.3 ps         +11.2 ps         35.55 mW  0.38%           13,717
pb_reorder  +43.8 ps         +12.4 ps         94.19 mW  0.26%           18,959
pb_top      +64.4 ps         +3.0 ps          253.9 mW  0.78%           13,839
==========  ===============  ===============  ========  ==============  ==============

Against release 1.0 (+34.3/+10.1, +11.9/+6.5 and +27.3/+7.4 ps),
``pb_reorder`` and ``pb_top`` gain setup and ``pb_reorder`` gains hold.
``pb_group``'s setup is 1.0 ps lower, because its return outputs trade setup
against hold since the bank gates went in (hold margins of 10, 11 and 12 ps
gave +30.8/+11.0, +33.3/+11.2 and +32.3/+11.1 ps, the rows hold 10 and
guard 30 of the runs table and the integration build), and ``pb_top``'s
hold on the read request inputs is 4.4 ps lower, for a cause not traced.
``signoff/pending`` lists both.

Power on the steady state
-------------------------

Every power figure is the sign-off power check's, at the typical corner, on
the workload's measuring window (326.819 to 1660.319 ns, 1500 cycles with
1.997 writes and 1.747 reads a cycle). The baseline is release 1.0 measured
on the same window (run record Power baseline of release 1.0).

=====================  ===========  ===========  ========
Level                  Release 1.0  Release 1.1  Change
=====================  ===========  ===========  ========
``pb_group``, each     45.56 mW     35.55 mW     -22.0%
``pb_reorder``         123.32 mW    94.19 mW     -23.6%
``pb_top``, own cells  17.66 mW     17.50 mW     -0.9%
Slice                  323.24 mW    253.87 mW    -21.5%
=====================  ===========  ===========  ========

The slice is 21.5% below its baseline, so the goal of at least 20% is met.
Of the 253.87 mW, 80 mW are the specification's fixed estimates for the 44
macros, which no gate can reduce. The top's note reads "each pb_group counts
with the 35.55 mW of its own run" and "each pb_reorder counts with the
94.19 mW of its own run".

Own checks
----------

=====================  ==========================================================  =======
Check                  Result                                                      Verdict
=====================  ==========================================================  =======
Scan shift             all 4, 5 and 26 chains, and the slice's 26 chains linked    pass
Reset, four-state      no control output unknown in 94 cycles after reset          pass
Utilization            56.3% and 56.3%, target 56% within 0.5 points               pass
Cell mix               SLVT 2.69%, 6.96%, 4.97%; hold buffers 5.76%, 2.57%, 2.66%  pass
Flat timing, SS        setup +49.7 ps, hold +31.1 ps                               pass
Flat timing, FF        setup +227.0 ps, hold +8.5 ps                               pass
Clock insertion, skew  494.2 and 476.2 ps latest, ``clk`` spread 76.2 and 71.7 ps  pass
Return hold (DR-8)     at least 71.4 ps at FF, hold buffers 2.57%, spread 76.2 ps  pass
Return lead (aim)      33.6 to 65.6 ps (SS), 12.9 to 50.3 ps (FF), aim 30 to 40    reported
=====================  ==========================================================  =======

``make signoff`` ended with exit 0. The figures of the README,
``runs/signoff.csv``, ``doc/clock_insertion.rst``,
``doc/handoff_readback.rst`` and ``doc/placed_cells.rst`` are this run's; the
last three tables were written from its build after the run.

Hand-off views
--------------

``make handoff`` wrote 18 files for each partition and 15 for the top,
each listed in its level's ``manifest.toml``. ``make handoff-readback`` read
``pb_top``'s LEF, its Liberty at each corner and its SDC of each mode from
``build/handoff`` alone: every port group meets its budget at every corner
and mode, and the LEF and GDS agree on the die of 478.44 x 239.22 um and on
all 1,351 pins. The integration notes give the table beside the sign-off
figures.

What failed or went unchecked
-----------------------------

- ``pb_group``'s setup and ``pb_top``'s hold end below release 1.0's,
  by 1.0 ps and 4.4 ps, as above.
- The return lead misses its aim at both corners in three groups. It is
  reported and not judged.
- No power report by hierarchy (``make power-report``) was run on the
  release build; the breakdowns of the gate changes come from their own
  runs.
- The kit's SRAM and regfile cells have no layout, so the GDS holds empty
  cells for them, and DRC and LVS treat them as their LEF pins. The flow's
  own ``make lvs`` is not used.
- The hand-off views have been read back as a cell, not by a chip-level
  flow.
