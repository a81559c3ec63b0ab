Integration
===========

Qinghai-PB is delivered as a hardened top level, ``pb_top``, of about
470 x 235 um in ASAP7, with four instances of the bank group ``pb_group`` and
one read-reorder block ``pb_reorder`` inside it. The chip places 64 slices,
each serving two 200 GbE lanes at 889 ps. This note lists what you receive and
what the slice expects from its surroundings. The ports and registers are
specified in the interface document.

Hand-off views
--------------

Each view is built by ``make`` from the repository for every level.

=====================  ===============  =================  ==============================
View                   ``pb_top``       Partitions         Use
=====================  ===============  =================  ==============================
GDS                    yes              yes                Merged layout
LEF abstract           yes              yes                Placement and routing above
Liberty (slow, fast,   yes              yes                Timing of the slice as a macro
typical)
Verilog netlist        yes              yes                Simulation, equivalence, LVS
SPEF                   yes              yes                Flat timing
SDC, ``func`` and      yes              yes                Timing modes
``shift``
=====================  ===============  =================  ==============================

The macros inside are the kit's fakeram_256x128, fakeram7_256x32 and
fakeregfile_64x64, whose Liberty is typical only. Every timing view therefore
rests in part on estimates.

Outline and pins
----------------

The outline is a 2:1 rectangle, about 470 um wide and 235 um tall. The slice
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
the registers (a static level serves), and ``scan_out`` within 445 ps.

Power
-----

The slice has one supply, ``VDD`` and ``VSS``, brought to a regular bump array
on M9. The static IR-drop limit of 2% per rail is met inside the slice when the
bumps hold the nominal supply, so the chip's own drop up to the bumps must be
budgeted outside it. The macros draw about 80 mW at full rate (estimate).
Standard-cell power has not been measured.

What is open
------------

This is a first version, written before any layout exists. None of the hand-off
views has been built, and no timing, power, IR-drop or sign-off figure has been
measured. The insertion delays above are targets. The outline and pin counts
come from the plan and will be rechecked after the first synthesis and the
top's global routing.
