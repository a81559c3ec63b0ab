Closure of the first whole sign-off
===================================

The first whole sign-off (run record First whole sign-off of every level)
left ``pb_top`` with three failed checks and the project's own clock check
failing and untrusted. This record gives the cause and fix of each class,
with the trial runs that decided them, and then the clean run from an empty
``build/`` that followed. The trials were made on copies of the first whole
sign-off's databases, each rebuilt from the stage that its change touched.

Static IR drop at the top
-------------------------

Sign-off feeds a partition's current into its abstract at the ends and the
middle of every M6 supply pin. The pins are 0.288 um wide, so each um of pin
costs 1.3 ohm, and with one M7 strap of each supply every 10.8 um those
points lay 5 to 12 um from a join. A copy of the sign-off analysis on the
old grid, with one part of the grid at a time set to almost no resistance,
showed where the drop came from:

==================================  ======  ======
Part set to almost zero resistance  VDD     VSS
==================================  ======  ======
None, as built                      1.58%   1.49%
M6 to M7 cuts                       1.55%   1.46%
M7 and its vias                     1.35%   0.94%
M8 and its vias                     1.28%   0.62%
M9                                  1.36%   0.94%
The partitions' M6 pins             0.51%   0.66%
==================================  ======  ======

The top's grid script now finds each partition master by query and puts
M7 straps of the two supplies alternately at half the join pitch across
its whole pin span (2.686 um over the groups, 2.482 um over ``pb_reorder``),
with ``-cut_pitch {0.34 0.08}`` on the M6 to M7 joins. A group now has 425
joins on each supply where it had 204.

============================  ==================================  ==================================
Figure (top rebuilt from the  Before                              After
grid stage, sign-off ``ir``)
============================  ==================================  ==================================
VDD                           1.58% at u_group1 (345.2, 192.7)    0.99% at u_reorder (445.4, 119.4)
VSS                           1.49% at u_reorder (445.4, 119.0)   1.04% at (478.2, 106.4)
Global route overflow         0                                   0
M7 use at global route        2.56%                               2.72%
============================  ==================================  ==================================

Power of pb_reorder
-------------------

``make power-report`` reads a partition's final layout with the typical
parasitics and workload activity of its sign-off run. On the first whole
runs it explains ``pb_reorder``'s 160.8 mW against 45.0 mW for a group:

====================================  ==========  ==========
mW, typical corner, workload          pb_reorder  pb_group
====================================  ==========  ==========
Macro clock pins (kit views)          123.6       18.9
Macro data pins                       1.1         0.2
Per-macro estimate added by sign-off  20.0        15.0
Clock network of the registers        8.4         6.3
Register data                         2.0         1.5
Combinational cells                   5.7         3.0
Total                                 160.8       45.0
====================================  ==========  ==========

The kit's regfile view charges 1.345 pJ on every edge of ``wclk`` and
``rclk`` whatever the enables hold, 3.09 mW a pin, and all 40 pins run on
the free-running ``clk`` while each group's return buffer is written or
read in about 35% of cycles. That is a power fault of the design. The
registers, although 90% of them hold by an enable mux and none is gated,
draw 6.9 mW in all. A clock gate per group's return buffer, through the
clock-gate wrapper, passed the bench, coverage and mutant checks of
``pb_reorder`` and ``pb_top`` in a trial of the RTL, with an estimated saving
of 40 to 80 mW. It was not laid out in this round and is not in the
design (see What is open).

Electrical at the top
---------------------

The functional case analysis held ``scan_en`` at 0 through every repair,
and at the top the clock gates' SE pins stayed on the port's net. The trial
of the last session, a slew repair with ``scan_en`` free after detailed
routing, cost 177 ps because ``repair_design`` then worked on every net of
the top, not only on the ``scan_en`` tree. It buffered 873 nets against the
rule for nets into or over hardened blocks, among them the functional net
from ``u_reorder/scan_out[2]`` to the ``scan_out[18]`` port buffer, which
gained a wire buffer and five repeaters and arrived 202 ps later.

``scan_en`` is now a designed tree at every level (``flow/scan_enable.tcl``),
built in the scan stitch before the clock tree, repaired alone in the shift
mode and then held fixed. On trial builds from the stitch stage:

==========  ===================  ===================  ===============
Level       Worst scan_en slew   Setup, functional    Tree buffers
==========  ===================  ===================  ===============
pb_group    169.1 to 176.2 ps    +28.0 to +18.0 ps    230 to 135
pb_reorder  253.7 to 201.8 ps    +34.7 to +21.2 ps    287 to 165
pb_top      342.0 to 279.2 ps    +1.8 to -10.5 ps     266 to 192
==========  ===================  ===================  ===============

The top's setup miss in that trial was on ``rd0_valid`` into ``u_reorder``
and came from the clock offset treated below, not from the tree.

DRC at the top
--------------

The grid's vias onto the regfiles' M4 supply pins in ``pb_reorder`` drew
pads as tall as the pin, 0.096 um, an even multiple of M4's width, and the
top's drc sees them without the pins. Each via now has one cut in a
0.072 um pad inside the pin. On the flow's deck, windows 2 um round five
regfiles drawn without pins went from 74 M4.W.3 markers each to none, and
``pb_reorder``'s own drc and static drop (0.33% and 0.29%) were unchanged on
a routed copy. The 'tool:' row is no longer needed.

Clock insertion, skew and timing at the top
-------------------------------------------

The project's former clock check ran the router's extraction on each
level's database but never handed it to the timer, so every clock net was
timed without wires (``pb_reorder``'s registers read 119.9 ps behind its
pin against 233.6 ps with the sign-off parasitics). The check now measures
the flat slice, one corner a session, at all 23,752 register and macro
clock pins (run record Flat clock insertion measurement). On the first
whole sign-off's layouts it found a ``clk`` spread of 133.6 ps at the slow
corner and return leads of 44.8 to 99.0 ps there.

Two causes lay behind that spread and behind the top's +1.8 ps of setup on
the read request ports. The top aimed each group's pin at a 32 ps return
lead at the fast corner on placement estimates, through 5 to 16 delay
buffers that slow about 1.6 times at the slow corner, and on the extracted
wires ``pb_reorder``'s trunk came out 30 to 40 ps earlier than estimated.
The read request ports, whose budget counts from the top's registers, then
lost 76 ps to the offset between those registers and ``pb_reorder``'s.

The top now aims the groups' registers and its own at ``pb_reorder``'s over
both corners, and aims them again by whole delay buffers after the first
detailed route. Inside ``pb_reorder`` the regfile branches are aimed at both
corners with strong roots and sized again once routed.

==================================  ================  ================  ================
Top route trial                     Before            Lead aimed again  Registers
                                                      after route       balanced
==================================  ================  ================  ================
Sign-off setup, func SS             +1.8 ps           +20.0 ps          +20.3 ps
Sign-off hold, FF                   +9.4 ps           +9.4 ps           +10.2 ps
Partition registers, SS             401 to 481 ps     387 to 454 ps     413 to 429 ps
Top registers, SS                   466 ps            411 ps            424 ps
Hold buffers                        3.5%              3.5%              2.8%
==================================  ================  ================  ================

======================  ==================  ==================
pb_reorder trial from   Before              After
clock tree synthesis
======================  ==================  ==================
Regfile leads, SS       13.6 to 51.2 ps     30.6 to 44.3 ps
Regfile leads, FF       12.9 to 51.8 ps     17.6 to 28.4 ps
Sign-off setup, hold    +34.7, +11.7 ps     +38.3, +12.6 ps
Hold buffers            3.5%                4.1%
======================  ==================  ==================

The fast-corner leads stay below the planned 30 ps. A strong branch slows
60 to 75 ps from the fast to the slow corner and the register tree 86 to
89 ps, so one aim cannot hold a 10 ps window at both corners, and the
only tree nets within reach of group 3's branch arrive 58 ps apart at the
fast corner.

Functional scan outputs
-----------------------

The first clean run (below) missed flat timing at the slow corner by
15.7 ps on ``u_reorder``'s chains to ``scan_out[19]`` and ``scan_out[20]``
in the functional mode. Each partition chain took one strip of the die
along its long side, and ``pb_reorder``'s strips reach 170 um from its scan
pins on the west edge, so the chain end (``u_dispatch.spare_addr[7]`` and
``[5]``) drove its pin through 242 ps of repeaters inside the port's output
budget. The view-based top run read that arc with 41.2 ps to spare, but the
flat timer did not.

The stitch now ends each chain on the free flop nearest its ``scan_out``
pin, taken from whichever chain held it, so that the long wire lies on the
hop into the chain end, which has the whole cycle. In the second clean run
the chain ends of ``pb_reorder`` lie 0.7 to 2.8 um from their pins and
those of ``pb_group`` 0.6 to 1.6 um, and the worst flat path at the slow
corner is inside ``u_group1`` at +46.6 ps.

Surviving mutants
-----------------

The nine survivors were read against the RTL. Seven change no port in the
specified use: the scheduler's age bits in ``pb_group`` (94, 107) and
``pb_top`` (109) change only an order that the interface notes now declare
free, with the delay bounds that hold; the RAM enables held on
(``pb_group`` 8, ``pb_top`` 29) and ``pb_reorder``'s request bank load (93)
affect power only; ``pb_reorder``'s levels flag (105) and tracker push (106)
are equivalent forms. The read-return reset mutant (``pb_group`` 28) is
covered by the minimum reset length, and the new ``reset_clk`` read with
an injected error fails on a copy of the RTL without that reset. The busy
flag mutant (``pb_group`` 5) shows at ``STATUS`` for two or three cycles
after extra frees, and no bench case reaches that window.

Clean runs
----------

Each clean run was one ``make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff``
in a fresh clone with ``build/`` empty: the partitions, their views, the
top, the whole sign-off of each level in turn and then ``make checks``. The
first, of commit ``27acb6f``, took 61 minutes, and its databases and logs
were lost with the machine that ran it, so only the figures recorded at the
time remain. The second, of commit ``47e0ea5``, took 71 minutes, 54 of them
in sign-off (the top's static drop analysis alone took 31).

========================================  =========================  =========================
Figure                                    Clean run 1 (``27acb6f``)  Clean run 2 (``47e0ea5``)
========================================  =========================  =========================
``pb_group`` verdict, setup, hold         PASS, +18.0, +10.7 ps      PASS, +34.3, +10.1 ps
``pb_reorder`` verdict, setup, hold       PASS, +21.8, +10.6 ps      PASS, +44.4, +11.7 ps
``pb_top`` verdict, setup, hold           PASS, +30.8, +9.6 ps       PASS, +44.0, +9.2 ps
Static drop, worst rail                   0.42%, 0.38%, 1.05%        0.42%, 0.31%, 1.03%
Power, slice                              357.6 mW                   356.9 mW
Flat timing, setup SS                     -15.7 ps (fail)            +46.6 ps
Flat timing, hold FF                      +7.6 ps                    +5.5 ps
Hold on the returns, FF                   78.0 ps or more            67.7 ps or more
``clk`` insertion, latest, SS             494.6 ps                   469.2 ps
``clk`` spread, SS and FF                 74.0, 45.2 ps              65.9, 50.3 ps
Return leads, SS                          10.6 to 44.3 ps            -2.2 to 41.8 ps
Return leads, FF                          -5.2 to 15.4 ps            -16.9 to 17.7 ps
Hold buffers, share of area               6.29%, 6.41%, 3.42%        5.66%, 5.03%, 2.29%
SLVT, share of cells                      1.77%, 8.43%, 3.94%        2.14%, 5.30%, 4.00%
Logic cells as placed, slice              123,039                    120,787
========================================  =========================  =========================

The release run of commit ``0f6a21b``, with the return buffers' clock
gates, is the third clean run, and run record Release 1.0 gives its
figures. The check lines and verdict of each level's sign-off stand in
``clean2_signoff.txt``. In the second run every own check passed but the
clock check: scan shift through all 4, 5 and 26 chains (the top with its
partitions linked), the four-state reset simulation, utilization (56.3% and
56.2%), cell mix and flat timing at both corners. The clock check failed on
the return leads alone, as the run's report shows::

  u_group0 returns to return buffer 0  35.2       5.0        30 to 40  FAIL
  u_group1 returns to return buffer 1  -2.2       -16.9      30 to 40  FAIL
  u_group2 returns to return buffer 2  41.8       17.7       30 to 40  FAIL
  u_group3 returns to return buffer 3  30.3       12.7       30 to 40  FAIL

The branch of return buffer 1 came out worse than in the first run. After
routing, ``pb_reorder``'s four branch roots missed their aims by 9.4 to
75.5 ps summed over both corners, and the worst of them,
``macro_clock_0_driver3``, is the root of return buffer 1. Two roots also
serve words of two return buffers (buffers 0 and 2), because the branches
are cut by position along the regfile column, so those buffers cannot be
aimed apart. The sign-off
runs of ``pb_top`` timed the partitions by their Liberty views, which is
why the flat run is needed for the figures above.
