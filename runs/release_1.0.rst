Release 1.0
===========

Release 1.0 is commit ``0f6a21b``: the design of the second clean run (run
record Closure of the first whole sign-off, section Clean runs) with the
return buffers' clock gates (run record Clock gates of the return buffers)
and the STATUS case that catches the busy flag mutant. It was made in a
fresh clone of that commit with ``build/`` empty, by these steps in turn:

1. ``make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff``: every level
   through layout and views, the whole sign-off of ``pb_group``,
   ``pb_reorder`` and ``pb_top``, and the project's own checks (59 minutes).
   The flag renews ``runs/signoff.csv``, because the clock gates moved
   ``pb_reorder``'s power and slack by more than the record check's 2%. The
   file was committed after the run.
2. ``make THREADS=4 handoff``: the hand-off views of every level in
   ``build/handoff`` (1.3 minutes).
3. ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``
   for each level, one after another, against the renewed record (51
   minutes). The record check passed in each.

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
``release_1.0_signoff.txt``. In ``make signoff`` the record check had nothing to judge, since the run
renewed the record. Frozen (no ``[frozen]`` table), antenna (the kit has no
antenna rules), rebuilt (no committed view), faults (no ``[[fault]]``
entry) and, at the partitions, levels had nothing to judge in either run.
Every other check ran, the lock check among them.

==========  ===============  ===============  ========  ==============  ==============
Level       Setup, SS        Hold, FF         Power     Static drop     Cells at synth
==========  ===============  ===============  ========  ==============  ==============
pb_group    +34.3 ps         +10.1 ps         45.0 mW   0.42%           13,722
pb_reorder  +11.9 ps         +6.5 ps          104.6 mW  0.31%           18,878
pb_top      +27.3 ps         +7.4 ps          300.7 mW  0.97%           13,839
==========  ===============  ===============  ========  ==============  ==============

Own checks
----------

=====================  ==========================================================  =======
Check                  Result                                                      Verdict
=====================  ==========================================================  =======
Scan shift             all 4, 5 and 26 chains, and the slice's 26 chains linked    pass
Reset, four-state      no control output unknown in 94 cycles after reset          pass
Utilization            56.3% and 56.2%, target 56% within 0.5 points               pass
Cell mix               SLVT 2.14%, 5.43%, 2.86%; hold buffers 5.66%, 3.41%, 3.11%  pass
Flat timing, SS        setup +24.7 ps, hold +31.6 ps                               pass
Flat timing, FF        setup +221.5 ps, hold +9.4 ps                               pass
Clock insertion, skew  489.1 and 479.1 ps latest, ``clk`` spread 57.6 and 47.3 ps  pass
Return lead            6.2 to 42.9 ps (SS), -7.0 to 18.6 ps (FF), plan 30 to 40    FAIL
=====================  ==========================================================  =======

``make signoff`` ends with an error because of the return lead, which
``signoff/pending`` lists. The figures of the README, ``runs/signoff.csv``,
``doc/clock_insertion.rst`` and ``doc/placed_cells.rst`` are this run's.

Hand-off views
--------------

``make handoff`` wrote 18 files for each partition and 15 for the top,
each listed in its level's ``manifest.toml`` with its SHA-256, the
database and stage that it came from, the sign-off verdict (PASS at every
level) and the commit.

An earlier release run of commit ``6d8e2c5``, the design without the clock
gates, gave ``SIGNOFF PASS`` at every level in ``make signoff`` and in the
release runs of ``pb_group`` and ``pb_reorder``. It was stopped before the
release run of ``pb_top`` so that the release would carry the gates.

What failed or went unchecked
-----------------------------

- The return lead of the flat clock check, as above. The sign-off command
  does not judge it, so the release runs pass while the design is not
  signed off as a whole.
- The kit's SRAM and regfile cells have no layout, so the GDS holds empty
  cells for them, and DRC and LVS treat them as their LEF pins.
- The flow's own ``make lvs`` is not used. LVS is the sign-off command's,
  which traces metal and vias to the cells' pins and extracts no device.
- The hand-off views were built and listed, not read back by a chip-level
  flow.
