Spare cells
===========

Every level gained spare cells for metal-only changes, 1% of its placed logic
cells in clusters within 25 um of every logic cell (see the specification,
Spare cells). Each run below started from the databases of release 1.1 and
rebuilt every level with ``make -j2 THREADS=4 backend backend-top``, because
the spare settings sit in each level's settings file. The partitions were
then judged with ``signoff run signoff/LEVEL.toml --only ... --out DIR``, and
the top with ``--only structure,lvs,electrical,parasitics``, whose timing
session also writes the slack reports. No whole sign-off run was made.

Spares on the global placement
------------------------------

The first run added the spares as a stage of its own between global
placement and the scan stitch, dropped on the unlegalized placement at each
cluster's anchor, and left detailed placement to make room for them.
``pb_group`` passed the slack check, but its setup fell from +33.3 to
+19.6 ps, which is more than the 5 ps that spares may cost::

  Startpoint: u_read_return.rt_data[98]$_DFF_P_
  Endpoint: rt_data[98] (output port clocked by clk)
       1    0.6983    0.0155    0.0094    0.2456 v _14696_/Y (INVx1_ASAP7_75t_SL)
       1    0.5544    0.0106    0.0300    0.2756 v hold2639/Y (BUFx2_ASAP7_75t_R)
       1    0.8172    0.0117    0.0289    0.3045 v hold2640/Y (BUFx2_ASAP7_75t_R)
                                          0.0196   slack (MET)

Legalization moved the logic around each cluster, detailed placement
reported +39.3 ps against +45.6 ps, and hold repair then put two buffers on
return outputs that had needed one. Those outputs trade setup against hold,
so the loss went straight into setup.

Spares in the free sites
------------------------

The spares now go in at the end of detailed placement, after the logic is
legal, and each one takes the free site nearest its cluster's anchor. No
logic cell moves for them, and detailed placement reports the same setup and
hold as release 1.1 at both partitions (+45.6/-3.4 ps and +51.7/-2.5 ps
with ideal clocks).

In the second run the spare inventory failed on the final layout of
``pb_group``::

  spare inventory: FAIL hold4932 lies 29.5 um from the nearest spare, over the limit of 25.0 um

The hold buffer stands in the 0.6 um of rows between the halos of the two
data macros of bank 1, where no cluster fits. Every logic cell that lies more
than 20 um from all anchors now gets a cluster of its own, which added one
cluster to ``pb_group`` and none elsewhere. The third run is the one that the
figures below come from.

==========  =================  =================  ===============  ===============
Level       Setup, SS          Hold, FF           Hold buffers     SLVT
==========  =================  =================  ===============  ===============
pb_group    +33.3 to +37.9 ps  +11.2 to +11.2 ps  5.76% to 5.91%   2.69% to 2.67%
pb_reorder  +43.8 to +48.7 ps  +12.4 to +12.3 ps  2.57% to 2.63%   6.96% to 7.81%
pb_top      +64.4 to +36.7 ps  +3.0 to +5.7 ps    2.66% to 2.92%   4.97% to 4.56%
==========  =================  =================  ===============  ===============

The release figures are those of its whole runs, and the new ones come from
the checks named above and from ``make cell-mix``, which counts the spares
apart. The second run gave the same figures for ``pb_reorder`` and +42.0/+10.5
ps for ``pb_group``, and +34.8/+8.6 ps for ``pb_top``.

Setup of the top
----------------

``pb_top`` loses 27.7 ps of setup, against the budget of 5 ps. Its worst setup
and worst hold lie on the same paths, the request and ready inputs into
``u_reorder``, which the top's hold repair delays::

  0.0367 Startpoint: rd0_valid (input port clocked by clk) Endpoint: u_reorder (setup, SS)
  0.0057 Startpoint: rd0_valid (input port clocked by clk) Endpoint: u_reorder (hold, FF)

In release 1.1 the same path had +64.4 and +3.0 ps, so the window between the
two checks shrank from 67.4 to 42.4 ps. The top's own spares are not the
cause. They are added after the top's placement repair, yet that repair
already took another course: it removed 573 buffers in release 1.1 and none
now, and the repair at the clock tree removed 2,298 against none, which
leaves 7,967 repair buffers in the final top against 5,729. The top was
floorplanned and placed on the partitions' new timing views, which
``pb_reorder``'s spares changed at these inputs. At the slow corner its setup
arcs grew from 19.3 to 28.0 ps at ``rd0_valid``, from 19.9 to 46.4 ps at
``rd1_valid`` and from 43.6 to 59.4 ps at ``eg0_ready``, while the hold arcs
moved by at most 9 ps. The spares of ``pb_reorder`` take free sites, seven of
its 18 clusters in the 5.7 um strip west of its regfile columns, that the
clock tree and the repairs of its later stages would have used. The partition's
own checks on these inputs still pass.

A higher density penalty in ``pb_reorder`` (25 in place of 4) was tried on
the placement alone and not built: it added eight clusters and moved one onto
the north edge beside the request pins. A top built without its own spares
on the new partition views was not run, so the share of the loss that the
top's spares carry is not measured.

What was run and what was not
-----------------------------

Every check named above passed in the third run: at the partitions
placement, grid, size, structure, equiv, rtl, crossings, routing, macros,
lvs, drc, electrical, parasitics, corners, slack, clocks, constrained, sdc,
exceptions, power and ir, and at the top structure, lvs, electrical and
parasitics. The bench, coverage, mutant, gatesim, lock, levels, goals and
record checks were not run, nor any other check of ``pb_top``. The
project's own floorplan check, cell mix, spare inventory, the bad inputs,
the scan shift test of both partitions and the equivalence of
``pb_group``'s placed netlist passed, and ``make ci-flow`` passed in an
empty build folder. Flat timing, the clock insertion check, the scan shift
test of the top and the slice, and the hand-off were not run.
