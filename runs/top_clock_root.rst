Clock root of the top
=====================

The top's registers must arrive with ``pb_reorder``'s registers, because
the read request and egress ready ports feed ``pb_reorder`` on budgets that
count from the top's registers. ``pb_reorder``'s clk pin sits at the end of
the trunk of five ``BUFx16f`` repeaters that runs east along the south
margin, and its own tree is deep, so its registers arrive about 430 ps
after the clk port at the slow corner. The top's register tree takes about
250 ps from its root, which stood at the port. Until this change a chain of
``BUFx4f_ASAP7_75t_SL`` delay buffers between the port and the root made up
the difference.

What the chain costs
--------------------

The chain was measured on release 1.3's sign-off runs and on the build of
the new RTL at commit ``566d40a`` (run root 0 below). The flat slice
was loaded as ``make flat-timing`` loads it, one corner a session, and the
top alone with its partitions as their views, as the top's sign-off reads
it. The delay is taken midway between the early and late arrival, from the
chain's first input to its last output. The power is that of
``make power-report``'s session at the typical corner, on the workload
activity of release 1.3's sign-off run of ``pb_top``, so for the new RTL it
is an estimate.

=================================  ===================  ===================
Figure                             Release 1.3          Root 0
=================================  ===================  ===================
Delay buffers ahead of the root    13                   12
Chain delay, slow corner           184.4 ps             171.1 ps
Chain delay, fast corner           113.6 ps             105.2 ps
Chain power                        0.043 mW             0.040 mW
Of which switching                 0.009 mW             0.009 mW
=================================  ===================  ===================

The chain draws 0.016% of the slice's 254.09 mW, so its power does not
matter. Its cost is variation. The launch and capture clocks of a path
between the top's registers and a partition part at the clk port, so the
timer credits no common path (the reports read 0.00 ps of clock
reconvergence pessimism), and the chain's 5% late and early derates count
in full against the path. The share was measured by timing the worst path
of each kind again with the chain's cells and nets derated by 1.0, and
again with no cell or net derate at all:

==================================  ======  ============  ==========  ======
Worst path, root 0                  Corner  All derates   The chain   Share
==================================  ======  ============  ==========  ======
Top registers to partitions, flat   SS      76.9 ps       8.7 ps      11%
Top registers to partitions, flat   FF      32.8 ps       5.2 ps      16%
Partitions to top registers, flat   SS      74.7 ps       8.4 ps      11%
Partitions to top registers, flat   FF      33.8 ps       5.4 ps      16%
Ports into ``u_reorder``, top       SS      36.4 ps       8.7 ps      24%
Ports into ``u_reorder``, top       FF      21.2 ps       5.2 ps      25%
==================================  ======  ============  ==========  ======

Setup is taken at the slow corner and hold at the fast one. Release 1.3
reads the same within 1 ps (9.4 and 5.6 ps for the chain). In the flat
slice the port budgets count from a ``pb_reorder`` register, so there the
chain is no part of the port paths, and on paths between the top's own
registers it is common to both ends and costs nothing.

Register tree on the trunk
--------------------------

The trunk already carries most of the latency that the top needs, and the
partitions share it. In the try, the tree's root moves to the south margin
below its first level and taps the trunk through return repeaters, at the
last trunk repeater from which the top's registers still arrive ahead of
``pb_reorder``'s over both corners. The clock tree stage picks the tap from
its own figures::

   cts: register tree on reorder_clock_feed3, registers +20.3 ps from pb_reorder's over both corners
   cts: register tree on reorder_clock_feed2, registers -33.1 ps from pb_reorder's over both corners
   cts: register tree root clkbuf_0_clk taps reorder_clock_feed2 through 2 return repeaters

Two ways of taking up the remaining 33 ps were built from the placed
database of root 0:

- Root 1 (commit ``613817a``) keeps the delay buffers for the rest.
  It placed one, and the route stage added a second.
- Root 2 (commit ``e46f2d6``) sizes the two return repeaters for the
  balance at the clock tree, at global route and again on the extracted
  wires, before any delay buffer is added. It ends with ``BUFx8`` and
  ``BUFx3`` return repeaters and no delay buffer::

   clock: register_clock_return1 BUFx3_ASAP7_75t_L, top registers -0.1 ps from pb_reorder's over both corners
   clock: register_clock_return0 BUFx8_ASAP7_75t_L, top registers -0.1 ps from pb_reorder's over both corners
   clock: +0 delay buffers ahead of clkbuf_0_clk/A

Results
-------

The flat slice of each run was timed by ``make flat-timing`` and
``make clock-insertion`` with ``FLAT_LEVEL_DIR`` naming the run's final
netlist and its parasitics from the project's extraction step, beside the
partitions' release 1.3 sign-off runs, whose layouts this build keeps. The
top's own reading times the top with its partitions' views, in the same
way as the derate table above. The top's sign-off figures come from
``signoff run signoff/pb_top.toml --only slack,clocks,electrical`` on
root 2, from the whole sign-off run of root 0's commit, and from release
1.3's release run.

=====================================  ============  ============  ============  ============
Figure                                 Release 1.3   Root 0        Root 1        Root 2
=====================================  ============  ============  ============  ============
Delay buffers ahead of the root        13            12            2             0
Return repeaters                       0             0             2             2
Flow's final setup, SS                 \-            +54.9 ps      +29.6 ps      +57.8 ps
Flow's final hold, FF                  \-            +8.9 ps       +9.5 ps       +9.1 ps
Flat setup, SS                         +47.8 ps      +52.7 ps      +32.1 ps      +52.7 ps
Flat hold, FF                          +7.5 ps       +8.1 ps       +8.0 ps       +8.3 ps
Top setup, SS, own reading             +51.5 ps      +55.7 ps      +28.2 ps      +58.7 ps
Top hold, FF, own reading              +7.5 ps       +6.1 ps       +8.0 ps       +8.3 ps
Top setup, SS, sign-off                +51.6 ps      +57.9 ps      \-            +58.4 ps
Top hold, FF, sign-off                 +8.8 ps       +6.6 ps       \-            +9.6 ps
``clk`` insertion, late (limit 595)    493.8 ps      490.0 ps      476.1 ps      473.5 ps
``clk`` spread SS / FF (limit 100)     75.8 / 60.6   72.6 / 60.5   68.2 / 60.5   68.7 / 60.6
Return hold at FF, worst group         +74.3 ps      +72.1 ps      +76.5 ps      +77.3 ps
Top registers from ``u_reorder``'s     +8.9 / -9.0   +2.5 / -15.8  +7.9 / -10.3  +7.2 / -15.2
Hold buffers of ``pb_top``             4.40%         3.25%         \-            2.09%
SLVT cells of ``pb_top``               5.99%         3.03%         \-            2.49%
Slice power (estimate)                 254.13 mW     253.46 mW     \-            253.32 mW
=====================================  ============  ============  ============  ============

The offset of the top's registers from ``pb_reorder``'s is the difference
of their mean arrivals in the flat slice, slow / fast. The power is the
breakdown's total, each partition counted with its release 1.3 run, on
release 1.3's activity, where sign-off gave 254.09 mW. Root 0's own
sign-off run gave 253.77 mW on its own workload.

Root 0 already missed the top's hold bar of release 1.3 less 2 ps by
0.2 ps: its worst hold path was the ``rd1_valid`` input at +6.6 ps. In
root 2 that input reads +11.7 ps in the own reading and is no longer among
sign-off's ten worst, and the worst hold path of the top is a scan path
between the two lanes' slot registers at +9.6 ps, which root 0 read at
+9.2 ps. The sign-off run of root 2 passed slack and clocks
and failed electrical on three scan enable pins of the spine's clock
gates (``g_spine[3].u_spine.u_clock_gate0.u_cell/SE`` at 0.364 ns against
0.32 ns), as root 0's whole run did at 0.366 ns. The tree of the scan
enable is no part of this change.

In root 2 the return repeaters carry 3.8 ps of derate at the slow
corner and 2.2 ps at the fast one on the worst paths between the top's
registers and the partitions, in place of 8.7 and 5.2 ps. The trunk up to
the tap is common to the top and to the partitions fed beyond it, and the
timer now credits it (16.2 ps at the slow corner, where the worst path
ends in ``u_group1``, and 6.1 ps at the fast one, where it ends in
``u_group0``, whose feed leaves the trunk one repeater earlier). All
derates on those paths fall from 76.9 to 65.5 ps at the slow corner and
from 32.8 to 27.7 ps at the fast one. The port paths into ``u_reorder``
keep their derate (33.7 and 20.7 ps), because the timer credits no common
path between a port's reference register and its capture, so only their
total latency counts there.

Root 1 lost 20 to 27 ps of setup on the read request inputs. Its worst
path, ``rd0_addr[9]`` into ``u_reorder``, carries two hold buffers that the
global route stage inserted, where the inputs of both builds read about 4
ps short of hold before repair (-4.2 ps in root 0, -4.8 ps in root 1). The
route stage then moved the top's registers by a whole delay buffer on the
extracted wires, earlier in root 0 and 14 ps later at the slow corner in
root 1, and the budgets of ``rd*`` move with them. The flow's final report
gives the path's data delay as 113 ps in root 1 against 90 ps in root 0.
Root 0's inputs were padded again at the route stage, while root 1 kept
pads it no longer needed (its ``rd*`` hold reads +18.4 ps at the top). With
the repeaters sized on the extracted wires, root 2 leaves the top within
0.1 ps of its aim and adds no buffer at the route stage.

Root 2 builds the same again. A second build in a folder of its own
gave a final DEF equal byte for byte.

Decision
--------

Root 2 is taken. It removes every delay buffer ahead of the top's
register tree, keeps the balance with ``pb_reorder`` within 0.1 ps over
both corners, and meets every clock bar with more room than release 1.3
(insertion 473.5 ps, spread 68.7 ps, return hold +77.3 ps). At sign-off
the top gains 6.8 ps of setup and 0.8 ps of hold on release 1.3, and flat
timing gains 4.9 ps and 0.8 ps.

Not run
-------

Root 1 was not signed off, and root 2 was signed off only on slack, clocks
and electrical. The derate shares and the root's power were measured in
sessions outside the repository, which load the slice as
``make flat-timing`` and ``make power-report`` do. The power figures of the
table rest on release 1.3's activity, because the workload was not run on
the new layouts. ``make cell-mix`` was not run on root 1. The groups' own
delay buffers (38 cells, 0.13 mW) stay as they are, and a feed that took
them out was not tried.
