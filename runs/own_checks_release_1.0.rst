Own checks on release 1.0
=========================

The release run of commit ``0f6a21b`` passed every own check except the
return-buffer lead of the clock check (run record Release 1.0). Design
review DR-8 now judges the return buffers by what the lead was planned for,
so the clock check was changed to match. It reads three figures: flat hold
at the fast corner on the returns of every group, from the flat timing
report, the hold buffers' share of ``pb_reorder``'s cell area, from its cell
mix report, and its own ``clk`` spread. ``make clock-insertion`` runs flat
timing at the fast corner and the cell mix of ``pb_reorder`` first, and the
check fails when either report or one of its lines is missing or can't be
read. The lead of each group is reported at both corners beside its aim of
30 to 40 ps and is not judged.

The own checks of the commit that adds this record were then run on the
build of the release run. The build folder held copies of what the checks
read from that run (each level's final netlist, placed netlist, databases
after scan insertion, stitching and finishing, and its sign-off netlist and
SS and FF parasitics), so no layout stage ran. The clock report gives the
same MD5 of every ``final.v`` as the release run (``pb_group`` 2146cf23a292,
``pb_reorder`` 5e44b80148a9, ``pb_top`` 24ed4ee53cbc). These were run in
turn, with ``make -n`` first to see that no target rebuilds a layout:

1. ``make THREADS=4 -k checks`` (39 s)
2. ``make THREADS=4 checks-bad-inputs``
3. ``make THREADS=4 clock-table``, which writes ``doc/clock_insertion.rst``

Results
-------

=====================  ==========================================================  =======
Check                  Figure                                                      Verdict
=====================  ==========================================================  =======
Scan shift             all 4, 5 and 26 chains, and the slice's 26 chains linked    pass
Reset, four-state      no control output unknown in 94 cycles after reset          pass
Utilization            56.3% and 56.2%, target 56% within 0.5 points               pass
Cell mix               SLVT 2.14%, 5.43%, 2.86%; hold buffers 5.66%, 3.41%, 3.11%  pass
Flat timing, SS        setup +24.7 ps, hold +31.6 ps                               pass
Flat timing, FF        setup +221.5 ps, hold +9.4 ps                               pass
Clock insertion, skew  489.1 and 479.1 ps latest, ``clk`` spread 57.6 and 47.3 ps  pass
Return hold, FF        96.1, 70.1, 87.5 and 57.4 ps for groups 0 to 3              pass
Return hold buffers    3.41% of ``pb_reorder``'s cell area, limit 10%              pass
Return lead            6.2 to 42.9 ps (SS), -7.0 to 18.6 ps (FF), aim 30 to 40     not judged
=====================  ==========================================================  =======

The clock check ends with these lines:

.. code-block:: text

   clock: u_group3 returns, flat hold at the fast corner 57.4 ps, pass
   clock: pb_reorder hold buffers 3.41% of cell area (1578 cells), pass
   clock: clk spread, worse corner 57.6 ps, pass
   clock: u_group0 returns to return buffer 0 leads by 42.9 (slow) and 18.6 ps (fast), outside its aim at both corners
   clock: u_group3 returns to return buffer 3 leads by 6.2 (slow) and -7.0 ps (fast), outside its aim at both corners
   clock: 15 sink groups, 29 pairs, 6 return hold figures, pass

Every figure equals the release run's, because the inputs are the same.
Only the verdict of the clock check moves:

=====================  ======================  ===========================
Clock check            Release run             This run
=====================  ======================  ===========================
Insertion and skew     pass                    pass
Return lead            FAIL, six corner leads  reported, outside its aim
                       outside 30 to 40 ps     for all four groups
Return hold, FF        not read                pass, at least 57.4 ps
Return hold buffers    not read                pass, 3.41%
Verdict                FAIL                    pass
=====================  ======================  ===========================

With every own check passing, the row of the clock check is gone from
``signoff/pending``, which is now empty. Together with ``SIGNOFF PASS`` at
every level in the release run, the design is signed off as a whole at
release 1.0.

Bad inputs
----------

``make checks-bad-inputs`` still rejects every earlier bad input, and the
clock check gets six new cases from ``tests/cases/return_hold``. It accepts
a slice whose return lead misses its aim while every return holds, and it
fails on a return path with -4.2 ps of flat hold at the fast corner, on a
flat timing report without the returns of one group, on ``pb_reorder`` with
12.40% of hold buffers, on a cell mix report from before hold repair and on
a missing cell mix report:

.. code-block:: text

   good input: clock: u_group0 returns to return buffer 0 leads by 35.0 (slow) and 10.0 ps (fast), outside its aim at the fast corner
   bad input: clock: u_group3 returns to u_reorder: flat hold -4.2 ps at the fast corner is negative
   bad input: clock: build/checks_own/bad/clock/summary_fast_short.rpt gives no hold figure for the returns of u_group2
   bad input: clock: pb_reorder: hold buffers take 12.40% of the cell area, over the limit of 10%
   bad input: clock: tests/cases/return_hold/pb_reorder_unrepaired.rpt gives no hold buffer share
   bad input: clock: missing build/checks_own/bad/clock/pb_reorder.rpt
   bad input: every check failed as it must

What went unchecked
-------------------

- The run read copies of the release run's outputs rather than a new
  clean build, and the design was not rebuilt with the new check.
- The sign-off command was not run again. Its verdicts are those of the
  release run.
- Group 3's regfile branch still sits between two levels of the register
  tree (design review G-1). Its returns hold with the least margin of the
  four, 57.4 ps at the fast corner.
