Clock gates of the banks
========================

The power breakdown of ``pb_group`` on the workload in release 1.0 (``make
power-report`` on the whole sign-off run) put most of the group's power in
the bank macros' clock pins::

   u_bank0 macros                          9.55   31.9
   u_bank1 macros                          9.55   31.9
   macro clock pins                       18.93   63.2

That is 18.93 of 29.96 mW in cells and macros, before the 15 mW that
sign-off adds for the six macros. Every macro was clocked on every edge,
while the scheduler reads or writes a bank in about half of the cycles. A
macro does nothing at an edge with ``ce_in`` low and holds its read data,
so each bank now has a ``pb_clock_gate`` whose enable is the bank's own
``ce_in`` (a read or a write in that cycle) and whose test enable is
``scan_en``. The gate clocks the bank's three macros.

Clock branches
--------------

Each gate is the root of its bank's branch. It is placed at the middle of
the leaves of its three macros, which puts it in the rows above the tag
macro, beside the pin edge of the inner data macro. Its clock pin is hung
on the register tree and aimed like the other macro branches, at the
registers' mean arrival on the fast corner (the lead of ``pb_group`` is 0),
and each round picks the tree net and the gate cell together. No driver
stands ahead of the gate, because the register tree runs close to both
banks. Both gates ended on the first-level net ``clknet_1_0_0_clk``, whose
driver stands at (68.5, 67.2) um.

=========  ==============  =====================  ===========  =================
Gate       Place (um)      Cell                   To driver    Clock pin, SS/FF
=========  ==============  =====================  ===========  =================
u_bank0    (37.7, 69.9)    ``ICGx5_ASAP7_75t_L``  33 um        71.6 / 43.4 ps
u_bank1    (92.4, 69.9)    ``ICGx4_ASAP7_75t_L``  27 um        68.7 / 40.5 ps
=========  ==============  =====================  ===========  =================

The gate's arrivals are at its clock pin after routing, midway between
early and late. The macro clock pins then arrive as follows, against the
mean of the registers (153.4 ps at the slow corner, 90.7 ps at the fast
one):

==========================  ===================  ===================
Macro                       Slow                 Fast
==========================  ===================  ===================
``u_bank0.u_data_high``     160.7 ps, +7.3 ps    93.4 ps, +2.7 ps
``u_bank0.u_data_low``      158.7 ps, +5.3 ps    91.6 ps, +0.8 ps
``u_bank0.u_side``          160.3 ps, +6.9 ps    93.0 ps, +2.3 ps
``u_bank1.u_data_high``     160.5 ps, +7.1 ps    90.6 ps, -0.1 ps
``u_bank1.u_data_low``      158.6 ps, +5.2 ps    88.8 ps, -1.9 ps
``u_bank1.u_side``          159.5 ps, +6.1 ps    89.7 ps, -1.0 ps
==========================  ===================  ===================

Release 1.0 had them at +0.9 to +7.6 ps (slow) and -5.8 to +1.0 ps (fast)
with a buffer as each side's root. Inside the partition every macro clock
pin lies far within the insertion limit and the skew limit of the
specification. The flat slice was not measured.

The gate's enable is the scheduler's result, which also drives ``ce_in``.
The gate's clock arrives about 90 ps before the macros' at the slow corner
(its own delay and the leaf's), so the enable has that much less time than
``ce_in``, which met setup with 157 ps in release 1.0. A DC cell needs 107
to 118 ps of enable setup at SS, so only the ICGx3, ICGx4 and ICGx5 cells
(about 45 to 60 ps) are offered. After routing the enable meets setup with
145.7 ps (``u_bank0``) and 103.5 ps (``u_bank1``) at the slow corner, and
hold with 172.7 and 185.5 ps at the fast corner. Both setup paths start at
``u_read_queue.row[1]`` and pass the hazard compare. The clock tree stage
gave this path to ``u_bank1``::

   u_read_queue.row[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)     169.12
   u_bank1.u_clock_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)        760.59   data arrival time
   u_bank1.u_clock_gate.u_cell/CLK (ICGx4_ASAP7_75t_L)        953.21
   library setup time                                         -58.48
                                                              120.53   slack (MET)

No gate enable appears among the worst setup paths of sign-off.

Return outputs
--------------

The first layout with the gates met every check, but its setup slack fell
from +34.3 to +22.0 ps on the ``rt_*`` outputs and its hold from +10.07 to
+10.03 ps::

   Endpoint: rt_data[245] (output port clocked by clk)     0.0220   slack (MET)

These outputs carry the minimum output delay of the return path, so hold
repair pads them, and the new netlist placed them differently. The flow
times them against the register nearest the mean arrival, and its derated
clock path gives the router a window of only 11 ps (setup 0.2 ps, hold
10.8 ps), against 32 ps in release 1.0. Sign-off read the same outputs with
22.0 ps of setup and 20.6 ps of hold, so the hold buffers had taken setup
that sign-off did not need for hold. Hold repair now keeps some setup in
hand in ``pb_group`` (``hold_setup_margin``, 20 ps on the routes and 40 ps on
the placement estimates of the clock tree stage). The hold margin went from
10 to 12 ps, because the first layout's input paths ended at the margin.

====  ==============================================  =========  =========
Run   Hold repair                                     Setup, SS  Hold, FF
====  ==============================================  =========  =========
1     margin 10 ps, no setup kept                     +22.0 ps   +10.0 ps
2     margin 12 ps, 15 ps kept on the routes          +22.7 ps   +12.4 ps
3     margin 12 ps, 15 ps kept at every stage         +27.4 ps   +10.7 ps
4     margin 12 ps, 20 ps kept at every stage         +27.5 ps   +10.3 ps
5     margin 12 ps, 20 ps kept, 40 ps on placement    +32.3 ps   +11.1 ps
====  ==============================================  =========  =========

The figures are sign-off's ``slack`` check on each layout. The router's
own hold figure of run 5 is +1.4 ps, below its margin, because it reads
the return outputs as the flow's reference register shows them. Sign-off
reads +11.1 ps there. The worst setup and hold of run 5 are both return
outputs::

   output_setup/func/SS  0.032279 ns, u_read_return.rt_data[11]$_DFF_P_/QN to rt_data[11]
   output_hold/func/FF   0.011132 ns, u_read_return.rt_data[74]$_DFF_P_/QN to rt_data[74]

Their window is now about 43 ps, and release 1.0's was 48.6 ps, so setup
can't reach +34.3 ps there without taking hold below +10.1 ps.

The flow now repairs hold in ``pb_group`` to 11 ps rather than the 12 ps of
run 5. No run of that setting is recorded here.

Results
-------

Sign-off ran ``slack,electrical,clocks,power,ir`` on run 5, with the power
window of the workload's measured 1500 cycles (326.819 to 1660.319 ns), and
``power`` alone over the whole run. All five checks pass.

=================================  =============  ===========
Figure                             Release 1.0    Run 5
=================================  =============  ===========
Power on the window (sign-off)     45.56 mW       35.56 mW
Power over the whole run           44.96 mW       33.84 mW
Macro clock pins, window           18.93 mW       9.07 mW
Cells and macros, window           30.56 mW       20.56 mW
Setup slack, SS                    +34.3 ps       +32.3 ps
Hold slack, FF                     +10.1 ps       +11.1 ps
Static IR drop                     0.42%          0.38% (window)
Hold buffers, share of area        5.5%           5.9%
SLVT, share of cells               1.9%           2.4%
Cells after routing                19,856         19,935
=================================  =============  ===========

The window figures of release 1.0 are those of run record Power baseline
of release 1.0, and its static drop is that of the whole run. Sign-off
adds 3 mW for each 256x128 macro and 1.5 mW for the 256x32 to the cells'
figure, so these stay estimates. The bank macros draw 4.74 mW
(``u_bank0``) and 4.53 mW (``u_bank1``) on the window, against 9.55 mW
each when clocked on every edge, so each gate passes about half of the
edges. The hold buffer and SLVT shares are the router's.

The testbench, coverage and mutant checks pass at ``pb_group`` and at
``pb_top``, and the bench's figures are unchanged (1.997 writes and 1.747
reads a cycle, latency 11). Two mutants on the new gates survive at
``pb_group``, 8 (``u_bank0.u_clock_gate.enable`` stuck at 1) and 9 (the
test enable inverted at ``u_bank1``'s gate). Each leaves a gate open, and
the macros ignore the extra edges, so only the power changes. The
read-return reset (29) and the scheduler's age bits (94 and 107) survive
as before. At ``pb_top`` only 109 survives, and the RAM enable held on (29
in release 1.0) was not drawn. ``make equivalence-pb_group`` proves the
placed netlist equal to the RTL, and sign-off's equiv, rtl and structure
checks pass on the synthesized and final netlists.

``pb_reorder`` builds as before. Its clock tree, global route and route
databases are the same, byte for byte, as release 1.0's when the new
scripts run on release 1.0's placed database.

Not met: the setup slack of release 1.0, by 2.0 ps.

Not run: a whole sign-off of ``pb_group``, the flat slice (clock insertion
and flat timing with ``pb_top``), gatesim, drc and lvs.
