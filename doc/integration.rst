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
     - Clock latency behind the ``clk`` pin at the registers, at every macro clock pin and at the launch of each output bus
     - Balancing the clock that feeds the partition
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

The constraints of each mode are read on the final layout at the slow corner
and written out by the router. Every port budget therefore names the register
clock pin that stands at the mean clock arrival, and the files need no script
of the project. The sign-off configurations read the source constraints of
each mode, from which these are written.

The kit has one set of extraction rules, so the three SPEF files of a level
carry the same wire values. Each is extracted in a session of its own with the
cells of its corner loaded.

The SRAM and regfile cells in the GDS are empty, because the kit has no layout
for fakeram_256x128, fakeram7_256x32 and fakeregfile_64x64. Replace them with
the memories' own layouts before chip DRC and LVS.

Estimates
~~~~~~~~~

The Liberty of the three macros is typical only (clock-to-output 218 ps,
setup and hold 50 ps). Every timing model of ``pb_group`` and ``pb_reorder``
uses those arcs at all three corners, with a 10% derate on the macro cells in
place of the missing corners, and the top's models take them in through the
partitions. The following figures rest on these models and are estimates:

- the slow and fast timing models, wherever a path starts or ends at a macro
  pin (the groups' read data and the return buffers' write and read pins);
- macro power, 281.1 mW of the slice's 357.6 mW;
- the static drop at every level, which takes that power;
- the clock arrival at the macro clock pins, which carries the macros' pin
  capacitance from the typical view.

Cells as placed
~~~~~~~~~~~~~~~

.. include:: placed_cells.rst
   :start-line: 3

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
east, and the register bus, clock and test access on the south.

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

The table gives each sink group's mean arrival from the ``clk`` pin. A
partition's registers are its ``clk`` pin's arrival plus the latency that
its timing view records, so these figures rest on the views. The return
lead is that of ``pb_reorder``'s return-buffer regfiles over each group's
return registers.

===============================  =================  ===================  ===================
Sink group                       Target             Slow corner          Fast corner
===============================  =================  ===================  ===================
``u_group0`` registers           595 ps or less     481.3 ps             299.4 ps
``u_group1`` registers           595 ps or less     435.8 ps             274.8 ps
``u_group2`` registers           595 ps or less     473.2 ps             293.5 ps
``u_group3`` registers           595 ps or less     400.9 ps             251.9 ps
``u_reorder`` registers          595 ps or less     407.9 ps             263.9 ps
Top registers                    595 ps or less     466.4 ps             288.1 ps
AXI clock sinks                  714 ps or less     461.8 ps             283.0 ps
Return lead, ``u_group0``        30 to 40 ps        105.8 ps             50.1 ps
Return lead, ``u_group1``        30 to 40 ps        76.4 ps              38.7 ps
Return lead, ``u_group2``        30 to 40 ps        81.0 ps              53.0 ps
Return lead, ``u_group3``        30 to 40 ps        46.5 ps              41.8 ps
===============================  =================  ===================  ===================

The registers of the five partitions lie within 80.4 ps of each other at
the slow corner and 47.5 ps at the fast one. The leads of ``u_group0`` and
``u_group2`` at the fast corner are 10 to 13 ps over the plan, which costs
setup on their returns and adds to their hold margin. Within each
partition the sign-off command holds the registers at its ports within
10 ps of their mean. These figures come from the router's final report of
the top in the run of commit ``12c9589``.

The skew between each pair that communicates is bounded in the specification,
section Clock plan.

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

Power
-----

The slice has one supply, ``VDD`` and ``VSS``, brought to a regular bump array
on M9. The specification's static drop of 2% per rail is shared between the
levels, because their drops add: 0.6% inside each partition and 1.4% across
the top, with the partitions' power drawn through it.

Power comes from the whole sign-off runs of the run record First whole
sign-off of every level, at the typical corner on the activity of the
testbench's workload run. Macro power, and with it every drop, is an estimate (see Estimates).

=====================  ==========  ==============  ===========  =====================  ==========
Level                  Total       Standard cells  Macros       Static drop            Limit
=====================  ==========  ==============  ===========  =====================  ==========
``pb_group``, each     45.0 mW     10.9 mW         34.1 mW      0.42%                  0.6%
``pb_reorder``         160.8 mW    16.1 mW         144.7 mW     0.33%                  0.6%
``pb_top``, own cells  16.8 mW     16.8 mW                      1.58% VDD, 1.49% VSS   1.4%
Slice                  357.6 mW    76.5 mW         281.1 mW
=====================  ==========  ==============  ===========  =====================  ==========

The top's drop peaks over ``u_group1`` on ``VDD`` and over ``u_reorder`` on
``VSS``, where the partitions' power enters their M6 supply pins from the
top's M7 joins. The chip's own drop up to the bumps must be budgeted outside
the slice.

Insertion delay and skew
------------------------

This section takes the table of insertion delay at every partition instance
and macro group, at both corners, with the skew between each pair that
communicates. The table is generated by the project's flat clock measurement.
It is not included yet, because that measurement is not yet trusted (see What
is open). Until then the arrivals in Clocks above, from the router's final
report, are the figures to use.

What is open
------------

Every level has been laid out to GDS and has had one whole sign-off run.
``pb_group`` and ``pb_reorder`` pass. ``pb_top`` is not signed off, and the
views of every level are built from those runs' databases.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Figure
     - Cause
   * - Static drop at the top
     - 1.58% on VDD and 1.49% on VSS, against 1.4%
     - The top's grid over the partitions is not yet reworked for their measured power
   * - Slew on the top's ``scan_en`` tree
     - 0.342 ns against 0.32 ns at one clock gate's ``SE`` pin
     - The functional case analysis hides the tree from repair
   * - M4.W.3 at the top
     - 126 markers
     - The sign-off command does not draw the regfiles' pins inside ``pb_reorder``'s GDS, which passes its own run
   * - Flat clock measurement
     - 16 pairwise skews over 100 ps, up to 177.6 ps
     - Its partition latencies read 45 to 114 ps below the sign-off command's, cause not found
   * - Return lead at the fast corner
     - 50.1 ps at ``u_group0`` and 53.0 ps at ``u_group2``
     - Over the planned 30 to 40 ps

Flat timing across the three levels passes at both corners (setup +5.9 ps at
the slow corner, hold +7.5 ps at the fast one). Macro timing and power remain
estimates until the memories' own views are available.
