Design specification
====================

Qinghai-PB is the packet-buffer slice of a 25.6 Tb/s switch. It stores cells
for two 200 GbE lanes at 1.125 GHz (889 ps), the rate of 200 Gb/s times the
1.44 cell-tax speedup over 256-bit words. The behaviour at the ports and
registers is specified in the interface document. This document describes how
the slice is built, floorplanned and clocked in ASAP7.

The slice is a top level with two kinds of hardened partition. Four bank groups
(partition A) hold the cells and their error-correcting code. One read-reorder
block (partition B) dispatches read requests, collects the returns in per-group
return buffers and delivers them in request order. The top level takes the
writes, hashes addresses, arbitrates write credits, carries the register block
and generates the AXI clock.

Levels and partitions
---------------------

=============  ==============  =====================  =============  =============  =======================================
Level          Module          Instances              Planned cells  Cell ceiling   Macros per instance
=============  ==============  =====================  =============  =============  =======================================
top            ``pb_top``      1                      13,000         26,000         none
partition A    ``pb_group``    ``u_group0`` to 3      21,000         42,000         4 fakeram_256x128, 2 fakeram7_256x32
partition B    ``pb_reorder``  ``u_reorder``          18,000         36,000         20 fakeregfile_64x64
=============  ==============  =====================  =============  =============  =======================================

As placed the slice holds about 115,000 cells and 44 macros, of which 52,000
cells are unique. The collision FIFO depth moves the size of A most. It is the
parameter ``FIFO_DEPTH`` of ``pb_group``, defaulting to
``pb_pkg::COLLISION_FIFO_DEPTH`` (6), because a hardened block is instantiated
without parameter overrides.

Shared constants live in the package ``pb_pkg``. Memories, clock gates and
synchronizers sit behind wrappers (``pb_sram_256x128``, ``pb_sram_256x32``,
``pb_rf_64x64``, ``pb_clock_gate``, ``pb_reset_sync``). The kit ships no usable
model of fakeregfile_64x64, so the project has its own.

Partition A ports
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - Synchronous, active low, from the top's distribution register
   * - ``wr_valid``
     - in
     - 2
     - Bit L: a lane L write for this group, from the top's spine register
   * - ``wr_inject``
     - in
     - 2
     - Bit L: the lane L write takes the armed error injection
   * - ``wr0_data``, ``wr1_data``
     - in
     - 256
     -
   * - ``wr0_tag``, ``wr1_tag``
     - in
     - 22
     -
   * - ``wr0_bank``, ``wr1_bank``
     - in
     - 1
     - h[2]
   * - ``wr0_row``, ``wr1_row``
     - in
     - 8
     - h[10:3]
   * - ``inj_pos0``, ``inj_pos1``
     - in
     - 9
     - Codeword positions to flip, quasi-static
   * - ``inj_double``
     - in
     - 1
     - Flip both positions, else ``inj_pos0`` only
   * - ``wr_credit``
     - out
     - 1
     - Registered, one cycle per write that left the collision FIFO
   * - ``rq_valid``, ``rq_bank``, ``rq_row``
     - in
     - 1, 1, 8
     - Read request from B's dispatch register
   * - ``rq_addr``, ``rq_slot``
     - in
     - 11, 6
     - Original address and return-buffer slot, echoed back
   * - ``rq_credit``
     - out
     - 1
     - Registered, one read-queue entry freed
   * - ``rt_valid``, ``rt_slot``
     - out
     - 1, 6
     - Registered at A's output, straight to B's regfile write pins
   * - ``rt_data``, ``rt_tag``
     - out
     - 256, 22
     - Corrected data and tag
   * - ``rt_corrected``, ``rt_uncorrectable``
     - out
     - 1, 1
     - Single error corrected, double error detected
   * - ``rt_addr``
     - out
     - 11
     - Echoed address
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - out
     - 1, 1
     - Registered one-cycle pulses for the top's counters
   * - ``fifo_level``
     - out
     - 3
     - Registered collision FIFO occupancy
   * - ``busy``
     - out
     - 1
     - Registered, collision FIFO, read queue or read pipeline not empty
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan chains, stitched after placement

Partition B ports
^^^^^^^^^^^^^^^^^

Group ports are repeated for N = 0 to 3 and lane ports for L = 0 and 1.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - As for A
   * - ``rdL_valid``, ``rdL_addr``
     - in
     - 1, 11
     - From the top's ports
   * - ``rdL_ready``
     - out
     - 1
     - To the top's port through the reset gate
   * - ``rd_hold``
     - in
     - 1
     - Registered at the top, holds ``rdL_ready`` low during a commit
   * - ``late_write``
     - in
     - 4
     - Registered at the top, one bit per group
   * - ``hash_load``, ``hash_row``, ``hash_key``
     - in
     - 1, 11, 1
     - Serial load of the active mapping, 11 cycles, row 0 first
   * - ``gN_rq_valid``, ``gN_rq_bank``, ``gN_rq_row``
     - out
     - 1, 1, 8
     - Dispatch register
   * - ``gN_rq_addr``, ``gN_rq_slot``
     - out
     - 11, 6
     -
   * - ``gN_rq_credit``
     - in
     - 1
     - From group N
   * - ``gN_rt_valid``, ``gN_rt_slot``, ``gN_rt_data``, ``gN_rt_tag``,
       ``gN_rt_corrected``, ``gN_rt_uncorrectable``, ``gN_rt_addr``
     - in
     - 298 in all
     - From group N's output registers, straight to the regfile write pins
       and the slot valid bits without an input register
   * - ``egL_valid``, ``egL_data``, ``egL_tag``, ``egL_err``
     - out
     - 1, 256, 22, 1
     - Egress lane
   * - ``egL_ready``
     - in
     - 1
     -
   * - ``frL_valid``, ``frL_addr``
     - out
     - 1, 11
     - Registered freed address
   * - ``retbuf_level0`` to ``retbuf_level3``
     - out
     - 7
     - Registered, allocated slots per group
   * - ``tracker_level0``, ``tracker_level1``
     - out
     - 7
     - Registered, tracker entries in use per lane
   * - ``busy``
     - out
     - 1
     - Registered, any request in the pipeline, tracker entry, allocated
       slot or egress cell
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - Scan chains, stitched after placement

Write path
----------

Each write lane registers accepted writes in a two-entry skid buffer, so
``wrL_ready`` comes from a register. The address is hashed as the write is
accepted and the entry keeps group, bank and row. The next stage checks the
write credit of the target group. A grant loads that group's spine register, a
registered copy of both lanes (2 x 287 bits with valids and inject bits) placed
beside the group's write pins. The spine register writes A's collision FIFO
directly.

=========  ================================================================  =====
Edge       Write step                                                        Where
=========  ================================================================  =====
t          ``wrL_valid`` and ``wrL_ready`` high, write and hash registered   top
           in the skid buffer
t+1        Credit granted, spine register of the group loaded                top
t+2        Collision FIFO entry written                                      A
e >= t+3   Write chosen by the scheduler, encoded, injection applied,        A
           captured by the macro pins, ``wr_credit`` register loaded
e+1        Credit counted by the top's check in the cycle after e            top
=========  ================================================================  =====

Credit arbitration follows three rules:

* Of two writes that want the last credit of a group, the older wins.
* Between writes accepted at the same edge, lane 0 always wins.
* No write passes an older write to the same group that is held on the other
  lane.

A enqueues both lanes' writes of one edge with lane 0 first. When lane 1's head
is older than lane 0's head and both go to one group, the top therefore grants
lane 1 alone in that cycle, even with two credits free.

The first two rules keep writes to one address in acceptance order with lane 0
first at one edge. They also prevent starvation, because a lane 1 write that
lost a tie is older than lane 0's next write. Error injection is attached at
the grant. The armed injection goes to the first write granted to the chosen
group, lane 0 first at one edge.

Late-write flag
^^^^^^^^^^^^^^^

The register ``late_write[g]`` is loaded at every edge. It is set when a skid
entry that was already present before the edge, and has therefore had at least
one credit check, is still held after the edge and targets group g. The rule
covers a write that waits behind another write on its lane as well as one that
found no credit. B registers the flag again at its edge 2 and checks the
current registered value in every cycle, so a waiting read is released only by
a fresh sample that is low.

The table shows a write and a read of one address accepted at the same edge t,
for a write granted at once and for one held until edge s.

=======  ===========================  ======================================  =================================
Edge     Write granted at t+1         Write held until s                      Read
=======  ===========================  ======================================  =================================
t        skid buffer                  skid buffer                             request registered in B
t+1      spine register               ``late_write[g]`` set                   hash registered
t+2      collision FIFO               flag sampled by B                       flag sampled
t+3      issued at the earliest                                               dispatched, unless flagged
t+4                                                                           compared with the FIFO in A
s                                     spine register, flag cleared
s+1                                   collision FIFO, B samples cleared flag
s+2                                                                           dispatched at the earliest
s+3                                                                           compared with the FIFO in A
=======  ===========================  ======================================  =================================

In both cases the write is in the collision FIFO two edges before the read
reaches A's compare. A read accepted later than t is at least as late, so the
interface's read-after-write rule holds at the same edge and after it.

Credit loop and FIFO depth
^^^^^^^^^^^^^^^^^^^^^^^^^^

A credit spent at the check before edge t+1 is back at the check before edge
t+4 at the earliest (FIFO entry at t+2, issue at t+3, counted in the cycle
after t+3), so the loop is three cycles. A group issues at most one write per
cycle, so three credits are always in the loop while it drains at full rate,
and the remaining credits absorb bursts. Two lanes on uniformly random
addresses send both writes to one group in a quarter of all cycles, and reads
that take the bank delay writes further.

The architecture's cycle model of this loop gives 1.997 writes per cycle at
depth 6, 1.984 at depth 5 and 1.927 at depth 4 against the goal of 1.99, and a
loop of four or five cycles at depth 6 gives 1.96 to 1.988. Depth 6 is
therefore planned. It can come down only where the workload run still meets
the goal, and otherwise the planned cell count is corrected. The top holds
``FIFO_DEPTH`` credits per group.

Error-correcting code
---------------------

A protects data and tag with a (288, 278) extended Hamming code. It is encoded
after the collision FIFO, so the spine register writes the FIFO without an
encoding stage in the credit loop. The 278 message bits are the data (message bits 0 to 255) followed by the
tag (256 to 277).

Codeword position p runs from 0 to 287. Position 0 holds the overall parity.
Positions 1, 2, 4 and so on up to 256 hold the nine Hamming check bits, and the
remaining 278 positions hold the message bits in ascending order. The
injection inputs name these positions. Each bank stores data bits 0 to 127 and
128 to 255 in its two 256x128 macros and the tag with the ten check bits in its
256x32 macro.

The decoder forms the nine-bit syndrome and the overall parity.

===============================  =====================  ==================================
Syndrome and parity              Outcome                Flags
===============================  =====================  ==================================
Syndrome 0, parity even          Clean                  none
Parity odd, syndrome 0 to 287    Single error, bit      ``rt_corrected``, ``ecc_corrected``
                                 corrected
Syndrome not 0, parity even      Double error           ``rt_uncorrectable``,
                                                        ``ecc_uncorrectable``
Parity odd, syndrome above 287   Multiple error         as for a double error
===============================  =====================  ==================================

The corrected flag is carried through the return buffer with the cell, but no
egress port shows it. Corrected errors reach software through the counters.

Scheduler
---------

Each group's scheduler issues one read and one write per cycle, always to
different banks. Reads go first, unless the collision FIFO holds four or more
entries, in which case the oldest write goes first and a read of that bank
waits. Writes to one bank issue oldest first, and a write to the other bank may
pass them. Of two writes waiting for different banks, the older goes first
unless a read holds its bank, so a stream of writes to one bank never holds a
write to the other bank for long. A read whose bank and row match a queued or issuing write waits
until that write has been written, so it returns the new data. Reads leave A in
their order of arrival.

The rules cannot deadlock, because a read waits only for writes that are
already in the FIFO and the FIFO always drains. A read can still wait for a
long time while writes to its bank keep the FIFO at four or more entries, which
uniform traffic does not do.

The three macros of a bank share one ``pb_clock_gate``, which passes the clock
only in a cycle in which the scheduler reads or writes that bank. The read
return registers a macro's word at the edge right after its read, whatever
the bank does at that edge, so the design never needs the read data to hold
while the clock is stopped. Note that the kit's own model of the 256x32
macro makes its read data unknown at an edge with ``ce_in`` low. In
``shift`` the gate's test enable is ``scan_en``.

Read path
---------

=====  =================================================================================  =====
Edge   Read step                                                                          Where
=====  =================================================================================  =====
0      ``rdL_valid`` and ``rdL_ready`` high, request registered                           B
1      Hash registered                                                                    B
2      Late-write flags registered beside the dispatch logic                              B
3      Dispatch registered (one read per group per cycle, none to a flagged group,        B
       read credit taken, slot allocated, sequence tag and tracker entry written)
4      Request registered at A's input, or queued behind earlier reads                    A
5      Scheduler result captured by the macro pins                                        A
6      Macro read data registered                                                         A
7      Syndrome registered                                                                A
8      Corrected word, flags, echoed address and slot registered at A's output            A
9      Return written into B's regfiles, slot valid bit set                               B
10     Head selection for both lanes, regfile read enables captured by the macro pins     B
11     Regfile data registered in the lane's egress buffer, ``egL_valid`` high            B
12     Freed address registered, ``frL_valid`` high                                       B
=====  =================================================================================  =====

The read latency is 11 cycles, leaving three of the 14 allowed for later timing
fixes. Edge 2 exists for the late-write flag. Without it a read accepted at the
same edge as a write would reach A's compare at the edge at which the write
enters the FIFO.

Dispatch
^^^^^^^^

A lane's requests dispatch in its order of acceptance. A request waits while
its group is flagged, while B holds no read credit for the group (four per
group, one per entry of A's read queue), while the group has no free slot
within the lane's limit, or while the lane's tracker is full. When both lanes'
heads want one group in one cycle, the priority between them alternates.

Each group's return buffer has 64 slots, and each lane may hold at most 48 of
them (``LANE_SLOT_LIMIT``). A slot is taken at dispatch (edge 3) and given back at head
selection (edge 10), seven cycles later without contention. The 16 slots that a
stopped lane can never take let the other lane sustain one read per cycle into
the group with more than twice that turnaround to spare. Each lane's tracker has 64
entries, indexed by its six-bit sequence tag, and records group and slot.

Return buffers
^^^^^^^^^^^^^^

Each group's return buffer is five ``pb_rf_64x64`` regfiles addressed by slot.
An entry holds the address, both error flags, the tag and the data, 291 of the
320 bits. The other 29 bits are written as 0. A's output registers drive the
write pins directly, and the slot valid bit is set at the same edge. A slot is
read only after its valid bit is set, one cycle after its write, so a read and
a write of one slot never meet at one edge.

Each buffer has two ``pb_clock_gate`` cells. The write gate passes the clock
to the five ``wclk`` pins only in a cycle with ``rt_valid``, and the read gate
passes it to the five ``rclk`` pins only in a cycle with the buffer's read
enable. While the read clock is stopped the read data holds, as it does at an
edge without a read enable, so the egress sees the same word. In ``shift``
both gates' test enable is ``scan_en``.

Head selection and egress
^^^^^^^^^^^^^^^^^^^^^^^^^

In the cycle before edge 10 each lane looks at its tracker head. A head can pop
when its slot is valid and the lane's egress buffer has room. When both heads
that can pop sit in one group's buffer, one of them waits and the priority of
that buffer alternates. A head that cannot pop takes no turn, so a stopped lane
never slows the other.

The egress buffer holds three cells per lane. The room check cannot use
``egL_ready``, which arrives 400 ps into the cycle, so it counts the cell on
show, the cell in flight from the previous pop and the cell popped now. With
``egL_ready`` held high the lane then sustains one cell per cycle, and with it
low no cell is dropped or repeated.

The freed address is registered at the edge after the cell enters the egress
buffer. Showing it in the egress handshake cycle was rejected because
``egL_ready`` arrives 400 ps into the cycle and ``frL_addr`` must leave 445 ps
before its end, which leaves 19 ps after the 25 ps uncertainty.

Address hash and commit
-----------------------

The top hashes writes and B hashes reads with the same active M and k. B keeps
its own copy, which saves 132 spine wires, and both copies reset to the
identity with a zero key.

A commit runs as follows:

1. The strobe, at edge c, closes the write ports and raises ``rd_hold``.
2. The top waits for the slice to drain. The pipelines read empty when both
   skid buffers and every spine register are empty, every ``busy`` is low as
   registered at the top, no accepted write or freed address is still on its
   way into STORED, and no read accepted at the ports is still on its way
   into B's ``busy`` as registered at the top. This is STATUS.idle without
   STORED. Because each ``busy`` comes from a register, a cell can pass
   between two of them unseen, so the drain is complete only when the
   pipelines read empty at 8 consecutive edges, the last no later than c+256.
3. A slice that has not drained by c+256 refuses the commit with
   refused_busy. Once drained, it refuses the commit at once with
   refused_busy if STORED is not 0.
4. At the edge at which the drain completes, the shadow rows and key are
   copied. A serial Gauss-Jordan elimination runs on the copy of the rows. It
   handles one column in one or two cycles, so it takes 11 to 22 cycles. A
   column without a pivot ends it with singular. HASH_ROW and HASH_KEY take
   writes throughout, and the copy keeps them out of a running check.
5. If M is invertible, the copied M and k become active and are sent to B
   over ``hash_load``, ``hash_row`` and ``hash_key`` in 11 cycles, row 0
   first, and the commit ends with commit_done.
6. The commit ends at one edge. Commit busy falls, the hold on the write
   ports and ``rd_hold`` are released, and the outcome bit (refused_busy,
   singular or commit_done) is set. The readies rise at the next edge.

The window of 256 cycles covers draining two full trackers (128 cells) through
one return buffer at one cell per cycle, with the read latency to spare.

Registers and the AXI crossing
------------------------------

The AXI4-Lite slave runs on ``axi_clk``, and the registers it reaches live in
the ``clk`` domain. The crossings are synchronous because ``axi_clk`` is
``clk`` through a clock gate, and both are timed together. A value launched
from ``axi_clk`` is seen by two ``clk`` edges, so the ``clk`` domain acts on an
AXI-side strobe only at the first of them. It knows which edge that is from the
divider's toggle register. Events from the ``clk`` side reach software as
sticky bits, counters and levels, which an ``axi_clk`` edge always sees.

The ECC counters, occupancy fields and STORED are plain registers in the top.
Each counter takes the ``ecc_corrected`` and ``ecc_uncorrectable`` pulses of
its group. A counter stops at its last value. A full flag is set as the
counter steps onto that value and disables the increment, so that the
increment enable comes from a register. Reset and CTRL.clear clear the flag
with the counter. The summary bits STATUS.ecc_corrected_seen and
ecc_uncorrectable_seen take the same registered pulses of all four groups,
ORed, and do not look at the full flags or at CTRL.clear.

The counter width is the parameter ``COUNTER_W`` of ``pb_register_block``,
which the design leaves at 32, so every netlist has 32-bit counters. Only the
saturation testbench (``pb_saturation_tb``) builds the block with 4-bit
counters, so that it can fill them.

Clocks and resets
-----------------

``clk`` enters at the south edge. ``axi_clk`` is ``clk`` through a
``pb_clock_gate`` whose enable comes from a toggle register, so its rising
edges coincide with every second ``clk`` edge. ``axi_phase`` is a register with
the toggle's value, high in the ``clk`` cycle that ends on an ``axi_clk``
edge. In the shift mode the gate's test enable is ``scan_en``, so every
register shifts on ``clk``.

Each reset passes its own ``pb_reset_sync`` (two non-scan flops with
asynchronous reset and synchronous release). These are the only flops with an
asynchronous reset, because ASAP7's scan flops have none. The ``clk`` reset
then passes one register stage in the top to the ``rst_n`` port of every
partition and one more register inside each partition. The top's own logic
uses a register of the same depth, so the whole slice leaves reset at one edge
and the credit counters start consistent with the FIFOs.

The toggle register is reset only while both synchronizer outputs are
asserted, so a reset of one domain alone never stops or shifts ``axi_clk``. A
joint reset stops ``axi_clk`` until the ``clk`` synchronizer releases. The AXI
synchronizer is clocked by ``axi_clk``, so it releases two ``axi_clk`` edges
after the clock returns and the AXI flops see two reset edges.

Forced outputs
^^^^^^^^^^^^^^

While the ``clk`` synchronizer output is asserted, AND gates at the top hold
``wrL_ready``, ``rdL_ready``, ``egL_valid`` and ``frL_valid`` low. The
registered readies and valids are cleared by the distributed reset, which
arrives two edges later, and the minimum reset length in the interface is set
so that they are low before the gates open.

The AXI synchronizer output holds every AXI ready and valid output low at
once. The ``clk`` domain's reset closes only the readies, through a register
on ``axi_clk`` that samples the ``clk`` synchronizer output and the register
block's distributed reset. The readies therefore close at the first
``axi_clk`` edge after ``rst_n`` falls, where the master and the slave see the
same handshakes, and open at the first ``axi_clk`` edge after the register
block has left reset. Taken from the ``clk`` side directly, the close would
fall anywhere in the cycle, and a ``clk`` register that changes at the edge
between two ``axi_clk`` edges would have 179 ps to reach an output that must
be valid 710 ps before the next ``axi_clk`` edge. ``s_axi_bvalid`` and
``s_axi_rvalid`` are not gated by the ``clk`` reset, so a response already
offered is held until it is taken.

Note that this register samples an asynchronously asserted signal without a
second stage. It has about 1 ns, the ``axi_clk`` period less the output
budget, to settle before the master samples the readies. A second stage would
close the port one ``axi_clk`` edge later, after the register block is already
in reset.

The ``clk`` domain acts on the AXI slave's write and read requests as they
stand, without a qualifier from the AXI reset. The requests come from
``axi_clk`` registers, which the AXI reset clears at its next ``axi_clk``
edge, so a write whose handshakes have both completed acts whole.

Note that the toggle register sees the second reset's assertion
asynchronously. A short ``axi_clk`` pulse can therefore occur as a joint reset
begins. It is harmless because both domains are then in reset and the AXI
outputs are held low.

Scan
----

Every flop except the reset synchronizers is a scan flop. ASAP7's SDFHx1 has
only an inverted output, so the chains invert, and the shift test accounts for
it. Chains are stitched by location within each level after a first global
placement, and no chain ends on a synchronizer's first stage.

==============  ======  ================  ================  ==============================
Level           Chains  Flops (estimate)  Flops per chain   Top ports, k = chain
==============  ======  ================  ================  ==============================
``pb_group``    4       3,100             about 780         ``scan_in[4g+k]`` for group g
``pb_reorder``  5       4,000             about 800         ``scan_in[16+k]``
``pb_top``      5       4,500             about 900         ``scan_in[21+k]``
==============  ======  ================  ================  ==============================

``scan_out`` follows the same numbering, 26 chains in all. Every chain stays
under about 1,000 flops, so one load takes 10 us at the 100 MHz shift clock.
``scan_en`` drives the test enable of every clock gate and gets its own buffer
tree.

Spare cells
-----------

Every level carries spare cells for metal-only changes after tape-out. They
are added in the detailed placement stage, once the logic is legal, so that no
logic cell moves for them. The count is 1% of the level's placed logic cells
at that point, raised where the clusters need it so that each holds at least
four spares, three at the top. Half of the spares are shared evenly among
eight kinds (NAND2, NOR2, inverter, AOI, OAI, XOR or XNOR, buffer and flop),
and the other half in proportion to each kind's count in the level's own
logic. Each kind takes the master that the logic uses most, at the standard
threshold (``_R``). Spare flops are plain DFFHQNx1, so the scan swap and
stitch never see them.

The spares stand in small clusters, one on each tile of 27 um that holds
logic. A partition is tiled over its whole core, and the top tiles its spine
and west column, where its own logic stands. Within a tile the cluster's
anchor is the free bin of 1.08 um, on the rows and clear of every macro halo
and blockage, that lies nearest to all of the tile's logic, with a penalty on
crowded bins. The top's margins hold the port buffers and the clock feed of
``pb_reorder``, and most of their cells are added or moved by the clock tree
and routing stages, so each margin takes clusters along its whole length, at
the pitch that keeps every row site of the margin within 20 um of an anchor.
A logic cell that lies more than 20 um from every anchor, such as one in the
narrow channel between two macros or at the mouth of a channel between
partitions, gets a cluster of its own. At the top so does a point on a wire,
taken every 5 um on the line from each driver to each of its loads (clock
nets aside), because the repairs of later stages buffer long wires where no
logic stood.
The 5 um left to the limit serve the buffers that the clock tree and the
repairs add later. Each spare then takes the free site nearest its anchor.

Every logic cell of every level, wherever it stands, must have a spare within
25 um, measured between cell centres. The floorplan check measures that on
each partition's placed layout, and the spare inventory on the final layout of
every level, at the top in the margins and the channels too. The channels
between partitions have no rows, so at the top only the margin rows that cross
their mouths and the spine's ends hold cells there. The spare inventory names
every logic cell beyond 25 um with its distance, and any such cell fails it.

Every spare input is tied. The first input of each gate goes to a TIEHIx1 and
every other input to a TIELOx1 of the same cluster, so that both constants
are at hand for a change. A tie cell drives at most twelve inputs. Outputs are
left open. Spares, their tie cells and tie nets are dont_touch, so no repair,
clock tree, hold repair or fill sizes, buffers or removes them. Later
legalization can still move a spare by a few sites.

A spare flop takes its clock from the cluster's low tie rather than from the
clock tree. On the tree each spare flop would be a sink that the tree builder
must balance and a clock pin of 0.45 fF switching at 1.125 GHz, although it
stores nothing. A dont_touch flop on a clock net also stops the tree builder.
Tied, the flop is no sink, so it stays dont_touch, and a change that uses it
joins its clock pin to the nearest clock leaf net, which the same metal change
routes. The timing run of that change must then check the new sink's skew.

Spares are never counted as function. Spare flops are not functional flops
and stay out of the scan chains and the flop counts. Spare cells and their
ties are named ``spare_`` and counted apart from the logic cells in the placed
cell table and in the cell mix, so they never count towards the cell estimate
and never dilute the hold-buffer or SLVT share. Utilization at the floorplan
is measured before they exist. The floorplan check holds the logic alone to
the 56% floor and everything placed, spares included, to its ceiling.

Floorplan
---------

Partitions own M1 to M6, and the top can cross a partition only on M7, which
is vertical. Every horizontal flow between partitions must therefore run
through top-level area, and that sets the floorplan.

.. code-block:: text

                        north: rd*, fr*
    +---------+-----------------------------------------+--------+
    |         |  u_group0 (MX)     8   u_group1 (MX)    | 8      |
    |  west   +-----------------------------------------+ u_re-  |
    | ingress |  spine: write bus W to E, group 0 and 2 | order  |  east:
    |  wr*    |  returns W to E, spine registers        |        |  eg*
    |         +-----------------------------------------+        |
    |         |  u_group2 (R0)     8   u_group3 (R0)    |        |
    +---------+-----------------------------------------+--------+
         south: s_axi_*, clk, resets, scan (register block in the SW corner)

The groups in the north row are mirrored (MX) so that every group's pin edge
faces the spine. B touches the north, east and south edges. The west column
holds the ingress skid buffers, the hash, the credit check, the register
block, the divider and the clock root.

Spine width
^^^^^^^^^^^

The vertical cut between the two group columns is crossed by the following
wires.

=============================================  =======
Flow across the cut                            Wires
=============================================  =======
Write bus to groups 1 and 3 (2 x 287 + valids  582
and inject bits)
Injection positions                            19
Returns of groups 0 and 2 (2 x 298)            596
Dispatch to groups 0 and 2 (2 x 27)            54
Credits and status of groups 1 and 3           14
Top to and from B (flags, hash load, hold,     61
busy, levels)
Scan of groups 1 and 3 and of B                27
Total                                          1,353
=============================================  =======

M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 horizontal tracks per um.
At 70% use, 25.5 wires per um, the spine must be 53 um wide. M2 serves the
spine's own cells. Sharing one write bus among all groups, with each group's
spine register beside its pins, is what keeps the count this low.

Partition sizes
^^^^^^^^^^^^^^^

Utilization is standard-cell area over the core area less macro footprints and
halos. Halos are 2 um. Cell areas are estimates until the first synthesis,
taken as 0.36 um² per scan flop and 0.08 um² per other cell.

=====================  ==================  ===================
Item                   ``pb_group``        ``pb_reorder``
=====================  ==================  ===================
Flops, other cells     3,100, 17,900       4,000, 14,000
Cell area              2,550 um²           2,560 um²
Area at 56%            4,550 um²           4,570 um²
Macros                 6,320 um²           4,680 um²
Halos                  2,110 um²           1,190 um²
Total                  12,980 um²          10,440 um²
Outline                about 145 x 90 um   about 45 x 235 um
=====================  ==================  ===================

A's height is set by its 84 um data macros standing upright, plus halos and
rows. B's height is the die's, and its width follows from its area. B's
regfiles stand in three columns of up to eight (224 um) near its west edge,
with group 1's near the top, group 3's near the bottom and groups 0 and 2 at
the spine's height, where their returns arrive.

Die
^^^

The die height is two groups and the spine, 90 + 53 + 90 um plus the core
margin, about 235 um. The 2:1 outline then makes it 470 um wide. Across the
width, B (45 um), two channels of 8 um and two groups (290 um) leave about
119 um for the west column. The west column and the spine are lightly used by
the top's 13,000 cells, which is the price of the 2:1 outline and the spine.
The die is recomputed from the first synthesis and checked by global routing
at the top.

As built from the first synthesis, ``pb_group`` is 132.2 x 89.9 um and
``pb_reorder`` 52.7 x 234.9 um, the spine is 55.1 um wide against the 53.0 um
needed, and the die is 478.4 x 239.2 um, which keeps the 2:1 outline. The
flow builds halos of 1.5 um rather than the 2 um assumed above, and the
partitions reach 56.0% and 55.9% utilization at the floorplan.

Macros and pins
^^^^^^^^^^^^^^^

Macros stand upright (R0 or MY) because their pins are M4 stubs on one
vertical edge. In A, bank 0 sits at the west end and bank 1 at the east end,
each macro's pin edge faces the logic, and the FIFO, scheduler and ECC sit
between the banks near the spine edge. Every pin of A is on its spine edge,
write pins at the west end and return pins at the east end. That is about 940
pins, which take 90 um of the 145 um edge on M5 at two tracks (96 nm) apiece.

B's return, dispatch and top pins, about 1,380, sit on its west edge on M4 at
96 nm, 132 um of 235 um. Its egress pins face east, and its read-request and
freed-address pins face north.

The top's ports follow the edges in the interface: 582 write-lane pins west,
562 egress pins east, 50 read and freed-address pins north, and the register
port, ``axi_phase``, clock, resets and scan south.

Layers
^^^^^^

=========  ===========================================================
Layer      Use
=========  ===========================================================
M1, M2     Cell pins and rails
M3 to M6   Partition routing, M4 and M6 in the spine, M5 and M6 straps
           in the partitions
M7         Top routing (vertical) and the joins to partition supply pins
M8, M9     Top power mesh only
=========  ===========================================================

Power grid
----------

Partitions use M1 and M2 rails with M5 and M6 straps, which also cross the
macros' M4 pins, and expose their supplies on M6. The top runs a mesh on M8
and M9, fed at a regular bump array on M9 that the sign-off configuration names
as sources, and uses M7 to join the partitions' supply pins. The top's own rows
in the spine and the west column get M5 straps, joined up to M8 through M6 and
M7 vias. M6 straps stay out of the spine so that its horizontal tracks serve
signals.

The 2% static drop per rail is shared as 0.6% inside each partition and 1.4%
at the top, 3.8 mV and 8.8 mV at 0.63 V. The drops add along the path from
bump to cell. The top's mesh carries the whole slice's current across bump
pitches, while a partition's grid carries only its own current over spans of
at most 145 um between M7 drops, so the top takes the larger share.

=====================  =========  =================  ===================
Load                   Count      Power (estimate)   Current at 0.63 V
=====================  =========  =================  ===================
256x128 macros         16         3 mW each          76 mA
256x32 macros          8          1.5 mW each        19 mA
64x64 regfiles         20         1 mW each          32 mA
=====================  =========  =================  ===================

Standard-cell power comes from the activity of the workload run, which has not
been measured yet.

Clock plan
----------

Insertion delay must stay within 595 ps on ``clk`` and 714 ps on ``axi_clk``,
to flops and macro clock pins alike, with at most 100 ps of skew within each
domain across partitions. The plan's estimate is about 450 ps. Each partition
builds its own tree, and macro clock pins hang on the register tree rather
than on a separate macro tree. The top tree balances each partition's clock pin
against that partition's own latency.

The ``axi_clk`` sinks are balanced to the same latency as the ``clk`` sinks of
the register block, so paths between the two domains see no more than the
ordinary skew. The extra 119 ps of the ``axi_clk`` limit covers the clock gate
and its branch.

Return path offset
^^^^^^^^^^^^^^^^^^

The return path from A's output registers to B's regfile write pins is the
hold-critical pair. At the fast corner hold there needs 55 ps (50 ps of the
regfile's hold plus its 10% derate), 8 ps of uncertainty and about 30 ps of
OCV on two separate trees, 93 ps in all, against about 48 ps of clock-to-output
and wire. A balanced clock leaves it 45 to 95 ps short, and delay cells on
about 1,190 nets would take most of B's 10% allowance for hold buffers.

B's regfile clock pins are therefore aimed 30 to 40 ps ahead of A's return
registers. The aim is a means of the clock build and not a bound. What the
pair must meet is non-negative flat hold at the fast corner on every return
path, B's hold buffers within 10% of its cell area and the 100 ps skew of
the ``clk`` domain. Setup to the regfile pins has about 400 ps to spare.

For hold, the data must reach B no earlier than 63 ps after A's clock (93 ps
less the 30 ps lower end of the offset). A's ``rt_*`` outputs carry a
minimum output delay of 35 ps, to which A's own hold check adds the 8 ps
uncertainty, so that A builds part of any hold delay that is still needed.
The rest is judged by flat hold at the fast corner on every return path.
These figures rest on the typical-only macro models and are estimates.

The valid bit also enables the return buffer's write gate, whose clock
arrives about 170 ps before the register mean, so setup into the gate's
enable is tighter than setup into the regfile pins (52 to 103 ps at the slow
corner in the partition's own layout with separate write and read gates).

=====================================  ==================================
Communicating pair                     Skew bound
=====================================  ==================================
Top spine registers to A's FIFO        100 ps
A's credits and status to the top      100 ps
Top to B (flags, hash load, hold)      100 ps
B's dispatch register to A's input     100 ps
A's return registers to B's regfiles   100 ps, B aimed 30 to 40 ps ahead
``clk`` and ``axi_clk`` in the top     100 ps
=====================================  ==================================

Partition port budgets
----------------------

Every budget counts from the mean clock arrival at the registers. Of the
864 ps that a cycle leaves after the setup uncertainty, a path between two
blocks is split into the sender's share, the top-level wire and the receiver's
share, and each block takes the other two as its port delay. The longest
top-level wire runs from the east end of ``u_group0`` through the spine to B's
return pins, about 200 um of buffered M4 and M6, which needs about 120 ps at
the slow corner. One set of budgets serves all four placements of
``pb_group`` because it uses the worst of them.

=======================================  ======  ========  ========
Path                                     Sender  Top wire  Receiver
=======================================  ======  ========  ========
Spine register to A's write pins         120     80        664
Top registers to A's reset, injection    200     250       414
and scan pins
B's dispatch register to A's ``rq_*``    200     250       414
A's ``rt_*`` to B's return buffers       200     250       414
A's credits and status to the top        200     250       414
=======================================  ======  ========  ========

Protocol models
---------------

The ordering of writes and reads is model-checked in Murphi (``make model``)
at the smallest size at which requests collide: two lanes, two groups, two
addresses, skid buffers of two, collision FIFOs of two with the write-first
level at two, read queues of two, two return slots per group with a lane limit
of one, and trackers of two. The model follows the pipeline cycle by cycle
with the stalls and bypasses stated here and checks data, order, slot
ownership, credit counts and that every state can drain.

Two rules of this specification were forced by the model and can be switched
off in it to show the counterexample. The late-write flag covers writes queued
behind the skid head (review case 1), and lane 0 is not granted together with
an older lane 1 write to its group. The model leaves out the hash (addresses
map to groups directly), error correction, the registers and the resets.
