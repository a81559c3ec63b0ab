Release 1.4
===========

Release 1.4 is commit ``934eed6``, a respin of every mask. Against release
1.3 it takes the ECC summary bits STATUS[5] and STATUS[6] into the RTL and
the base layers, with a bench case for a summary bit set at a saturated
counter, places spare clusters in the top's margins (run record Spares in
the top's margins), repairs every level after routing on the project's own
extraction and reads output budgets there as sign-off does (run record
Repair on sign-off's wires), reads the hand-off views' budgets as sign-off
does (run record Views read as sign-off reads them), hangs the top's
register tree on the partition trunk (run record Clock root of the top),
and repairs the top's ``scan_en`` tree after the clock tree.

The release run was made in a fresh clone of ``934eed6`` with ``build/``
empty, in these steps:

1. ``make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff`` (60 minutes, exit
   0). Every level was built from nothing in 5.5 minutes, then signed off.
   ``pb_group`` and ``pb_reorder`` gave ``SIGNOFF PASS`` (28 passed) and
   ``pb_top`` ``SIGNOFF PASS`` (29 passed), and the own checks that the
   target runs after them (``make -k checks``) passed.
2. ``make THREADS=4 handoff`` (exit 0) and ``make THREADS=4
   handoff-readback``, which failed on ``pb_top``'s ``s_axi_*`` inputs
   alone (Views below). ``make THREADS=4 checks-bad-inputs`` passed: every
   bad input was refused.
3. ``make placed-cells spare-inventory clock-table handoff-readback-table
   route-pictures doc/images/pb_top_route.png doc/images/pb_top_small.png
   scan-unscanned power-report`` wrote the tables and pictures committed
   with this record. Eight of the top's 4,457 functional flops, the reset
   synchronizers, stand outside the scan chains.
4. ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``
   for ``pb_group``, ``pb_reorder`` and ``pb_top``, one after another
   (5, 9 and 36 minutes).

A first release run of commit ``360f9c5`` was stopped in the sign-off of
``pb_reorder``: a trial build of the same commit had shown the top's
register block adders at +45.8 ps of setup, and ``934eed6`` raised the
margin of the top's setup repair on routed wires from 10 to 55 ps.

==========  ===============================================================
Level       Final DEF, sha256
==========  ===============================================================
pb_group    ``dea9f5adac0ccf43...``
pb_reorder  ``390c47d3d3181f1f...``
pb_top      ``315c11d4a4ea3863...``, the same as a trial build of ``934eed6``
==========  ===============================================================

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
``release_1.4_signoff.txt``.

Slack, power and drop against release 1.3
-----------------------------------------

===========================  ===========  ===========  ========
Figure                       Release 1.3  Release 1.4  Change
===========================  ===========  ===========  ========
``pb_group`` setup, SS       +35.9 ps     +36.1 ps     +0.2
``pb_group`` hold, FF        +12.2 ps     +12.1 ps     -0.1
``pb_reorder`` setup, SS     +46.9 ps     +45.6 ps     -1.3
``pb_reorder`` hold, FF      +12.3 ps     +12.7 ps     +0.4
``pb_top`` setup, SS         +51.6 ps     +52.0 ps     +0.4
``pb_top`` hold, FF          +8.8 ps      +7.1 ps      -1.7
Flat setup, SS               +47.8 ps     +8.3 ps      -39.5
Flat hold, FF                +7.5 ps      +6.4 ps      -1.1
``pb_group`` power, each     35.53 mW     35.54 mW
``pb_reorder`` power         94.03 mW     94.05 mW
``pb_top`` power, own cells  17.96 mW     18.17 mW
Slice power                  254.09 mW    254.38 mW    +0.11%
Static drop                  0.35%,       0.35%,
                             0.26%,       0.26%,
                             0.82%        0.82%
===========================  ===========  ===========  ========

Every figure holds its bar of 2 ps, 1% or its limit but flat setup at the
slow corner. Its worst path runs from the clock divider's phase register to
the ``axi_phase`` port, whose budget flat timing counts from a register of
``u_group1``, where the top's sign-off counts it from one of the top's
own registers. Four ``BUFx4`` hold buffers,
177 ps at the slow corner, stand between the divider's phase inverter and
the port's output buffer. The top's hold repair on routed wires put them
there while it fixed seven registers of the AXI slave that it reads at
-12.1 to -6.2 ps of hold at the fast corner. Those registers take the ``s_axi_*`` inputs, which sign-off reads
about 34 ps higher at FF because it credits the AXI tree that they share
with their budget's register. The flow's own session reads +74.8 ps of
hold on the ``axi_phase`` port itself before that repair. Why the repair took the port's
branch was not traced. ``pb_top``'s own sign-off reads the port at
+59.9 ps of setup, and flat timing passes at both corners.

The top's hold is its ``s_axi_*`` inputs in the shift mode (+7.1 ps at
FF). Cell mix: hold buffers 6.35%, 2.69% and 3.69% of the cell area and
SLVT 2.50%, 7.62% and 2.26% of the cells (release 1.3: 6.04%, 2.58%,
4.40% and 2.54%, 7.63%, 5.99%). The slice has 120,272 logic cells and 44
macros as placed, with 1,369 spares and their ties apart.

Correlation of the flow with sign-off
-------------------------------------

``make timing-correlation`` compares each level's final report with its
sign-off run on every group that sign-off prints, in both modes, setup at
SS and hold at FF, and both at the other corner too. Of 52 figures, 51 lie
within 3 ps:

==========  =====  ================  ================  ==================
Level       Mode   Register groups   Output groups     Worst apart
==========  =====  ================  ================  ==================
pb_group    func   within 0.1 ps     within 0.3 ps     -0.3 ps
pb_group    shift  within 0.1 ps     within 0.3 ps     -0.3 ps
pb_reorder  func   within 0.3 ps     within 0.2 ps     +0.3 ps
pb_reorder  shift  within 0.1 ps     within 0.2 ps     -0.2 ps
pb_top      func   within 3.8 ps     within 1.0 ps     -3.8 ps (FF hold)
pb_top      shift  within 1.6 ps     within 1.7 ps     +1.7 ps
==========  =====  ================  ================  ==================

The one group apart is ``pb_top``'s hold at FF in the functional mode:
the flow reads +6.4 ps on ``s_axi_awaddr[2]``, which sign-off reads higher
for the AXI tree's credit, and sign-off's worst is +10.1 ps. The full
table is ``release_1.4_correlation.rst``. Release 1.3's final reports
held the functional mode only, with each path group's 20 worst paths, and
read the output groups 7.2 to 26.4 ps below sign-off (run record Repair
on sign-off's wires).

Views
-----

Every level's views were written from the new databases. The partitions'
LEFs are byte-equal to release 1.3's, so the top's floorplan takes no
partition change. The top's own LEF differs from release 1.3's in ten
pins: ``wr0_addr[0]``, ``[1]``, ``[2]`` and ``[4]`` to ``[10]`` moved
0.864 um along the west edge (``scripts/compare_lef.py`` of release 1.3,
run by hand), because the pin placer places the write lanes' pins from
the netlist, which the new RTL changed. ``pb_group`` and ``pb_reorder`` read back within 2 ps of their
sign-off and port timing on every group, at every corner and in both
modes. ``pb_top`` reads within 0.7 ps of sign-off, its port timing and
flat timing on every group but its ``s_axi_*`` inputs, which read 54.9 ps
less setup at SS and 34.2 ps less hold at FF than sign-off, and within
0.7 ps of the level's port timing and of flat timing, because sign-off
credits the AXI tree below the clock gate and no view can. ``pb_group``'s
``rt_*`` outputs read +14.3 ps of hold at FF in the view against +14.0 ps
at sign-off. The integration notes' read-back table
(``doc/handoff_readback.rst``) gives every group at both corners.

Spares
------

======================  =================  =================
Figure                  Release 1.3        Release 1.4
======================  =================  =================
Spares at the top       236 in the spine   237 in 79 clusters,
                        and west column    1.03% of the logic
Reach at the top        110.7 um           19.8 um
Cells beyond 25 um      1,699              0
Reach, partitions       22.7, 19.1 um      22.7, 19.1 um
======================  =================  =================

``doc/spare_cells.rst`` gives the inventory by level and by area of the
top: west column 16.2 um, spine 18.1, north, south and east margins 19.8
and the mouths of the channels 15.7 um.

Clock
-----

=======================  =============  ===================  =============
Figure                   Release 1.3    Release 1.4          Limit
=======================  =============  ===================  =============
Delay buffers at root    13             0
Return repeaters         0              2 (``BUFx12f``)
``clk`` latest, SS       493.8 ps       490.4 ps             595 ps
``axi_clk`` latest, SS   480.1 ps       479.9 ps             714 ps
``clk`` spread, SS       75.8 ps        74.3 ps              100 ps
``clk`` spread, FF       60.6 ps        62.3 ps              100 ps
Return hold, FF          +74.3 ps       +73.8 ps             at least 0
=======================  =============  ===================  =============

The top's register tree taps the trunk at ``reorder_clock_feed3`` through
two return repeaters, and the trunk up to the tap is common to the top's
registers and the partitions beyond it. The return buffers lead their
registers by 46.5 to 59.4 ps at SS and 16.0 to 49.2 ps at FF, outside the
plan's aim of 30 to 40 ps, which is not judged.

What failed or went unchecked
-----------------------------

- Flat setup at SS is +8.3 ps against release 1.3's +47.8 ps, over the bar
  of 2 ps, for the ``axi_phase`` hold buffers above.
- ``make handoff-readback`` fails on ``pb_top``'s ``s_axi_*`` inputs, so
  the target that every view reads its sign-off within 2 ps is missed on
  that group.
- The saturated-counter case runs at RTL only, in ``pb_top``'s coverage
  and mutant checks, and in no gate simulation or release run.
- The typical corner, pulse width and minimum period are not in the
  correlation.
