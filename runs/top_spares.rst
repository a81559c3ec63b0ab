Spares in the top's margins
===========================

The top's spare clusters stood only on the tiles of the spine and the west
column, and the specification exempted the margins and channels from the
25 um reach. A change at a port after tape-out had no spare near it. Every
run below rebuilt ``pb_top`` with ``make THREADS=3 backend-top`` in a copy of
the build of commit ``566d40a`` (the new RTL in the base layers, partitions of
release 1.2), from detailed placement to GDS. The settings file of the top
changed too, so the stages before detailed placement ran again, and their
``5_stitch.odb`` equals the base build's byte for byte. The partitions'
detailed placement ran again on the changed spare scripts and gave the same
``6_place.odb`` byte for byte, so none of their later stages or views ran.

Cause
-----

The inventory of the base build, measured over every logic cell::

  spare inventory: pb_top 22665 logic cells, the farthest 114.6 um from a spare (rebuffer4188), 1515 beyond 25.0 um
  spare inventory: pb_top west_column, 7369 logic cells, the farthest 26.3 um from a spare
  spare inventory: pb_top north_margin, 151 logic cells, the farthest 114.6 um from a spare
  spare inventory: pb_top south_margin, 334 logic cells, the farthest 107.1 um from a spare
  spare inventory: pb_top east_margin, 1036 logic cells, the farthest 74.9 um from a spare

Of the 1,515 cells beyond 25 um, 912 already stood in the placed database
when the spares were added (607 output and 31 input port buffers, 261 repair
buffers), and 603 were added later: 599 hold buffers and four repeaters of
the clock feed of ``pb_reorder`` along the south margin. The routing stage
also moves about 600 input buffers to their pins. A cover of the logic
placed at detailed placement therefore misses most of the margins' final
cells. The west column failed the old measure as well: ``rebuffer9875``, in
a repair chain at (137.6, 198.3) um, stood in a tile that held no logic at
detailed placement and lay 26.3 um from the nearest spare.

Fix
---

- Each margin of the top (north and south strips of 1.08 um, the east strip
  of 5.6 um) takes clusters along its whole length, at the pitch that keeps
  every row site of the margin within 20 um of an anchor, whether or not a
  cell stands there yet. That gives 9, 9 and 6 clusters.
- Points every 5 um on the line from each driver to each of its loads, on
  the rows and clear of the keep-outs, are covered like logic cells. Nets
  that reach a clock pin are left out, because at this stage ``clk`` is a
  plain net of 2,093 pins. This added one cluster.
- The cover step takes every logic cell, wherever it stands, and the spine
  now starts at the west column's edge, closing a strip of 1.08 um that
  belonged to neither area.
- The count stays at 1% of the placed logic cells, with at least three
  spares a cluster at the top, and each cluster keeps its own ties.
- ``make spare-inventory`` measures every logic cell of every level with no
  area left out, names each cell beyond 25 um with its distance in the
  inventory and in ``doc/spare_cells.rst``, and fails on any.

No channel needed a cluster of its own. The floorplan removes the rows in
the channels between the partitions, so the only cells there stand in the
margin rows across their mouths and at the ends of the spine, and the 53 of
them lie within 15.8 um of a spare. No cell is listed as a miss.

Runs
----

==========  ========  ======  ============  ==========  =========
Run         Clusters  Spares  Reach, um     Setup, SS   Hold, FF
==========  ========  ======  ============  ==========  =========
Base        54        233     114.6         +54.9 ps    +8.9 ps
margins 1   82        246     19.8          +49.4 ps    +10.7 ps
margins 2   81        243     19.8          +46.6 ps    +9.8 ps
margins 3   79        237     19.8          +53.4 ps    +9.4 ps
==========  ========  ======  ============  ==========  =========

The first run also covered the wires of ``clk`` and placed its last margin
anchor a whole step past the last covered site, which left one point
0.01 um beyond the cover and cost a cluster of its own. The second
shortened the step by one sample, and the third left the clock nets out.

The worst setup and the worst hold of the top lie on the read request
inputs into ``u_reorder`` in every run. The port buffer of ``rd0_addr[6]``
stands at the same site in the base and in the last two runs, with its hold
buffers within 3 um of it, and the nearest spare is 12.8 um away in the
final run. The first run lost its setup in the capture clock:
``u_reorder/clk`` arrived 7.2 ps earlier at the slow corner, because the
partition clocks were aimed with other leaf sizes on the feed. The second
lost it in the data path: the hold repair chose ``BUFx2`` and ``BUFx4`` at
standard threshold where the base has a ``BUFx2`` at SLVT, on the same
sites, and ``rd0_addr[6]`` reached ``u_reorder`` 7.7 ps later::

  base       912.56 input external delay  1002.55 arrival  1070.91 u_reorder/clk  55.38 slack
  margins 2  909.17 input external delay  1010.21 arrival  1069.86 u_reorder/clk  46.56 slack

The spread between the runs therefore comes from the repair and the clock
aim responding to a small change, not from the spares on these paths. The
third run is the final layout.

Before and after
----------------

=============================  =================  =================
Figure (flow's final report)   Base               Margins 3
=============================  =================  =================
Spares, tie cells, clusters    233, 108, 54       237, 158, 79
Spares, share of logic         1.00%              1.02%
Logic cells, final             22,665             22,730
Reach, every logic cell        114.6 um           19.8 um
Cells beyond 25 um             1,515              0
Reach, west column             26.3 um            19.8 um
Reach, spine                   18.4 um            18.5 um
Reach, north margin            114.6 um           15.5 um
Reach, south margin            107.1 um           19.6 um
Reach, east margin             74.9 um            19.8 um
Reach, channels                15.4 um            15.8 um
Setup WNS, SS                  +54.9 ps           +53.4 ps
Hold WNS, FF                   +8.9 ps            +9.4 ps
TNS, both corners              0                  0
Cells, cell area               29,960, 3,412.8    30,079, 3,421.6
Hold buffers, SLVT             3.03%, 2.29%       3.21%, 2.73%
Congested edges, global route  0                  0
Routing, antenna violations    0, 0               0, 0
Violations after fill          0                  0
=============================  =================  =================

The timing figures are those of ``build/pb_top/logs/top_finish.log``; the
reach figures come from ``make spare-inventory`` on each final database.

The check was seen to fail once: ``make checks-bad-inputs`` removes the
cluster of the east margin nearest (475.6, 120.0) um from the final
database and runs the inventory on it::

  spare cluster removed: cluster 74 at (475.7, 119.2), 5 cells and 2 tie nets
  spare inventory: pb_top 22730 logic cells, the farthest 39.5 um from a spare (hold14380), 393 beyond 25.0 um
  spare inventory: FAIL hold14380 (BUFx4_ASAP7_75t_R, east_margin, 478.1, 118.9) lies 39.5 um from the nearest spare, over the limit of 25.0 um

``make spare-inventory`` run on the same database in place of the final top
wrote the table with its 393 cells and exited 2.

Sign-off
--------

The final layout was judged with ``signoff run signoff/pb_top.toml --only
placement,routing,grid,slack,electrical``, and the base by the whole
sign-off run of the build of ``566d40a``. Placement, routing, grid and
slack pass. The electrical check fails on both, on the scan enable of the
spine's clock gates, which no spare touches::

  fail slew/func/SS: 3 pins over; worst g_spine[1].u_spine.u_clock_gate0.u_cell/SE 0.3613 ns (at most 0.32)

The base reads 0.3664 ns on the same pins.

==================  =====================  =======================
Worst slack         Base                   Margins 3
==================  =====================  =======================
Setup, func, SS     +57.9 ps (rd0_valid)   +60.6 ps (rd1_addr[7])
Hold, func, FF      +6.6 ps (rd1_valid)    +4.2 ps (rd1_valid)
Hold, shift, FF     +6.5 ps (rd1_valid)    +3.9 ps (rd1_valid)
Electrical          fail, 0.3664 ns slew   fail, 0.3613 ns slew
==================  =====================  =======================

The read requests trade setup against hold. The sum of the worst setup
and the worst hold is unchanged (64.4 ps before, 64.5 ps after), but
sign-off now finds 2.6 ps less of it on the hold side, where the flow's own
report reads 0.5 ps more. The data cells of these paths stand 11 um or
more from a spare. Their capture clock runs through the feed of
``pb_reorder`` along the south margin, whose repeaters stand at the same
sites as in the base, 4 to 16 um from the margin's spares, with wires of
the same length within 1.5 um. The flow sizes the hold pad of the read
requests by its own timing, so the loss most likely follows the pad that
its repair chose, but that was not isolated by a run of its own. Release
1.3 signed off at +8.8 ps of hold, so the base already loses 2.3 ps
against it and this layout 4.9 ps, beyond the 2 ps that the release
allows.

What was run and what was not
-----------------------------

Run: the three top builds above, ``make spare-inventory``,
``make checks-bad-inputs`` (without the hand-off read-back, which needs the
hand-off views) and ``make check-floorplan-pb_group check-floorplan-pb_reorder``,
all of which passed, and the sign-off checks above. Not run: the other
sign-off checks of the final layout (among them IR drop, power, DRC, LVS
and clocks), flat timing, the clock insertion check and the hand-off.
