Release 1.2, first run
======================

This is the record of release 1.2's first release run, of commit
``7aab3d9``. Its read-back failed, and its ``pb_top`` lost setup against
release 1.1. The release was made again from commit ``8934a62`` (run record
Release 1.2), and this record stays as that run's account.

The first run's commit was ``7aab3d9``. Against release 1.1 it adds spare cells
at every level for a metal-only change (run record Spare cells), reads back
every level's views against their reference, pads the read request inputs
of the top for hold (run record Timing views against the timing they stand
for), and kills ``pb_group`` mutants 8, 9 and 5 with the gate bench. It was
made in a fresh clone of that commit with ``build/`` empty, by these steps
in turn:

1. ``make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff``: every level
   through layout, the whole sign-off of ``pb_group``, ``pb_reorder`` and
   ``pb_top``, and the project's own checks (68 minutes). The flag renews
   ``runs/signoff.csv``, which was committed after the run.
2. ``make THREADS=4 handoff``: the hand-off views of every level in
   ``build/handoff`` (1.4 minutes).
3. ``make THREADS=4 handoff-readback``: every level's views read back
   from ``build/handoff`` alone (0.7 minutes). It failed, as below.
4. ``make THREADS=4 checks-bad-readback``: passed, each of the four bad
   inputs rejected, the optimistic view among them.
5. ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``
   for each level, one after another (59 minutes).

``make signoff`` ended with exit 2. Its three sign-off runs passed, but the
clock insertion check stopped on the first spare flop (``no rising clock
arrives at spare_0_flop_0/CLK``), because the spare flops' clocks are tied
low. Commit ``10aaaa0`` counts them apart, changing only that script, and
``make -j3 THREADS=4 checks`` on the same build from that commit passed
every own check. While the release run of ``pb_top`` was in progress, a
documentation step run from another checkout rebuilt ``pb_group``'s stages
up to placement in the release build, because the stage records name their
inputs by path, and was stopped during the clock tree stage. It did not
touch ``pb_group``'s final database, GDS or sign-off runs, and the release
runs of the partitions had ended before it.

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
``release_1.2_first_run_signoff.txt``. Frozen, antenna, rebuilt, faults and, at the
partitions, levels had nothing to judge, as in release 1.1. Every other
check ran, the lock check among them.

Slack
-----

Sign-off slack in ps, setup at the slow corner and hold at the worst corner
and mode, from the whole runs of each release.

==========  ===========  ===========  ===========  ===========  ===========  ===========
Level       Setup 1.0    Setup 1.1    Setup 1.2    Hold 1.0     Hold 1.1     Hold 1.2
==========  ===========  ===========  ===========  ===========  ===========  ===========
pb_group    +34.3        +33.3        +37.9        +10.1        +11.2        +11.2
pb_reorder  +11.9        +43.8        +48.7        +6.5         +12.4        +12.3
pb_top      +27.3        +64.4        +19.3        +7.4         +3.0         +5.2
==========  ===========  ===========  ===========  ===========  ===========  ===========

Flat timing of the slice gives setup +23.1 ps at the slow corner and hold
+6.2 ps at the fast corner (release 1.1: +49.7 and +8.5 ps). ``pb_top``'s
worst hold is now on ``s_axi_wdata`` in the shift mode at the fast corner.
The read request inputs (``rd*``) keep +14.4 ps of hold at sign-off and
+10.3 ps in flat timing counted from the views' register, against +3.0 ps
at sign-off in release 1.1.

``pb_group`` and ``pb_reorder`` hold their budget of 5 ps against release
1.1, and ``pb_group``'s setup is back above release 1.0's. ``pb_top`` is not:
its setup is 45.1 ps below release 1.1's. The worst paths are ``rd0_valid``
and ``rd1_valid`` into ``pb_reorder``. Against release 1.1 on ``rd0_valid``
at the slow corner, the register the budget counts from is clocked 14.5 ps
later, the two hold buffers that the top now puts on the port add 34 ps,
and ``pb_reorder``'s clock pin comes 10.3 ps later. The spares of
``pb_reorder`` changed its views (its setup arc on ``rd1_valid`` grew from
19.9 to 46.4 ps), the top's placement repair then took back the buffering
step that had removed 573 buffers in release 1.1, and the clock tree stage
removed none where it had removed 2,298. The top ends with about 2,800 more
cells and its registers 10.5 ps later at the slow corner. A build with the
spares and without the ``rd*`` padding gave +36.7 ps, and the padding on
release 1.1's partitions +46.4 ps (run records Spare cells and Timing views
against the timing they stand for). ``signoff/pending`` lists the loss.

Power and drop
--------------

==========  ===========  ===========  ===========  ============
Level       Release 1.0  Release 1.1  Release 1.2  Static drop
==========  ===========  ===========  ===========  ============
pb_group    45.56 mW     35.55 mW     35.53 mW     0.35%
pb_reorder  123.32 mW    94.19 mW     94.04 mW     0.26%
pb_top own  17.66 mW     17.50 mW     18.66 mW     0.86%
Slice       323.24 mW    253.87 mW    254.80 mW
==========  ===========  ===========  ===========  ============

The slice stays 21.2% below release 1.0. The top's own cells draw 1.16 mW
more, for the cells that its repair kept.

Own checks
----------

=====================  ============================================================  =======
Check                  Result                                                        Verdict
=====================  ============================================================  =======
Scan shift             all 4, 5 and 26 chains, and the slice's 26 chains linked      pass
Reset, four-state      no control output unknown in 94 cycles after reset            pass
Utilization            56.3% and 56.3%, target 56% within 0.5 points                 pass
Cell mix               SLVT 2.67%, 7.81%, 4.58%; hold buffers 5.91%, 2.63%, 2.93%    pass
Flat timing, SS        setup +23.1 ps, hold +30.7 ps                                 pass
Flat timing, FF        setup +217.2 ps, hold +6.2 ps                                 pass
Clock insertion, skew  496.5 and 484.2 ps latest, ``clk`` spread 73.6 and 63.5 ps    pass
Return hold (DR-8)     at least 81.3 ps at FF, hold buffers 2.63%, spread 73.6 ps    pass
Return lead (aim)      46.5 to 64.5 ps (SS), 18.2 to 51.5 ps (FF), aim 30 to 40      reported
Spare inventory        every spare tied and dont_touch, reach within 25 um           pass
=====================  ============================================================  =======

The cell mix leaves out the spares (181, 250 and 345 with their ties) and
the clock check the 254 spare flops. The figures of the README,
``runs/signoff.csv``, ``doc/clock_insertion.rst``,
``doc/handoff_readback.rst``, ``doc/placed_cells.rst`` and
``doc/spare_cells.rst`` are this build's; the tables were written from it
after the run.

Spare cells
-----------

The inventory, from ``make spare-inventory`` on the final databases:

==========  ===========  =========  ========  =========  ================
Level       Spare cells  Tie cells  Clusters  Reach, um  Metal ECO layers
==========  ===========  =========  ========  =========  ================
pb_group    147          34         15        22.7       M1-M6
pb_reorder  205          45         18        18.9       M1-M6
pb_top      235          110        55        19.3       M1-M7
==========  ===========  =========  ========  =========  ================

The integration notes give the kinds, every cluster's position and tie
cells, and the layers that a metal-only change may alter at each level.

Views read back
---------------

``make handoff`` wrote every view of each level, each listed in its level's
``manifest.toml``. The read-back holds ``pb_group`` and ``pb_reorder``
against their own sign-off and ``pb_top`` against flat timing of the slice
(counted from the views' register) with its sign-off beside it, in ps,
setup at the slow corner and hold at the fast corner (generated by
``scripts/readback_table.py``):

==========  =======================  =====  ======  ============  ===========  ===========  ===============  ==========  ==========  ==============
Level       Ports                    Mode   Budget  Timed pins    Setup, view  Setup, flat  Setup, sign-off  Hold, view  Hold, flat  Hold, sign-off
==========  =======================  =====  ======  ============  ===========  ===========  ===============  ==========  ==========  ==============
pb_group    ``*`` inputs             func   450     47 of 47      70.2         none         80.2             15.1        none        14.5
pb_group    ``*`` outputs            func   664     7 of 7        30.9         none         62.8             26.8        none        42.1
pb_group    ``rt_*`` outputs         func   664     298 of 298    5.9          none         37.9             -0.6        none        13.6
pb_group    ``wr*`` inputs           func   200     578 of 578    102.6        none         106.2            12.0        none        11.2
pb_group    ``wr*`` outputs          func   664     1 of 1        54.3         none         85.5             27.0        none        42.2
pb_group    ``scan_*`` inputs        shift  4500    4 of 4        5264.7       none         5268.0           20.2        none        19.7
pb_group    ``scan_*`` outputs       shift  4500    4 of 4        5321.8       none         5353.4           23.2        none        38.6
pb_reorder  ``*`` inputs             func   450     18 of 18      141.1        none         148.1            24.8        none        24.8
pb_reorder  ``*`` outputs            func   664     43 of 43      11.2         none         56.1             20.0        none        42.9
pb_reorder  ``eg*`` outputs          func   450     560 of 560    42.7         none         90.5             31.7        none        52.8
pb_reorder  ``eg*_ready`` inputs     func   500     2 of 2        43.0         none         48.7             16.4        none        17.2
pb_reorder  ``fr*`` outputs          func   495     24 of 24      65.2         none         112.1            37.4        none        62.2
pb_reorder  ``g*_rq_*`` outputs      func   664     108 of 108    16.1         none         56.7             19.5        none        42.6
pb_reorder  ``g*_rq_credit`` inputs  func   450     4 of 4        94.0         none         98.8             21.7        none        22.8
pb_reorder  ``g*_rt_*`` inputs       func   450     1192 of 1192  48.7         none         53.6             22.7        none        23.2
pb_reorder  ``rd*`` inputs           func   495     24 of 24      61.9         none         65.8             18.9        none        16.9
pb_reorder  ``rd*`` outputs          func   495     2 of 2        98.7         none         140.1            65.4        none        89.6
pb_reorder  ``rd_hold`` inputs       func   150     1 of 1        441.9        none         none             20.0        none        17.5
pb_reorder  ``scan_*`` inputs        shift  4500    5 of 5        5203.4       none         5200.7           25.1        none        27.6
pb_reorder  ``scan_*`` outputs       shift  4500    5 of 5        5296.3       none         5339.1           15.6        none        38.8
pb_top      ``axi_phase`` outputs    func   445     1 of 1        136.3        137.6        208.5            40.8        41.2        79.1
pb_top      ``eg*`` inputs           func   400     2 of 2        37.4         37.6         38.2             12.7        6.9         10.0
pb_top      ``eg*`` outputs          func   400     560 of 560    44.2         60.7         111.0            64.0        69.7        104.7
pb_top      ``fr*`` outputs          func   445     24 of 24      54.7         72.7         121.7            71.6        82.7        112.3
pb_top      ``rd*`` inputs           func   445     24 of 24      18.5         24.8         19.3             17.0        10.3        14.5
pb_top      ``rd*`` outputs          func   445     2 of 2        86.9         95.0         154.0            84.5        92.0        125.5
pb_top      ``s_axi_*`` inputs       func   710     43 of 57      620.0        629.2        682.4            10.1        3.8         39.0
pb_top      ``s_axi_*`` outputs      func   710     37 of 41      658.8        719.5        727.2            31.8        67.4        67.7
pb_top      ``wr*`` inputs           func   356     580 of 580    78.9         80.3         81.6             24.3        22.7        24.5
pb_top      ``wr*`` outputs          func   356     2 of 2        97.7         93.6         164.4            61.4        61.3        99.2
pb_top      ``scan_*`` inputs        shift  4000    26 of 26      5582.4       none         5587.4           17.9        none        21.1
pb_top      ``scan_*`` outputs       shift  4000    26 of 26      5625.0       none         5689.0           35.2        none        74.8
==========  =======================  =====  ======  ============  ===========  ===========  ===============  ==========  ==========  ==============

``pb_group``'s views pass. The read-back fails at ``pb_reorder``, whose views
read up to 7.4 ps more hold than its sign-off at the slow corner and 2.7 ps
more setup on ``scan_*`` inputs, and at ``pb_top``, whose views read up to
6.7 ps more hold on ``rd*``, 5.8 ps on ``eg*`` and 6.3 ps on ``s_axi_*``
inputs than flat timing, and 10.6 ps more setup on the ``scan_*`` outputs.
The LEF and GDS of each level agree on the die and every pin.
``signoff/pending`` lists the failure.

What failed or went unchecked
-----------------------------

- ``pb_top``'s setup is 45.1 ps below release 1.1's, against a budget of
  5 ps, as above.
- The read-back of the views fails at ``pb_reorder`` and ``pb_top``.
- ``make signoff`` stopped at the clock insertion check on the spare flops,
  and the own checks were rerun from commit ``10aaaa0``.
- At the top 1,745 logic cells in the margins and channels lie up to
  108.3 um from a spare, because the top's spares stand in the spine and the
  west column only.
- A release counts the testbench alone, so ``pb_group`` mutants 8 and 9
  survive there; the gate bench kills them in the sign-off's mutant check.
- No metal-only change has been made on this database yet.
- The kit's SRAM and regfile cells have no layout, so the GDS holds empty
  cells for them, and DRC and LVS treat them as their LEF pins.
