Design review
=============

The plan was reviewed twice before design work, each time against the
requirements and the plan alone, by working concrete cases through it. Every
fault below was shown with its failing case and fixed in the plan. No
requirement was relaxed. The covering runs are those of the top-level
testbench, named by their arguments, and the checks are those of sign-off.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A credit spent at the top returned after five or six cycles, so half
       the six credits were always in flight and bursts stalled a lane (1.90
       to 1.96 writes per cycle against 1.99)
     - high
     - Three-cycle credit loop, encoding after the FIFO, depth 6 unless the
       workload run meets the goal with less
     - ``+test=workload +seed=1`` (write rate), the cycle model in the
       specification
   * - DR-2
     - A write out of credit waited at the top while a later read of its
       address reached the group first and returned the old cell
     - high
     - Hash at acceptance, per-group late-write flag that blocks dispatch, read
       path one stage longer than the write path
     - ``+test=raw``
   * - DR-3
     - Lane 0 won every tie for one group and starved lane 1, and a lane 1
       write overtook an older lane 0 write to the same address
     - medium
     - Older write wins the last credit, no write passes an older write to the
       same group on the other lane
     - ``+test=same_group``
   * - DR-4
     - With ``eg*_ready`` low for one cycle the cell in flight had nowhere to
       go, and a freed address in the handshake cycle had 19 ps of budget
     - high
     - Three-entry egress buffer with pops counted against cells in flight,
       registered freed address once per cell
     - ``+test=egress``
   * - DR-5
     - Transfers were accepted after a reset asserted, until the registered
       readies cleared through the distribution stages
     - medium
     - Readies forced low by the synchronizer output, minimum reset length
       counts the distribution stages
     - ``+test=reset_clk``, ``+test=reset_axi``
   * - DR-6
     - An AXI-side strobe seen by two ``clk`` edges armed error injection
       twice, and a one-cycle ``clk`` event could be missed by ``axi_clk``
     - medium
     - Strobes act on the first ``clk`` edge only, ``clk`` events held until
       an ``axi_clk`` edge has seen them
     - ``+test=registers``, ``+test=ecc +status_ecc``
   * - DR-7
     - About 1,990 wires had to cross a 30 um spine with 1,094 tracks
     - high
     - One shared write bus, hash copied to B at commit, spine of about 50 um,
       die about 470 x 235 um
     - Global route of the top without overflow in the spine
   * - DR-8
     - Hold into B's regfiles needed 3 to 7 buffers on about 1,190 nets, up to
       19% of B's cell area against 10%
     - high
     - B's regfile clocks 30 to 40 ps ahead of A's return registers, minimum
       output delay on A's returns
     - Flat hold at the fast corner on the return paths, hold-buffer share at
       each level
   * - DR-9
     - The top's own rows had only M1 and M2 rails and no path to the mesh
     - medium
     - M5 straps over the top's rows joined to M8, no M6 straps in the spine
     - Power grid and IR checks of the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - 1
     - A write waiting in the skid buffer behind a late write to another
       group was not flagged, so a read of its address returned the old cell
     - high
     - The flag covers every held write that has had a credit check,
       including one behind another write
     - ``+test=raw``
   * - 2
     - A commit was taken while cells were still stored in the banks, and a
       later read under the new mapping returned another cell with clean ECC
     - high
     - Idle includes no stored cell (writes accepted less addresses freed),
       and the ports close before the final idle check
     - ``+test=commit``
   * - 3
     - One lane with its egress stopped took all 64 slots of a return buffer
       and blocked the other lane's reads to every group
     - medium
     - Each lane holds at most 48 slots of each return buffer
     - ``+test=egress``
   * - 4
     - With alternating priority, lane 1 took the last credit in a same-cycle
       pair of writes to one address, and lane 0's older data was stored last
     - medium
     - Lane 0 always wins between writes of one cycle
     - ``+test=same_group``
   * - 5
     - A joint reset stopped ``axi_clk``, so AXI flops with synchronous reset
       kept a pending response and strobes across the reset
     - medium
     - AXI outputs forced low, AXI reset held until ``axi_clk`` has given two
       edges after the joint reset
     - ``+test=reset_both``
   * - 6
     - With ``rst_n`` alone the AXI port accepted writes to registers still in
       reset
     - medium
     - AXI readies held low from either reset until the register block's
       distributed reset releases
     - ``+test=reset_clk``

Review of the return buffers' clock gates
-----------------------------------------

The clock gates added to ``pb_reorder``'s return buffers just before release
1.0 were reviewed in the same way, against the requirements, the plan and
the change itself. No fault makes a timing or function check fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - G-1
     - Group 3's branch lands between two levels of the register tree, so
       its regfiles lead group 3's return registers by 6.2 ps at the slow
       corner and trail them by 7.0 ps at the fast corner, outside the
       30 to 40 ps aim of DR-8
     - medium
     - Open as a weakness of the clock build. The aim now counts a branch
       that trails its aim three times, so group 3 takes the root net and
       its regfiles lead ``pb_reorder``'s register mean by 53 to 59 ps at
       both corners, early rather than late for hold. The returns keep
       their hold through the 35 ps minimum on ``rt_*``, and DR-8 is
       judged by that hold
     - ``make clock-insertion``, with the lead reported beside its aim and
       flat hold on the returns judged
   * - G-2
     - The gate's clock arrives about 145 ps before the register mean, so
       ``rt_valid`` into the gate's enable, not the regfile pins, ends the
       return path, and the plan's 400 ps of setup no longer holds
       (``g1_rt_valid`` had 15.2 ps at the slow corner in the trial)
     - low
     - Each buffer now has a write gate on ``rt_valid`` and a read gate on
       its read enable, so no OR stands ahead of either enable, and
       ICGx8DC in RVT (107 to 117 ps of enable setup) is no longer a
       candidate. The enables keep 52 to 153 ps at the slow corner, and
       sign-off setup is 43.8 ps
     - Sign-off slack on the gate enables, flat timing
   * - G-3
     - The trial's record said writes and reads of one buffer seldom meet;
       they meet in about 15% of cycles, and its power is averaged over a
       run with fill and drain, so at the sustained read rate the gates
       pass about 68% of edges rather than 53 to 55%
     - low
     - The record is corrected and gives both figures. The write and read
       ports now have gates of their own, so each pin gets only its own
       accesses (run record Write and read gates of the return buffers)
     - Sign-off power on the workload run
   * - G-4
     - The pending list, README and integration notes still gave the lead
       figures and cause of the design without gates
     - low
     - Renewed from the release run
     - Run record of that run

All twelve testbench runs named here pass on the RTL under the sign-off
command, at every level. The ordering model checks case 1 as well, and it
can switch the old rule back on to show the failing case. Of the layout
checks, the top's global route has no overflow in the spine (DR-7, at most
62% of the M4 and M6 tracks at a cut), and hold buffers take 5.2%, 3.0% and
7.8% of the area of the three levels (DR-8). The top's first IR run missed
its share of the drop (DR-9).

DR-8 after release 1.0
----------------------

The release build could not hold the planned 30 to 40 ps lead of the
return buffers at both corners (G-1). The lead is therefore an aim of the
clock build, reported beside its figures, and DR-8 is judged by what the
lead was planned for: flat hold at the fast corner on every return path
from a group into ``pb_reorder``, ``pb_reorder``'s hold buffers within 10% of
its cell area, and the 100 ps skew of the ``clk`` domain. On the release
build the returns keep at least 57.4 ps of flat hold, the hold buffers take
3.41% and the ``clk`` spread is 57.6 ps. No requirement changes.

Gates of release 1.1
--------------------

Release 1.1 adds a clock gate to each bank of ``pb_group`` and splits each
return buffer's gate into a write gate and a read gate. These changes were
reviewed against the requirements, the plan and the change itself, on a
build of them with whole sign-off runs at every level and ``pb_group``'s
hold repaired to 12 ps rather than 11 ps. No fault makes a timing or
function check fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - H-1
     - ``pb_group`` mutants 8 (a bank gate's enable stuck high) and 9 (its
       test enable inverted) pass every bench, because no bench watches the
       macro clock. A check bound to ``pb_bank`` that fails on a macro clock
       edge with ``scan_en`` low and no access passes the design in
       ``+test=banks`` of the gate bench (62 edges per bank, none without
       access) and fails both changes made to every bank (5,393 of 5,455 edges
       without access), while the bench passes them
     - low
     - The gate bench now checks every bank macro in every run. The check is
       bound to the macros, because the mutant check simulates ``pb_group``
       flattened and has no ``pb_bank``, and an edge also fails while the
       slice has been quiet for 32 edges, because mutant 8 holds ``ce_in``
       high with the gate. Both mutants are caught in the sign-off's mutant
       check of ``pb_group``. A release counts the testbench alone, where
       they still survive
     - Sign-off mutants of ``pb_group``
   * - H-2
     - The specification gave the minimum output delay of ``rt_*`` as 55 ps,
       while the constraints set 35 ps, and the sentence on the write gate
       had been put inside the hold budget of the returns
     - low
     - Specification corrected, section Return path offset
     - Flat hold at the fast corner on the returns
   * - H-3
     - The specification justified the bank gate by a macro holding its read
       data at an edge with ``ce_in`` low. The kit's model of the 256x32
       macro makes that data unknown, and only the project's models hold it
     - low
     - Specification and the comment in ``pb_bank.sv`` now give the real
       reason: the read return registers the word at the edge right after
       the read. The synthesized ``pb_group`` netlist is unchanged by the
       comment
     - ``+test=banks`` of the gate bench
   * - H-4
     - The flow repairs ``pb_group``'s hold to 11 ps, but the run record of
       the bank gates ends at 12 ps and no record holds a run at 11 ps
     - low
     - Noted in run record Clock gates of the banks. The release run gives
       the figures at 11 ps
     - Sign-off of ``pb_group`` in the release run
   * - H-5
     - The integration notes' power section named only the return buffers'
       gates, beside a ``pb_group`` figure from banks clocked on every edge
     - low
     - Integration notes corrected
     - Sign-off power of each level

The following were worked through and hold on that build. On the flat slice
the gate enables keep at least 113.5 ps of setup at the slow corner (bank
gates), 130.0 ps (read gates) and 224.4 ps (write gates), and at least
170.0 ps of hold at the fast corner. Every macro clock pin, both regfile
ports included, arrives by 490.0 ps at the slow corner against 595 ps, and
the ``clk`` spread is 73.4 ps against 100 ps. The returns keep at least
75.5 ps of flat hold at the fast corner, and hold buffers take 2.57% of
``pb_reorder``'s area. In ``shift`` every gate is held open by ``scan_en``
and every chain shifts at every level. The gates' test enables are constant
in both modes and so are not timed, as for the clock divider's gate. The
four-state reset run shows no unknown control output in the 94 cycles after
reset, with writes and reads through the gates. The workload accepts the
same 2,996 writes and 2,621 reads in the power window as in release 1.0, so
the window still covers the sustained traffic and neither fill nor drain.
A scan capture with ``scan_en`` falling was not timed or simulated.
