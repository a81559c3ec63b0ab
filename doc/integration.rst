Integration
===========

Qinghai-PB is delivered as a hardened top level, ``pb_top``, of
478.44 x 239.22 um in ASAP7, with four instances of the bank group ``pb_group`` and
one read-reorder block ``pb_reorder`` inside it. The chip places 64 slices,
each serving two 200 GbE lanes at 889 ps. This note lists what you receive and
what the slice expects from its surroundings. The ports and registers are
specified in the interface document.

Hand-off views
--------------

You build the views of every level with ``make handoff``. It writes them into
``build/handoff/LEVEL/`` from the final database of each level's last layout
run, and never starts the layout flow. Before any view is written, each final
database is held against the content stamps of its stages. When a database is
missing, or any script, constraint, RTL file or partition view that one of its
stages read has changed since, the hand-off stops with the stage and the file
that differ, and that level's manifest is removed. Rebuild the layout with
``make signoff`` first in that case. The views are build products and are
never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Contents
     - Use in the chip
   * - ``LEVEL.gds``
     - Merged final layout. The top's holds the partitions' own layouts.
     - Chip GDS merge, DRC and LVS
   * - ``LEVEL.lef``
     - Abstract with the pins, and every layer used closed as an obstruction
     - Chip floorplan and routing
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model of the routed block on its extracted wires and built clock trees
     - Chip timing with the level as a macro
   * - ``LEVEL.v``
     - Netlist without physical-only cells
     - Simulation, equivalence, flat timing
   * - ``LEVEL.physical.v``
     - Netlist with every cell and its ``VDD`` and ``VSS`` connections
     - LVS, power and rail analysis
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of the final routes
     - Flat timing, one file per instance and corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The level's own constraints for each mode, resolved on the final layout
     - Budgets and modes in hierarchical timing
   * - ``LEVEL_CORNER.clock`` (partitions)
     - Clock latency behind the ``clk`` pin at the registers, at every macro clock pin and at the launch of each output bus, and the early and late arrival of the register that the budgets count from
     - Balancing the clock that feeds the partition, and placing its budgets
   * - ``abstract/LEVEL.CORNER.sdc``
     - Constraints that the timing model was written from
     - Reference
   * - ``manifest.toml``
     - Each file with its SHA-256, and the database, stage, sign-off run and commit that it came from
     - Tracing a view to its layout

Fill, tap and decap cells count as physical only. The flow places no decap
cells. Tie cells drive nets and stay in the logical netlist.

Each timing model is written in a session that reads only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses. It is written from the functional
constraints without their driving cell, which would otherwise enter every arc
and count twice in the chip. The top's models read the partitions' models of
the same corner. The partitions' models come from the same script as the ones
that the top is built on, and match them by content.

The models carry the 5% derate of the level's constraints in their setup,
hold, pulse width and period checks, and the 10% derate of the macros in the
checks that reach a macro. Their delay arcs (clock to output and the clock
tree arcs) carry no derate, because the writer leaves it out of them. Derate
the cell's delay arcs in your own constraints with ``set_timing_derate
-cell_delay``, as the top does for the partitions, and set no ``-cell_check``
derate on the cell, which would count the derate of its checks twice.

The constraints of each mode are read on the final layout at the slow corner
and written out by the router. Every port budget names the register clock
pin that the level's sign-off run finds nearest the mean clock arrival at
the slow corner, and the files need no script of the project. The hand-off
therefore needs that sign-off run (``HANDOFF_SIGNOFF``, by default
``build/signoff``) and writes no constraints without it. The sign-off
configurations read the source constraints of each mode, from which these
are written.

The kit has one set of extraction rules, so the three SPEF files of a level
are one extraction of its final DEF, made in the extractor that sign-off runs
and with the via resistances it uses; they are equal files. Every input's
first cell stands beside its pin, within 5.2 um at the partitions and
12.2 um at the top (``s_axi_wdata``, where detailed placement put its
buffers), measured from the cell's corner on the final layouts of commit
``8934a62``. Each input pin's capacitance in the timing views is therefore
that cell and a short wire.

The SRAM and regfile cells in the GDS are empty, because the kit has no layout
for fakeram_256x128, fakeram7_256x32 and fakeregfile_64x64. Replace them with
the memories' own layouts before chip DRC and LVS.

Reading the budgets
~~~~~~~~~~~~~~~~~~~

Every port budget counts from the clock arrival of one register inside the
level, the register nearest the mean arrival at its registers. Sign-off
reads a ``clk`` budget from that register's late arrival for setup and from
its early arrival for hold, on inputs and outputs alike. On every ``clk``
port path timed in the run records Output views against sign-off and
Views read as sign-off reads them, its timer gave no reconvergence credit
for the clock path that the register shares with the port's own registers.
Place the budgets in the same way, and take no credit, when you time a
level through its timing model:

======  =====  ============  ==============================================
Port    Check  Arrival       Data at the port
======  =====  ============  ==============================================
Input   Setup  Late          Arrives the maximum budget after it
Input   Hold   Early         Arrives the minimum budget after it
Output  Setup  Late          Is valid one period after it, less the maximum budget
Output  Hold   Early         Holds until it, less the minimum budget
======  =====  ============  ==============================================

A timing model shares no clock path with the chip's registers, so it takes
no credit either, and a tool that credits the clock path between the
named register and the port's registers reads more slack than sign-off.
The arrivals are given in each partition's ``LEVEL_CORNER.clock`` on the
line ``reference PIN early E late L``, in ps behind the ``clk`` pin, beside
the registers' mean on the ``registers`` line. Each corner's line names
the register that its own session finds nearest the mean, which can be
another register than the one that the constraints name. Near the mean the
choice hardly matters: at every corner of both partitions the two arrive
within 0.7 ps of each other.

==============  =======  =====================================  =====  =====  =====
Level           Corner   Register                               Mean   Early  Late
==============  =======  =====================================  =====  =====  =====
``pb_group``    Slow     ``u_fifo.data[593]``                   139.3  126.3  152.3
``pb_group``    Typical  ``u_fifo.data[871]``                   104.2  95.0   113.3
``pb_group``    Fast     ``u_fifo.data[1372]``                  85.1   78.1   92.1
``pb_reorder``  Slow     ``g_group[0].u_slots.lane_open[0]``    227.3  209.5  245.0
``pb_reorder``  Typical  ``u_head_select.group_select[2]``      178.5  164.9  192.1
``pb_reorder``  Fast     ``g_egress[0].u_egress.ring[468]``     152.1  141.1  163.1
==============  =======  =====================================  =====  =====  =====

These figures are taken with an ideal edge at the ``clk`` pin. With the
constraints' driving cell on ``clk``, as sign-off and the read-back time the
level, the arrivals come 5.7 to 12.1 ps later early and 7.3 to 16.2 ps
later late, the most at the slow corner (``pb_group``'s
``u_fifo.data[872]`` reads 138.3 and 168.3 ps there), so add your own clock
driver's effect at the pin. The figures are those of the seed build of release 1.4
(run record Views read as sign-off reads them).

Derate the model's delay arcs by the level's 5% with ``set_timing_derate
-cell_delay``, as described above. Without it the worst output of
``pb_group`` reads 15.4 ps more setup at the slow corner than sign-off, and
that of ``pb_top`` 35.8 ps more.

The AXI ports of ``pb_top`` count from a register on ``axi_clk``, which is
generated inside the slice, and sign-off reads those budgets another way
than those on ``clk``. It credits the clock path that the ports' registers
share with the named register, which is the AXI tree below its gate. On the
outputs it counts from the early arrival for setup and the late one for
hold, and the credit nearly makes up that side, so a view placed as in the
table reads sign-off within 0.6 ps there. On the inputs the credit comes on
top: sign-off's timer gives ``s_axi_awvalid`` 53.2 ps of setup credit at the
slow corner and ``s_axi_rready`` 31.1 ps of hold credit at the fast corner,
and without it reads what the view reads. A register in the chip that
drives these ports shares none of the slice's AXI tree, so the view is the
reading to trust, and ``make handoff-readback`` reports these groups as
failed.

Estimates
~~~~~~~~~

The Liberty of the three macros is typical only (clock-to-output 218 ps,
setup and hold 50 ps). Every timing model of ``pb_group`` and ``pb_reorder``
uses those arcs at all three corners, with a 10% derate on the macro cells in
place of the missing corners, and the top's models take them in through the
partitions. The following figures rest on these models and are estimates:

- the slow and fast timing models, wherever a path starts or ends at a macro
  pin (the groups' read data and the return buffers' write and read pins);
- macro power, 225.2 mW of the slice's 300.7 mW;
- the static drop at every level, which takes that power;
- the clock arrival at the macro clock pins, which carries the macros' pin
  capacitance from the typical view.

Cells as placed
~~~~~~~~~~~~~~~

.. include:: placed_cells.rst
   :start-line: 3

Reading back the views
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` reads the views of every level as chip integration
reads them and times each level's ports against the specification's budgets.
It takes nothing but the hand-off folder that ``READBACK_VIEWS`` names
(``build/handoff`` by default). Every view must match the SHA-256 in its
manifest. The LEF's pins must match each corner's Liberty by name and
direction, and the GDS by metal, rectangle and label, and the GDS die area
must equal the LEF's size.

Every view is written on the extraction that sign-off also makes: each
routed level's final DEF is extracted once in sign-off's extractor, and the
hand-off SPEF files, the partitions' timing views, the top's view and the
resolved constraints all rest on it. Each session that writes or reads a
view times every gate input on its own, as sign-off's timer does
(``tools/README.rst`` says why and with which figures).

Each corner's timing view is read as a cell in a small wrapper, one corner
and mode a session. The clock port has the driving cell of the level's
constraints, and the cell's delay arcs take the global derates of those
constraints. Each port's budget comes from the specification's limits, must
equal the delay in the mode's constraints, and is placed at the clock
arrival of the register that sign-off's run names as nearest the mean at
that corner, on the side that sign-off reads (section Reading the budgets).
A session of its own times that register on the level's netlist and
hand-off parasitics, with the partitions' views at the top.
Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF. The AXI
ports are timed at the AXI period in a session of their own, because the
view gives their arcs against ``clk``. Setup and hold are reported for every
port at all three corners.

Each level's views are held against its own sign-off run in
``READBACK_SIGNOFF`` and against the level's netlist timed port by port on
its hand-off parasitics, with the partitions' views at the top. Sign-off
keeps only the worst path of each endpoint, so a group whose paths are
never the worst at their ends (``pb_reorder``'s ``rd_hold``) has no sign-off
figure, and the level's own timing stands alone there. The top's views are
also held against flat timing of the slice in ``READBACK_FLAT`` at the slow
and fast corners of the functional mode. The level's timing and flat timing
read each budget as the view does: from the same register and side, and
without reconvergence credit. Flat timing counts each budget from the mean
over every register of the slice, so each flat figure is first moved to the
register that the views count from.

The read-back fails when a view is missing or differs from its manifest,
when a line of the LEF, of the constraints or of a timing report has no
known form, when a budgeted pin has no arc, when a view misses a budget,
and when a port group reads more than 2 ps more or less slack in the view
than any of its references, at any corner and in either mode. ``make
checks-bad-readback`` runs it on a hand-off without its fast timing view, on
an abstract with one pin moved, on a timing report with a malformed line, on
a ``pb_reorder`` report with 5 ps more hold on ``rd*``, on a ``pb_group``
report with 5 ps more hold on ``rt_*`` and on a ``pb_reorder`` report with
5 ps less setup on ``eg*``, and each must fail.

The table gives each port group's worst slack in ps at the slow and the
fast corner, the functional groups in the functional mode and the scan
ports in the shift mode. Each level's report holds every group in both
modes at all three corners. The sign-off figure of an input group is the
worst endpoint whose worst path starts at one of its ports, and that of an
output group the worst of its ports.

.. include:: handoff_readback.rst

The LEF and the GDS agree on the die area of 478.44 x 239.22 um and on all
1,351 pins, the 1,349 signals and ``VDD`` and ``VSS`` on M1, M2, M8 and M9.
The 18 pins without arcs are those that sign-off lists as unread inputs
(``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wdata`` bits 19
and 22 to 30) and constant outputs (``s_axi_bresp``, ``s_axi_rresp``).
``scan_en`` is held by case analysis in both modes and has no budget.

Where the views and sign-off differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the seed build of release 1.4 (run record Views read as sign-off reads
them) every group of ``pb_group`` and
``pb_reorder`` reads its sign-off and its own timing within -0.4 to
+0.8 ps, inputs and outputs, in both modes and at all three corners.
``pb_group``'s ``rt_*`` outputs read +14.1 ps of hold at the fast corner
against +13.9 ps at sign-off. Every group of ``pb_top`` reads its sign-off,
its own timing and flat timing within -0.4 to +1.3 ps, except the
``s_axi_*`` inputs in the functional mode, which read 52.6 ps less setup at
the slow corner and 30.4 ps less hold at the fast corner than sign-off
(section Reading the budgets). Those groups fail the read-back.

Up to release 1.3 the views counted each output budget from the early
arrival for setup and the late one for hold, and read up to the spread of
the budget's register less than sign-off (30.0 and 15.8 ps in
``pb_group``, 40.8 and 24.1 ps in ``pb_reorder``, 65.5 and 38.6 ps in
``pb_top``, slow and fast corner), and their references credited the clock
path shared with the budget's register, so the 2 ps check did not cover
outputs (run record Output views against sign-off).

The views of release 1.2's first run had read up to 18.6 ps more hold on
single inputs, for three causes traced in run record Views on sign-off's
wires: the router's extraction read 5 to 7% more wire capacitance than
sign-off's, its timer shortened the early delay of gates whose inputs carry
one signal, and long port wires inside a level were lumped into one pin
load. Inputs now read their references within 0.0 to +1.3 ps.

The shift mode is timed on the functional arcs, because the view has one
set of arcs for both modes.

Outline and pins
----------------

The outline is a 2:1 rectangle, 478.44 um wide and 239.22 um tall. The slice
routes signals up to M7 and uses M8 and M9 for its power mesh, so chip-level
signals must pass around it.

======  ===================================================  =====
Edge    Ports                                                Pins
======  ===================================================  =====
West    ``wr0_*``, ``wr1_*``                                 582
East    ``eg0_*``, ``eg1_*``                                 562
North   ``rd0_*``, ``rd1_*``, ``fr0_*``, ``fr1_*``           50
South   ``s_axi_*``, ``axi_phase``, ``clk``, ``rst_n``,      155
        ``axi_rst_n``, ``scan_*``
======  ===================================================  =====

The queue manager sits on the west and north sides, the egress fabric on the
east, and the register bus, clock and test access on the south. The pins
stand where release 1.4 placed them, and a later layout keeps them there.

Clocks
------

``clk`` is the only clock input, at 889 ps. The AXI clock is divided from it
inside the slice and does not leave it. Drive the register port from ``clk``
and use ``axi_phase`` to find the AXI edges. In the ``shift`` mode ``clk`` runs
at 10 ns and every register, including those on the AXI clock, shifts on it.

The slice's trees reach their flops and macro pins within 595 ps of the
``clk`` pin (714 ps for the AXI clock), and every port budget counts from the
mean clock arrival at the registers. The chip's clock at the ``clk`` pin must
be balanced against that arrival for the budgets to hold.

The partitions' and the top's registers are balanced with ``pb_reorder``'s
over both corners, so that the read request and egress ready ports, whose
budgets count from the top's registers, lose nothing to an offset between
the levels. Section Insertion delay and skew gives the arrival at every
sink group, measured on the flat slice.

The skew between each pair that communicates is bounded in the specification,
section Clock plan.

Each bank of ``pb_group`` clocks its three macros through its own clock
gate, whose enable is the bank's access in that cycle. The gate is the
root of the bank's branch and stands in the rows above the tag macro, with
a leaf buffer beside each macro. Its clock pin hangs on the partition's
register tree, on the tree net and with the gate cell that bring the macro
pins nearest the registers' mean arrival at the fast corner. Measured inside
the partition after routing (run record Clock gates of the banks), the
macro clock pins arrive within these offsets of that mean:

=========  =================  =================
Bank       Slow               Fast
=========  =================  =================
0          +5.3 to +7.3 ps    +0.8 to +2.7 ps
1          +5.2 to +7.1 ps    -1.9 to -0.1 ps
=========  =================  =================

The registers' mean is 153.4 ps at the slow corner and 90.7 ps at the fast
one, counted from the partition's ``clk`` pin.

Each return buffer of ``pb_reorder`` clocks the write ports of its five
regfiles through a write gate (enable ``rt_valid``) and their read ports
through a read gate (enable the buffer's read). Every branch is a driver, then
the gate, then one leaf buffer for each regfile pin. All eight drivers hang
on the root net of the partition's tree beside the ``clk`` pin on the west
edge, and each branch is aimed at the registers' mean less 35 ps at both
corners, with a branch that arrives late counted three times as much as
one that arrives early, because late costs hold on the returns and early
costs only setup. The aim picks tree net, driver size and gate cell at the
clock tree and again on the global routes, and sizes driver and gate again
on the extracted wires after routing. The gates of groups 0 and 1 stand in
the return strip west of the first regfile column, those of groups 2 and 3
in the channel east of it.

=====  =====  =============  =====================  ==================  ==================
Group  Port   Gate           Driver                 Slow, from mean     Fast, from mean
=====  =====  =============  =====================  ==================  ==================
0      write  ICGx8DC, LVT   BUFx6f, LVT            -46.9 to -35.5 ps   -36.6 to -24.7 ps
0      read   ICGx8DC, LVT   BUFx6f, LVT            -50.5 to -40.4 ps   -39.0 to -28.6 ps
1      write  ICGx8DC, LVT   BUFx6f, LVT            -47.9 to -45.4 ps   -31.5 to -29.1 ps
1      read   ICGx8DC, LVT   BUFx6f, LVT            -46.7 to -44.2 ps   -30.8 to -28.2 ps
2      write  ICGx4, RVT     BUFx16f, LVT           -33.6 to -32.3 ps   -35.9 to -34.5 ps
2      read   ICGx4, RVT     BUFx12f, LVT           -36.6 to -35.1 ps   -39.1 to -37.6 ps
3      write  ICGx4, RVT     BUFx8, LVT             -54.3 to -53.1 ps   -57.8 to -56.6 ps
3      read   ICGx4, RVT     BUFx8, LVT             -55.4 to -54.7 ps   -58.5 to -57.8 ps
=====  =====  =============  =====================  ==================  ==================

The offsets are the flow's, measured inside the partition after routing
(``reports/route.macros``) against the registers' mean of 253.6 ps at the
slow corner and 168.3 ps at the fast one. Group 3's branch leads by more
than the aim because no tree net gives it 30 to 40 ps (design review G-1),
which is safe for hold.

Partition port budgets
----------------------

The partitions are closed inside ``pb_top``, so the chip gives them no
budget of its own. Their functional constraints split each cycle between
the sender, the top-level wire and the receiver, counted from the mean
clock arrival at the registers, out of the 864 ps that a cycle leaves
after setup uncertainty:

==============================================  ======  ========  ========
Path                                            Sender  Top wire  Receiver
==============================================  ======  ========  ========
Spine register to ``pb_group`` write lanes      120     80        664
Top register to ``pb_group`` reset, inject      200     250       414
``pb_reorder`` dispatch to ``pb_group`` reads   200     250       414
``pb_group`` returns to ``pb_reorder``          200     250       414
``pb_group`` credits and status to the top      200     250       414
Top pins to ``pb_reorder`` read requests        445     50        369
Top pins to ``pb_reorder`` egress ready         400     100       364
``pb_reorder`` read ready, frees to top pins    369     50        445
``pb_reorder`` egress to top pins               414     50        400
==============================================  ======  ========  ========

These shares hold in the top as it is placed. Each group's write pins
face its spine registers, ``pb_reorder`` lies along the north and east
edges with its read, free and egress pins facing the top's own pins, and
the longest top-level wire, from the east end of ``u_group0`` through the
spine to ``pb_reorder``'s return pins, is about 200 um of buffered M4 and
M6. The top's and the partitions' registers are balanced to one mean
arrival, so the shares lose nothing to an offset between the levels. For
hold, inputs assume no arrival before the mean edge, and the groups delay
their returns by at least 35 ps, which covers the return buffers' hold
without hold buffers in ``pb_reorder``. If you place a partition in
another context, its constraints in the hand-off views give these budgets
port by port.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each is
synchronized inside the slice. You may assert them at any time and release
them at any time. Their minimum lengths and what each does alone are given in
the interface document, section Resets. Note that asserting both together stops
the AXI clock until ``rst_n`` has been released, so the register port is the
last to come back.

Scan
----

The slice has 26 scan chains on ``scan_in[25:0]`` and ``scan_out[25:0]`` with
one ``scan_en``. Chains 0 to 15 run through the four groups (four each, in
group order), chains 16 to 20 through ``pb_reorder`` and chains 21 to 25
through the top's own logic. Each chain holds at most about 1,000 flops and
inverts the data, because the kit's scan flop has only an inverted output. The
reset synchronizers are not on any chain. Hold ``scan_en`` low during
functional operation. The shift budget is 4 ns on every scan port. In the
functional mode ``scan_in`` must settle within 300 ps of the ``clk`` edge at
the registers, and ``scan_out`` is valid 445 ps after it.

The chains carry no data while ``scan_en`` is low, but the chip must still
meet the ``scan_in`` budget in that mode. A partition's timing view has one
set of arcs for both modes, so the arcs from its ``scan_in`` pins to its first
scan flops stay in the functional mode and are timed there, and the top
declares no false path on them, because none has been proven. Holding
``scan_in`` at a static level during functional operation meets the budget.

Spare cells and metal changes
-----------------------------

Every level carries spare gates and flops for a metal-only change, in small
clusters with their own tie cells (see the specification, Spare cells). Each
spare is named ``spare_<cluster>_<kind>_<number>``, and each tie cell
``spare_<cluster>_tie_high_<number>`` or ``spare_<cluster>_tie_low_<number>``
with its net named after it plus ``_net``. To use a spare, you disconnect its
inputs from the tie nets, connect them and its output to the changed logic,
and route the touched nets. A spare flop's clock pin must be moved from the
low tie to the nearest clock leaf net. Spares are dont_touch in the
databases, so you must lift that mark on the spares that you use.

A metal-only change may alter only the layers that the level owns. Inside a
partition that is M1 to M6, and it must keep the M5 and M6 straps and the M6
supply pins. At the top it is M1 to M7 outside the partitions and M7 over
them, keeping the M7 joins to the partitions' supply pins. M8 and M9 carry
only the top's power mesh and never change. A change that crosses a
partition boundary touches both levels and their views.

The inventory below is generated from the final database of every level. It
gives the kinds and counts, each cluster's position and tie cells, and the
largest distance from a logic cell to a spare.

.. include:: spare_cells.rst

The ECC summary bits
--------------------

STATUS[5] ``ecc_corrected_seen`` and STATUS[6] ``ecc_uncorrectable_seen``
(interface document, Registers and ECC counters) are ordinary registers of
``pb_top``'s register block from release 1.4 on. They are synthesized,
scanned and stitched like every other functional flop, so only the reset
synchronizer flops stand outside the chains. Release 1.3 added the
same two bits as a metal-only change on release 1.2's routed top, with 34
spare cells on M1 to M3. That change, its scripts and its picture stand in
that release's commit, from which it is rebuilt (README, Releases).

Power
-----

The slice has one supply, ``VDD`` and ``VSS``, brought to a regular bump array
on M9. The specification's static drop of 2% per rail is shared between the
levels, because their drops add: 0.6% inside each partition and 1.4% across
the top, with the partitions' power drawn through it.

Power comes from the whole sign-off runs of release 1.4 (run record
Release 1.4), at the typical corner on the activity
of the testbench's workload over its 1500 measured cycles (326.819 to
1660.319 ns), where the slice accepts 1.997 writes and 1.747 reads a cycle.
Macro power, and with it every drop, is an estimate (see Estimates). Each
bank of ``pb_group`` clocks its macros only in cycles that access it, and
each return buffer clocks its regfiles through a write gate and a read gate.

=====================  ==========  ==============  ===========  =====================  ==========
Level                  Total       Standard cells  Macros       Static drop            Limit
=====================  ==========  ==============  ===========  =====================  ==========
``pb_group``, each     35.54 mW    11.27 mW        24.27 mW     0.35%                  0.6%
``pb_reorder``         94.05 mW    17.46 mW        76.59 mW     0.26%                  0.6%
``pb_top``, own cells  18.17 mW    18.17 mW                     0.82%                  1.4%
Slice                  254.38 mW   80.71 mW        173.67 mW
=====================  ==========  ==============  ===========  =====================  ==========

On the same window release 1.0 drew 45.56, 123.32 and 17.66 mW, 323.24 mW
for the slice (run record Power baseline of release 1.0), and release 1.1
35.55, 94.19 and 17.50 mW, 253.87 mW for the slice, release 1.2
35.53, 94.03 and 17.95 mW, 254.08 mW, and release 1.3 35.53, 94.03 and
17.96 mW, 254.09 mW.

The top's grid joins each partition's M6 supply pins from M7 straps of the
two supplies that alternate every 2.7 um, because sign-off feeds a
partition's current in along those pins. In release 1.0 the worst points lay over
``u_group1`` (VDD, near (345.2, 192.7) um) and ``u_group3`` (VSS, near
(345.2, 46.2) um). The chip's own drop up to the bumps must be budgeted
outside the slice.

Insertion delay and skew
------------------------

The figures are measured on the flat slice (the top's final netlist with the
partitions' final netlists and every level's extracted parasitics, one corner
a session) at every register and macro clock pin. The return lead misses
its aim at the fast corner and is not judged. Flat timing holds on every
return with that lead.

.. include:: clock_insertion.rst

What is open
------------

Every level gives ``SIGNOFF PASS`` in the whole run of commit ``2ec15ed``,
the project's own checks pass on its build, and the views are built from
its databases. Their read-back passes at ``pb_group`` and ``pb_reorder``
and fails at ``pb_top`` on the ``s_axi_*`` inputs alone, which read 53.6 ps
less setup and 32.2 ps less hold in the view than at sign-off, because
sign-off credits the AXI tree below the clock gate and the view cannot.
The view is the reading to use (section Reading the budgets). ``pb_top``'s
setup is +42.8 ps at sign-off and its hold +9.8 ps. The top's pins
are placed from a list written from release 1.4's routed top, so its LEF
keeps release 1.4's pins, and the partitions' LEFs are unchanged. The
return-buffer lead is 47.6 to 59.8 ps at the slow corner and 17.2 to 49.4 ps at the
fast corner, outside its aim of 30 to 40 ps. It is an aim of the clock
build and not a bar, and the returns keep at least 77.7 ps of hold at
the fast corner.

Macro timing and power remain estimates until the memories' own views are
available.
