Write and read gates of the return buffers
==========================================

With one clock gate per return buffer, the release 1.0 power breakdown of
``pb_reorder`` on the workload still put most of the partition's power in
the regfile clock pins::

   macro clock pins                       67.74   80.1
   g_group[2] macros                      17.61   20.8

The gate passed the clock to ``wclk`` and ``rclk`` together in every cycle
with ``rt_valid`` or a read enable, 53 to 55% of the edges over the whole
run. Each buffer now has a write gate on ``rt_valid`` that drives the five
``wclk`` pins and a read gate on its read enable that drives the five
``rclk`` pins, so each pin sees only its own accesses. The egress still sees
the same words, because the regfile holds its read data while ``rclk`` is
stopped, as it does at an edge without a read enable.

Enable setup
------------

Release 1.0 had lost 32.5 ps of sign-off setup when the gates went in
(44.4 to 11.9 ps). The second of its five worst sign-off paths ended at a
gate enable, and in the flow's own final timing three of the four gate
enables were among the twenty worst, at 7.3 to 16.2 ps::

   Startpoint: g1_rt_valid (input port clocked by clk)
   Endpoint: g_group[1].u_return_buffer.u_clock_gate.u_cell
     0.0489    0.8354 ^ _20353_/Y (OR2x2_ASAP7_75t_SL)
     0.0013    0.8367 ^ g_group[1].u_return_buffer.u_clock_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_R)
    -0.1176    0.8520   library setup time
                                        0.0152   slack (MET)

The gate's clock pin sits about 170 ps ahead of the register mean, because
the gate and a leaf stand between it and the regfile pins, which lead the
mean by 35 ps. Into that early edge came the OR of ``rt_valid`` and the read
enable, 49 to 56 ps, and the 117 ps of enable setup of the RVT ICGx8DC that
the aim had picked for its clock delay. The read enable reached the same OR
with 11.5 ps to spare. The separate gates take the OR out of both paths, and
ICGx8DC in RVT is no longer among the gate cells that the aim may choose
(ICGx4 in LVT and RVT and ICGx8DC in LVT need 44 to 77 ps). In the flow's
final timing the write enables now keep 51.9 to 103.4 ps and the read
enables 120.8 to 152.9 ps at the slow corner. The other paths at the head
of release 1.0's list were port paths (``g1_rt_slot[2]`` into a tracker at
11.9 ps, ``eg0_ready`` at 15.8 ps, ``g3_rq_row[4]`` at 17.8 ps). They came
out above 42 ps in both builds below, and no run here shows why they had
fallen.

Clock branches
--------------

Each gate is the middle of a branch of its own: a driver hung on the
register tree, the gate among the leaves of its five regfiles, and one leaf
beside each regfile pin that it clocks. The clock tree stage now gives a
regfile a leaf for each clock net that reaches its clock pins, so ``wclk``
and ``rclk`` get separate leaves, while a macro whose pins share one net
(every ``pb_group`` macro) keeps one leaf as before.

The first build aimed the branches as before. Group 3 lies near the clock
pin, between the root net and the only first-level net, and at global
routing its branches moved to the first-level net, where they trailed the
register mean by 3 to 10 ps. Sign-off hold then fell to 4.5 ps on the group
3 returns::

   Startpoint: g3_rt_data[54] (input port clocked by clk)
   Endpoint: g_group[3].u_return_buffer.g_word[0].u_rf.u_regfile
     0.0468    0.1365 ^ macro_clock_gate6_driver/Y (BUFx12f_ASAP7_75t_L)
                                        0.0045   slack (MET)

A hold margin of 17 ps in place of 10 covered it in the flow, but the extra
repair at the route stage left an input path with a 251 ps slew and
-16.5 ps of setup, so it was dropped. Because hold binds on the returns and
setup into the write pins has about 400 ps to spare, the aim now counts a
branch that trails its target three times as much as one that leads it
(``macro_clock_late_weight``). Group 3 then stays on the root net and leads
by 53 to 59 ps, and no branch trails the mean.

Results
-------

Sign-off ran ``slack,electrical,clocks,power,ir`` on each build, and
``power`` again with the steady-state window on the kept build and on
release 1.0, the clean build of commit ``0f6a21b``:

===============================  ===========  ===========  ===========
Figure                           Release 1.0  First build  Kept build
===============================  ===========  ===========  ===========
Power, whole run (sign-off)      104.6 mW     81.6 mW      81.4 mW
Power, steady-state window       123.3 mW     \-           94.2 mW
Setup slack, SS                  11.9 ps      42.3 ps      43.8 ps
Hold slack, FF                   6.5 ps       4.5 ps       12.4 ps
Macro clock pins, whole run      67.7 mW      \-           44.5 mW
Static IR drop                   0.305%       0.351%       0.259%
Hold buffers, share of area      3.2%         3.8%         2.4%
SLVT, share of cells             4.3%         5.9%         5.6%
Cells                            31,853       32,482       31,762
===============================  ===========  ===========  ===========

The macro clock pins are the power breakdown's figure (``make
power-report-pb_reorder``) on each sign-off run's activity. Hold buffers,
SLVT and cells are the flow's final figures. The window runs
from 326.819 to 1660.319 ns of the workload, 1,500 cycles at the sustained
rates of 1.997 writes and 1.747 reads a cycle. The sign-off power adds 1 mW
for each regfile, so the regfile figures are estimates.

Arrival at each regfile clock pin after routing, against the register mean
of 253.6 ps (slow) and 168.3 ps (fast), ranges by group as follows:

==========  ===================  ===================  ===================
Group       Branch tap, sizes    ``wclk`` slow/fast   ``rclk`` slow/fast
==========  ===================  ===================  ===================
0           root net, BUFx6f,    -47 to -36 /         -51 to -40 /
            ICGx8DC LVT          -37 to -25 ps        -39 to -29 ps
1           root net, BUFx6f,    -48 to -45 /         -47 to -44 /
            ICGx8DC LVT          -32 to -29 ps        -31 to -28 ps
2           root net, BUFx16f    -34 to -32 /         -37 to -35 /
            and BUFx12f, ICGx4   -36 to -35 ps        -39 to -38 ps
            RVT
3           root net, BUFx8,     -54 to -53 /         -55 /
            ICGx4 RVT            -58 to -57 ps        -59 to -58 ps
==========  ===================  ===================  ===================

The testbench, coverage and mutant checks pass on the RTL with the three
survivors listed before (93, 105 and 106) and no new one. ``make
equivalence-pb_reorder`` proves the placed netlist equal to the RTL.
``pb_group`` builds exactly as before: its synthesized netlist equals that
of release 1.0, and its clock tree and global route databases from release
1.0's placed database are the same, byte for byte, with the old and the new
scripts.

Not run: a whole sign-off of any level, gatesim, equiv, rtl, structure,
crossings, drc and lvs of ``pb_reorder``, the top's flat timing and clock
insertion on the new ``pb_reorder``, and the top's function checks.
