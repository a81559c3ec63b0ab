Clock gates of the return buffers
=================================

The power breakdown of ``pb_reorder`` on the workload (``make
power-report``) put 123.6 of its 140.9 mW of cell and macro power in the
clock pins of the 20 return buffer regfiles. Their ``wclk`` and ``rclk``
toggled every cycle, while each group's returns arrive in 34% of the cycles
and each slot is read once. Each return buffer now has a ``pb_clock_gate``
that passes the clock only in a cycle with ``rt_valid`` or ``read_enable``,
and ``scan_en`` drives its test enable as at the top's gates. The regfile
model holds its read data when the read clock stops, as it does at an edge
without a read enable, so the egress sees the same words.

The gate passes 53 to 55% of the clock edges in the workload run. Each
buffer is written in 34 to 35.5% of cycles and read as often, and both
meet in about 15% of cycles. The sign-off power averages the whole run,
fill and drain included (1.39 returns a cycle). At the sustained read rate
of 1.747 a cycle the gates would pass about 68% of edges, about 84 mW at
the regfile clock pins and 121 mW for ``pb_reorder``, an estimate from the
activity that no sign-off run has made. Separate gates for the
write and read ports would bring each pin to 34%, at the cost of a second
branch and a second leaf per regfile. That was not tried.

Clock branches
--------------

The branch of each group is a driver on the register tree, the clock gate
among the five regfiles of its group and a leaf beside each regfile, which
the clock tree stage finds by the gate that drives the regfile clock pins.
The driver is hung, aimed and sized as before, and the gate is sized with
it. Three other arrangements, with the gate as the branch root, were
built first and dropped:

=========================================  =================  ==========================
Arrangement                                Register mean      Macro clocks from the mean
=========================================  =================  ==========================
Among its leaves, taps up to 150 um        +39 ps (slow)      -43.5 to -7.2 ps (slow)
Moved halfway to its tap                   +27 ps (slow)      -61.4 to -10.6 ps (slow)
Among its leaves, taps up to 30 um         +6 ps (slow)       -37.6 to +72.8 ps (slow)
Driver, then the gate among its leaves     +18 ps (slow)      -35.6 to +1.2 ps (slow)
=========================================  =================  ==========================

These are the clock tree stage's figures against 214.1 ps before the
change. With the gate hung on the tree, its wire of 65 to 143 um loaded the
root and first-level nets, which every register shares. Near taps are too
late for the north groups, whose regfiles then trailed the registers and
took 10.4% of the area in hold buffers.

With a fixed ``ICGx4_ASAP7_75t_R`` the gate alone took 79 ps at the slow
corner and 38 ps at the fast one, and behind its slow edges each leaf took
52 and 24 ps. The branches then led by more at the fast corner than at
the slow one. With ``ICGx8DC_ASAP7_75t_L`` they led by 11 to 17 ps more
at the slow corner. Each branch now picks its gate from both cells at
both thresholds together with the driver's size, on the sum of the misses
at both corners. Lead of each group over ``pb_reorder``'s own register
mean after routing:

==========  ===============  ===============  ===============
Group       Before           Fixed gate       Gate and driver
==========  ===============  ===============  ===============
0           32.6 / 14.9 ps   -2.3 / 11.1 ps   37.6 / 31.5 ps
1           2.1 / -7.7 ps    9.3 / 14.6 ps    38.2 / 27.5 ps
2           41.7 / 29.9 ps   19.9 / 28.3 ps   30.5 / 27.0 ps
3           30.7 / 20.2 ps   41.7 / 49.5 ps   7.3 / 6.0 ps
==========  ===============  ===============  ===============

Figures are slow / fast. Group 3 lies between two tree levels. On the
first-level net it trails its aim by 28 ps at both corners, and the root
net is earlier than its aim by more than the cells can make up. A lead
given apart by corner (26 ps slow, 41 ps fast) was also built. It moved
the leads by less than 5 ps and left the slow setup 0.1 ps short, so it
was not kept.

Results
-------

Sign-off ran ``slack,electrical,ir,clocks,power,parasitics`` on
``pb_reorder`` before and after, and the power breakdown was read on each
run's activity:

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
Power (sign-off)                   160.9 mW    104.6 mW
Macro clock pins                   123.6 mW    67.7 mW
Clock tree buffers                 3.6 mW      3.4 mW
Clock gates                        0           0.04 mW
Setup slack, SS                    44.4 ps     11.9 ps
Hold slack, FF                     11.7 ps     6.5 ps
Static IR drop                     0.315%      0.305%
Hold buffers, share of area        4.8%        3.2%
SLVT, share of cells               4.3%        4.3%
Cells                              32,854      31,853
=================================  ==========  ==========

The sign-off power adds 1 mW for each regfile to the cells' figure. The
worst hold path now ends at a group 3 regfile, whose clock leads by only
7 ps::

   Startpoint: g3_rt_data[10] (input port clocked by clk)
   Endpoint: g_group[3].u_return_buffer.g_word[0].u_rf.u_regfile
                                           0.0065   slack (MET)

The gate enables join the setup paths at the slow corner, where
``g1_rt_valid`` reaches its gate with 15.2 ps to spare. The testbench,
coverage and mutant checks pass with the survivors listed before and no
new one, at ``pb_reorder`` (93, 105 and 106) and at ``pb_top`` (29 and
109). The equiv, rtl and structure checks pass on ``pb_reorder``'s final
netlist. The placed netlist is proved equal to the RTL by ``make
equivalence-pb_reorder``, whose reference now reads the kit's sequential
cells for the clock gate.

The flat slice (``make clock-insertion``, ``make flat-timing``) was
measured with ``pb_top`` built on the gated ``pb_reorder``:

==========  =====================  =====================
Group       Lead before            Lead after
==========  =====================  =====================
0           35.2 / 5.0 ps          42.9 / 18.6 ps
1           -2.2 / -16.9 ps        36.5 / 14.6 ps
2           41.8 / 17.7 ps         37.8 / 15.0 ps
3           30.3 / 12.7 ps         6.2 / -7.0 ps
==========  =====================  =====================

The figures before are those of the second clean run (run record Closure
of the first whole sign-off, section Clean runs), of the same commit
without the gates. The gap between the corners went from 15 to 30 ps to
13 to 24 ps, and two groups lie in the window at the slow corner, as
before (1 and 2 now, 0 and 3 before). No group reaches it at the fast
corner. At the top, ``pb_reorder``'s registers arrive within 7 ps of
the groups' at the slow corner (438.7 ps against 436.5 to 445.5 ps) and 12
to 15 ps after them at the fast one (290.5 ps against 276.0 to 278.9 ps),
because its own tree slows by 87 ps between the corners and
``pb_group``'s by 64 ps. That
share of the gap is not in the branches. Flat timing passes at both
corners, with 24.7 ps of setup at the slow corner and 9.4 ps of hold at
the fast one, and the returns keep 57 to 96 ps of hold at the fast corner.

``pb_group`` builds exactly as before: its clock tree and global route
databases are the same, byte for byte, with the old and the new scripts.

Not run: a whole sign-off of any level, gatesim, crossings, drc and lvs of
``pb_reorder``, and the top's own checks beyond the flat slice.
