Release 1.2
===========

Release 1.2 is commit ``8934a62``. Against release 1.1 it adds spare cells
at every level for a metal-only change (run record Spare cells), writes
every timing view on sign-off's own extraction with each gate input timed
alone, stands every input's first cell at its pin, reads back every level's
views against their reference (run record Views on sign-off's wires), pads
the read request inputs of the top for hold, and kills ``pb_group`` mutants
8, 9 and 5 with the gate bench. A first release run of commit ``7aab3d9``
failed the read-back; its record is run record Release 1.2, first run. This
run was made in a fresh clone of ``8934a62`` with ``build/`` empty, by these
steps in turn:

1. ``make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff``: every level
   through layout, the whole sign-off of ``pb_group``, ``pb_reorder`` and
   ``pb_top``, and the project's own checks (69 minutes, exit 0). The flag
   renews ``runs/signoff.csv``, which was committed after the run.
2. ``make THREADS=4 handoff``: the hand-off views of every level in
   ``build/handoff`` (1.6 minutes, exit 0).
3. ``make THREADS=4 handoff-readback``: every level's views read back
   from ``build/handoff`` alone (0.7 minutes, exit 0).
4. ``make THREADS=4 checks-bad-readback``: exit 0, each of the four bad
   inputs rejected, the optimistic view among them.
5. ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``
   for each level, one after another (60 minutes).

Then, in the same clone and build, ``make placed-cells spare-inventory
clock-table handoff-readback-table route-pictures
doc/images/pb_top_small.png`` wrote the tables and pictures of the
documents; it rebuilt no stage.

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
``release_1.2_signoff.txt``. Frozen, antenna, rebuilt, faults and, at the
partitions, levels had nothing to judge, as in release 1.1. Every other
check ran, the lock check among them.

Slack
-----

Sign-off slack in ps, setup at the slow corner and hold at the worst corner
and mode, from the whole runs of each release.

==========  ===========  ===========  ===========  ===========  ===========  ===========
Level       Setup 1.0    Setup 1.1    Setup 1.2    Hold 1.0     Hold 1.1     Hold 1.2
==========  ===========  ===========  ===========  ===========  ===========  ===========
pb_group    +34.3        +33.3        +35.9        +10.1        +11.2        +12.2
pb_reorder  +11.9        +43.8        +46.9        +6.5         +12.4        +12.3
pb_top      +27.3        +64.4        +54.0        +7.4         +3.0         +8.9
==========  ===========  ===========  ===========  ===========  ===========  ===========

Flat timing of the slice gives setup +47.4 ps at the slow corner and hold
+7.5 ps at the fast corner (release 1.1: +49.7 and +8.5 ps). The read
request inputs (``rd*``) keep +13.6 ps of hold at sign-off and +13.5 ps in
flat timing counted from the views' register, against +3.0 ps at sign-off
in release 1.1 and +7.4 ps in release 1.0.

``pb_group`` and ``pb_reorder`` gain setup against release 1.1. Hold is
above release 1.1's at ``pb_group`` and ``pb_top``, and 0.1 ps below it at
``pb_reorder``, within the budget of 5 ps. ``pb_top``'s setup is 10.4 ps
below release 1.1's, on the ``rd*`` inputs into ``pb_reorder`` alone: the
route stage repairs their hold against a budget 8 ps earlier, so that they
keep at least release 1.0's +7.4 ps, and on ``rd1_valid`` that
adds one hold buffer of 24.7 ps at the slow corner. Outside ``rd*`` the
top's worst setup is +63.8 ps (``eg1_ready``), 0.6 ps below release 1.1.

Power and drop
--------------

==========  ===========  ===========  ===========  ============
Level       Release 1.0  Release 1.1  Release 1.2  Static drop
==========  ===========  ===========  ===========  ============
pb_group    45.56 mW     35.55 mW     35.53 mW     0.35%
pb_reorder  123.32 mW    94.19 mW     94.03 mW     0.26%
pb_top own  17.66 mW     17.50 mW     17.95 mW     0.82%
Slice       323.24 mW    253.87 mW    254.08 mW
==========  ===========  ===========  ===========  ============

The slice stays 21.4% below release 1.0.

Own checks
----------

=====================  ============================================================  =======
Check                  Result                                                        Verdict
=====================  ============================================================  =======
Scan shift             all 4, 5 and 26 chains, and the slice's 26 chains linked      pass
Reset, four-state      no control output unknown in 94 cycles after reset            pass
Utilization            56.3% and 56.3%, target 56% within 0.5 points                 pass
Cell mix               SLVT 2.54%, 7.63%, 5.99%; hold buffers 6.04%, 2.58%, 4.40%    pass
Flat timing, SS        setup +47.4 ps, hold +30.9 ps                                 pass
Flat timing, FF        setup +223.7 ps, hold +7.5 ps                                 pass
Clock insertion, skew  493.8 and 479.9 ps latest, ``clk`` spread 75.8 and 60.6 ps    pass
Return hold (DR-8)     at least 74.3 ps at FF, hold buffers 2.58%, spread 75.8 ps    pass
Return lead (aim)      39.0 to 54.5 ps (SS), 13.0 to 46.3 ps (FF), aim 30 to 40      reported
Spare inventory        every spare tied and dont_touch, spare areas within 25 um     pass
Read-back              every level at most 1.2 ps over its reference                 pass
=====================  ============================================================  =======

The cell mix leaves out the spares (181, 250 and 344 with their ties) and
the clock check the spare flops. The figures of the README,
``runs/signoff.csv``, ``doc/clock_insertion.rst``,
``doc/handoff_readback.rst``, ``doc/placed_cells.rst`` and
``doc/spare_cells.rst`` are this build's.

Spare cells
-----------

The inventory, from ``make spare-inventory`` on the final databases:

==========  ===========  =========  ========  =========  ================
Level       Spare cells  Tie cells  Clusters  Reach, um  Metal ECO layers
==========  ===========  =========  ========  =========  ================
pb_group    147          34         15        22.7       M1-M6
pb_reorder  205          45         18        19.1       M1-M6
pb_top      236          108        54        23.5       M1-M7
==========  ===========  =========  ========  =========  ================

Reach is the farthest logic cell of the level's spare areas from a spare.
At the top 1,699 logic cells outside those areas, in the margins and
channels, lie up to 110.7 um from a spare. The integration notes give the
kinds, every cluster's position and tie cells, and the layers that a
metal-only change may alter at each level.

Views read back
---------------

``make handoff`` wrote every view of each level, each listed in its level's
``manifest.toml``. The read-back holds ``pb_group`` and ``pb_reorder``
against the worse of their own sign-off and their netlist timed port by
port on the hand-off parasitics (the flat column here), and ``pb_top``
against flat timing of the slice (counted from the views' register) with
its sign-off beside it, in ps, setup at the slow corner and hold at the fast
corner (generated by ``scripts/readback_table.py``):

==========  =======================  =====  ======  ============  ===========  ===========  ===============  ==========  ==========  ==============
Level       Ports                    Mode   Budget  Timed pins    Setup, view  Setup, flat  Setup, sign-off  Hold, view  Hold, flat  Hold, sign-off
==========  =======================  =====  ======  ============  ===========  ===========  ===============  ==========  ==========  ==============
pb_group    ``*`` inputs             func   450     47 of 47      78.5         78.0         77.9             15.5        15.3        15.3
pb_group    ``*`` outputs            func   664     7 of 7        42.3         53.4         72.3             26.3        31.4        41.9
pb_group    ``rt_*`` outputs         func   664     298 of 298    6.0          17.0         35.9             -1.7        3.3         13.9
pb_group    ``wr*`` inputs           func   200     578 of 578    121.6        121.1        120.9            12.5        12.3        12.2
pb_group    ``wr*`` outputs          func   664     1 of 1        55.2         66.2         85.2             26.8        31.8        42.3
pb_group    ``scan_*`` inputs        shift  4500    4 of 4        5271.0       5270.6       5270.7           24.2        24.0        23.8
pb_group    ``scan_*`` outputs       shift  4500    4 of 4        5321.2       5332.3       5351.3           23.3        28.3        38.8
pb_reorder  ``*`` inputs             func   450     18 of 18      81.0         80.6         80.4             18.4        18.2        18.2
pb_reorder  ``*`` outputs            func   664     43 of 43      20.2         51.8         61.0             18.0        37.1        41.9
pb_reorder  ``eg*`` outputs          func   450     560 of 560    60.5         78.7         101.3            30.7        41.9        54.5
pb_reorder  ``eg*_ready`` inputs     func   500     2 of 2        47.5         47.1         46.9             23.1        22.8        22.9
pb_reorder  ``fr*`` outputs          func   495     24 of 24      79.5         97.7         120.2            36.2        47.5        60.1
pb_reorder  ``g*_rq_*`` outputs      func   664     108 of 108    19.0         37.2         59.8             19.5        33.2        43.4
pb_reorder  ``g*_rq_credit`` inputs  func   450     4 of 4        74.1         73.7         73.7             22.8        22.6        22.6
pb_reorder  ``g*_rt_*`` inputs       func   450     1192 of 1192  56.0         55.5         55.5             21.2        21.0        21.0
pb_reorder  ``rd*`` inputs           func   495     24 of 24      87.1         86.7         86.7             17.4        17.1        17.1
pb_reorder  ``rd*`` outputs          func   495     2 of 2        102.0        120.4        143.0            62.3        73.6        86.3
pb_reorder  ``rd_hold`` inputs       func   150     1 of 1        451.3        450.9        none             26.0        25.7        none
pb_reorder  ``scan_*`` inputs        shift  4500    5 of 5        5208.6       5208.2       5208.2           25.2        25.0        25.0
pb_reorder  ``scan_*`` outputs       shift  4500    5 of 5        5298.2       5330.0       5339.2           15.9        35.0        39.7
pb_top      ``axi_phase`` outputs    func   445     1 of 1        141.1        140.8        206.3            34.1        56.1        72.6
pb_top      ``eg*`` inputs           func   400     2 of 2        64.4         63.9         63.8             22.9        22.5        22.5
pb_top      ``eg*`` outputs          func   400     560 of 560    79.6         103.2        144.9            61.5        61.4        99.9
pb_top      ``fr*`` outputs          func   445     24 of 24      62.5         85.6         127.6            49.6        61.7        88.2
pb_top      ``rd*`` inputs           func   445     24 of 24      54.5         54.0         54.0             13.9        13.5        13.6
pb_top      ``rd*`` outputs          func   445     2 of 2        103.7        126.9        168.9            50.2        70.1        88.9
pb_top      ``s_axi_*`` inputs       func   710     43 of 57      604.9        604.3        660.2            8.1         7.5         40.1
pb_top      ``s_axi_*`` outputs      func   710     37 of 41      652.4        718.0        718.7            21.5        59.2        59.8
pb_top      ``wr*`` inputs           func   356     580 of 580    82.5         81.9         81.9             19.9        19.5        19.5
pb_top      ``wr*`` outputs          func   356     2 of 2        201.0        200.6        266.2            44.4        66.4        82.9
pb_top      ``scan_*`` inputs        shift  4000    26 of 26      5566.7       none         5566.4           25.4        none        24.9
pb_top      ``scan_*`` outputs       shift  4000    26 of 26      5609.0       none         5675.3           40.2        none        78.7
==========  =======================  =====  ======  ============  ===========  ===========  ===============  ==========  ==========  ==============

No port group at any corner and mode reads more than 1.2 ps more slack in a
view than its reference (``pb_top``'s ``s_axi_*`` inputs, hold, shift mode,
slow corner); ``pb_group`` and ``pb_reorder`` at most 0.7 and 0.8 ps.
Sign-off names no path from ``rd_hold``, so its port timing alone stands
there. The views read less than their reference on every output group:
by 5.0 to 31.6 ps at the partitions, and at the top by up to 65.6 ps
against flat timing (``s_axi_*`` outputs) and 66.3 ps against sign-off
(``scan_*`` outputs, shift mode); the integration notes say why. The LEF and GDS of each
level agree on the die and every pin.

What failed or went unchecked
-----------------------------

- At the top 1,699 logic cells in the margins and channels lie up to
  110.7 um from a spare, because the top's spares stand in the spine and the
  west column only.
- On output groups the partitions' port timing reads 5 to 23 ps less than
  sign-off's figure; the read-back takes the lower, and the cause is not
  traced.
- A release counts the testbench alone, so ``pb_group`` mutants 8 and 9
  survive there; the gate bench kills them in the sign-off's mutant check.
- No metal-only change has been made on this database yet.
- The kit's SRAM and regfile cells have no layout, so the GDS holds empty
  cells for them, and DRC and LVS treat them as their LEF pins.
