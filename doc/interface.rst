Interface
=========

Qinghai-PB stores up to 2,048 cells, each a 256-bit word with a 22-bit tag, at
11-bit cell addresses that the queue manager owns. You write cells on two write
lanes, ask for them on two read-request lanes and receive them on two egress
lanes, which also hand back each address once its cell has been read. A small
AXI4-Lite port gives access to the address hash, the ECC counters, occupancy
and error injection.

Every data port runs on ``clk`` (889 ps). The register port runs on
``axi_clk``, which is ``clk`` divided by two inside the slice. Because
``axi_clk`` is not brought out, the slice drives ``axi_phase``, which is high in
every ``clk`` cycle that ends on a rising ``axi_clk`` edge. An AXI master that
runs on ``clk`` launches and samples its signals only at those edges.

Ports
-----

Budgets are external delays measured from the mean clock arrival at the
registers. For an input the budget is the latest arrival after the launching
edge, and for an output it is the time the receiver needs before the capturing
edge. Scan budgets apply in the shift mode, with ``clk`` at 10 ns.

Clocks and resets

=============  =====  =====  =======  ==========================================
Port           Dir    Width  Clock    Budget
=============  =====  =====  =======  ==========================================
``clk``        in     1               889 ps period
``rst_n``      in     1      async    asserted low, released through a synchronizer
``axi_rst_n``  in     1      async    asserted low, released through a synchronizer
``axi_phase``  out    1      clk      445 ps
=============  =====  =====  =======  ==========================================

Write lanes (L = 0, 1), west edge

=================  =====  =====  =====  ======
Port               Dir    Width  Clock  Budget
=================  =====  =====  =====  ======
``wrL_valid``      in     1      clk    356 ps
``wrL_ready``      out    1      clk    356 ps
``wrL_data``       in     256    clk    356 ps
``wrL_tag``        in     22     clk    356 ps
``wrL_addr``       in     11     clk    356 ps
=================  =====  =====  =====  ======

Read-request lanes and freed addresses (L = 0, 1), north edge

=================  =====  =====  =====  ======
Port               Dir    Width  Clock  Budget
=================  =====  =====  =====  ======
``rdL_valid``      in     1      clk    445 ps
``rdL_ready``      out    1      clk    445 ps
``rdL_addr``       in     11     clk    445 ps
``frL_valid``      out    1      clk    445 ps
``frL_addr``       out    11     clk    445 ps
=================  =====  =====  =====  ======

Egress lanes (L = 0, 1), east edge

=================  =====  =====  =====  ======
Port               Dir    Width  Clock  Budget
=================  =====  =====  =====  ======
``egL_valid``      out    1      clk    400 ps
``egL_ready``      in     1      clk    400 ps
``egL_data``       out    256    clk    400 ps
``egL_tag``        out    22     clk    400 ps
``egL_err``        out    1      clk    400 ps
=================  =====  =====  =====  ======

Register port, south edge

====================  =====  =====  =======  ======
Port                  Dir    Width  Clock    Budget
====================  =====  =====  =======  ======
``s_axi_awvalid``     in     1      axi_clk  710 ps
``s_axi_awready``     out    1      axi_clk  710 ps
``s_axi_awaddr``      in     8      axi_clk  710 ps
``s_axi_wvalid``      in     1      axi_clk  710 ps
``s_axi_wready``      out    1      axi_clk  710 ps
``s_axi_wdata``       in     32     axi_clk  710 ps
``s_axi_wstrb``       in     4      axi_clk  710 ps
``s_axi_bvalid``      out    1      axi_clk  710 ps
``s_axi_bready``      in     1      axi_clk  710 ps
``s_axi_bresp``       out    2      axi_clk  710 ps
``s_axi_arvalid``     in     1      axi_clk  710 ps
``s_axi_arready``     out    1      axi_clk  710 ps
``s_axi_araddr``      in     8      axi_clk  710 ps
``s_axi_rvalid``      out    1      axi_clk  710 ps
``s_axi_rready``      in     1      axi_clk  710 ps
``s_axi_rdata``       out    32     axi_clk  710 ps
``s_axi_rresp``       out    2      axi_clk  710 ps
====================  =====  =====  =======  ======

Scan, south edge

=============  =====  =====  ===========  ======
Port           Dir    Width  Clock        Budget
=============  =====  =====  ===========  ======
``scan_en``    in     1      clk (shift)  4 ns
``scan_in``    in     26     clk (shift)  4 ns
``scan_out``   out    26     clk (shift)  4 ns
=============  =====  =====  ===========  ======

``scan_en`` must be low in functional operation. The chains are described in
the integration note.

Handshakes
----------

A transfer on a valid/ready pair happens at every rising ``clk`` edge at which
both are high. The slice places no rule on its inputs while ready is low, so
you may lower ``wrL_valid`` or ``rdL_valid`` before a transfer. The slice's own
outputs follow the usual rule. Once ``egL_valid`` is high it stays high, with
``egL_data``, ``egL_tag`` and ``egL_err`` unchanged, until the edge at which
``egL_ready`` is high. ``frL_valid`` has no ready, and the queue manager must
take every freed address in the cycle it is shown. Data, tag, error and address
outputs are undefined while their valid is low.

``wrL_ready`` and ``rdL_ready`` come from registers and never depend on the
same cycle's valid. ``wrL_ready`` is low while the lane holds two writes that
have not been granted a credit, while a commit is in progress and during a reset of
the ``clk`` domain. ``rdL_ready`` is low while the lane's request pipeline is
full behind a request that cannot be dispatched, while a commit is in progress
and during a reset of the ``clk`` domain.

The register port is an AXI4-Lite slave without protection signals. It holds
one write and one read at a time. ``s_axi_awready`` and ``s_axi_wready`` are
high when the slave is idle, each drops after its own handshake, and both stay
low until the write response has been taken. ``s_axi_arready`` likewise stays
low from its handshake until the read response has been taken. Address and
data may arrive in either order or together. The two low address bits are
ignored. Every response is OKAY (``2'b00``). A read and a write that are in
progress together are not ordered against each other.

Writing cells
-------------

A write accepted on lane L stores ``wrL_data`` and ``wrL_tag`` at
``wrL_addr``. Both lanes can be accepted at the same edge, at any addresses.
The slice has no write response. A write is visible to reads as stated in
`Requests that meet`_.

Reading cells
-------------

A read accepted on lane L returns the cell at ``rdL_addr`` on egress lane L.
Each lane returns its cells in the order in which it accepted the requests. The
two lanes are independent, so a cell on one lane is not ordered against a cell
on the other.

Without contention, a read accepted at edge 0 raises ``egL_valid`` at edge 11,
so the read latency is 11 cycles (the specification's limit is 14). Contention
adds delay when both lanes' heads wait in the same group's return buffer, when
reads of one group meet in its read queue, when a bank is busy with writes, or
when a write to the read's group is held at the top.

``egL_tag`` and ``egL_data`` are the stored cell after error correction. A
single-bit error in the stored codeword is corrected and counted. A double-bit
error sets ``egL_err``, is counted, and leaves ``egL_data`` and ``egL_tag``
undefined.

Freed addresses
^^^^^^^^^^^^^^^

Every read cell hands back its address exactly once, on ``frL_valid`` and
``frL_addr`` of the same lane. ``frL_valid`` is high for one cycle, in the cycle
after the cell enters the lane's egress buffer, whatever ``egL_ready`` does.
For a read without contention the cell enters at edge 11, so its address is
shown between edges 12 and 13. A freed address never comes later than the cycle
after its cell first shows on ``egL_valid``, and while ``egL_ready`` is low it
can come before the cell is taken. Freed addresses come in the same order as
the lane's cells.

The address is freed when the cell has already left the banks for the egress
buffer, so you may write a new cell to it at once, even while the old cell is
still waiting on ``egL_ready``.

Throughput
^^^^^^^^^^

On uniformly random addresses with both write lanes and both read lanes offered
every cycle and ``egL_ready`` held high, you can expect the following, which
are the specification's goals.

=====================  ==========================  =============================
Figure                 Goal                        Basis
=====================  ==========================  =============================
Writes per cycle       1.99 or more                1.997 at FIFO depth 6 in the plan's cycle model (estimate)
Reads per cycle        1.6 or more                 about 1.75 in the plan's cycle model (estimate)
Read latency           14 cycles or fewer          11 cycles by construction
=====================  ==========================  =============================

Registers
---------

The registers sit in the ``clk`` domain and are reached through the AXI4-Lite
port. Byte addresses are 8 bits and every register is 32 bits wide. Bits not
listed read 0 and ignore writes. An offset that is not listed reads 0, ignores
writes and answers OKAY.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 46 12

   * - Offset
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x00
     - CTRL
     - WO
     - [0] commit, [1] clear ECC counters
     - reads 0
   * - 0x04
     - STATUS
     - RO, W1C
     - [0] idle (RO), [1] commit busy (RO), [2] refused_busy (W1C),
       [3] singular (W1C), [4] commit_done (W1C),
       [5] ecc_corrected_seen (W1C), [6] ecc_uncorrectable_seen (W1C)
     - 0x0000_0001
   * - 0x08
     - HASH_KEY
     - RW
     - [10:0] shadow key
     - 0
   * - 0x0C
     - ACTIVE_KEY
     - RO
     - [10:0] active key
     - 0
   * - 0x10 + 4i, i = 0 to 10
     - HASH_ROW<i>
     - RW
     - [10:0] shadow row i of M
     - 1 << i
   * - 0x40 + 4i, i = 0 to 10
     - ACTIVE_ROW<i>
     - RO
     - [10:0] active row i of M
     - 1 << i
   * - 0x80 + 4g, g = 0 to 3
     - ECC_CORR<g>
     - RO
     - [31:0] corrected single errors in group g, saturating
     - 0
   * - 0x90 + 4g, g = 0 to 3
     - ECC_UNCORR<g>
     - RO
     - [31:0] uncorrectable errors in group g, saturating
     - 0
   * - 0xA0
     - FIFO_LEVEL
     - RO
     - collision FIFO entries: [3:0] group 0, [7:4] group 1, [11:8] group 2,
       [15:12] group 3
     - 0
   * - 0xA4
     - RETBUF_LEVEL
     - RO
     - allocated return-buffer slots: [6:0] group 0, [14:8] group 1,
       [22:16] group 2, [30:24] group 3
     - 0
   * - 0xA8
     - TRACKER_LEVEL
     - RO
     - tracker entries in use: [6:0] lane 0, [14:8] lane 1
     - 0
   * - 0xAC
     - STORED
     - RO
     - [11:0] writes accepted less addresses freed, held within 0 to 2,048
     - 0
   * - 0xB0
     - INJECT
     - RW
     - [8:0] pos0, [17:9] pos1, [18] double, [21:20] group, [31] arm
       (write 1 arms, reads 1 while armed, write 0 disarms)
     - 0

Write rules
^^^^^^^^^^^

``s_axi_wstrb`` is honoured per byte on every RW register. A strobe bit (CTRL
bits and the W1C bits of STATUS) acts only when the strobe of its byte lane is
set. Each accepted AXI write acts exactly once in the ``clk`` domain, even
though two ``clk`` edges see it, and it has taken effect before
``s_axi_bvalid`` rises. A register read returns a value sampled between the
read address handshake and ``s_axi_rvalid``.

CTRL.commit starts a commit (see `Address hash and commit`_) and is ignored
while STATUS.commit busy is 1. CTRL.clear sets all eight ECC counters to 0. An
error counted in the same ``clk`` cycle as a clear is lost with the clear, but
it still sets its summary bit in STATUS (see `ECC counters`_).

A W1C bit is cleared by writing 1 to it. When the event that sets the bit and
the clear fall in the same ``clk`` cycle, the bit stays set. Every event that
sets a sticky bit is kept until software clears it, so no event is missed by
the slower register port.

Status and occupancy
^^^^^^^^^^^^^^^^^^^^

STATUS.idle is 1 when the slice holds no write or read anywhere between its
ports (skid buffers, write credits not yet returned, collision FIFOs, read queues, pipelines,
trackers, return buffers and egress buffers) and STORED is 0. A write or a
read counts from the edge after its acceptance.

STATUS.commit busy rises at the edge at which the commit strobe takes effect
and falls one edge before the write and read ports reopen. At the edge at which
it falls, exactly one of commit_done (applied), refused_busy (not drained in
time, or STORED not 0) and singular (matrix not invertible) is set.

STORED rises by one for every accepted write, at the edge after its
acceptance, and falls by one for every freed address, at the edge after the
one at which the queue manager takes it from ``frL_valid``. The writes and
freed addresses of one edge, both lanes included, are netted before STORED
stops at 0 or 2,048.
It equals the number of stored cells only while every address is written once
and read once per allocation, which is how the queue manager uses the slice.

The level registers show the occupancy at some ``clk`` edge between the
address handshake and ``s_axi_rvalid``. They are meant for monitoring.

ECC counters
^^^^^^^^^^^^

Each read of a cell with a single-bit error adds one to ECC_CORR of the group
that holds it, and each read with an uncorrectable error adds one to
ECC_UNCORR. A corrupted cell that is read twice is counted twice. A counter
includes a cell's error by the time that cell's ``egL_valid`` rises. Counters
stop at 0xFFFF_FFFF.

STATUS summarizes the eight counters in two sticky bits, so that you can poll
one register after traffic and read the counters only when a bit is set.
STATUS.ecc_corrected_seen is set at every ``clk`` edge at which an ECC_CORR
counter of any group counts an error, and also at an edge where the counter
would count one but is held at 0xFFFF_FFFF or is being cleared by CTRL.clear.
STATUS.ecc_uncorrectable_seen does the same for ECC_UNCORR. No error is
therefore missed by the bits. Both are 0 after a reset of the ``clk`` domain
and are cleared only by writing 1 to them, with the same-cycle rule of the other
W1C bits. CTRL.clear leaves them unchanged. Like the counters, a bit is set by
the time the cell's ``egL_valid`` rises.

Address hash and commit
-----------------------

The slice spreads cells over four groups of two banks with the keyed hash
h = M a xor k over GF(2). Bit i of h is the parity of ``ACTIVE_ROW<i> & a``
xor bit i of ``ACTIVE_KEY``. h[1:0] selects the group, h[2] the bank and
h[10:3] the row. After a reset of the ``clk`` domain M is the identity and k is
0, so address a lands in group a[1:0].

You change the mapping as follows:

1. Write HASH_ROW0 to HASH_ROW10 and HASH_KEY.
2. Make sure every stored cell has been read and its address freed, so that
   STORED is 0.
3. Write 1 to CTRL.commit.
4. Poll STATUS until commit busy is 0. The same value shows which of
   commit_done, refused_busy and singular is set. Clear that bit.

Let c be the ``clk`` edge at which the strobe takes effect, which is before
``s_axi_bvalid`` rises. The slice then closes its write and read ports, so no
write is accepted after edge c+1 and no read after edge c+2 until the commit
ends. Transfers accepted before then are completed as usual, and egress keeps
delivering. The slice then waits for its pipelines, FIFOs, return buffers and
trackers to drain. The drain is complete when the pipelines read empty (the
condition of STATUS.idle without STORED) at 8 consecutive edges, the last no
later than c+256. Otherwise the commit is refused. Once drained, the commit is
refused at once if STORED is not 0.

====================================  =========================================
Situation at the commit               Outcome
====================================  =========================================
Drained, STORED 0, M invertible       New M and k become active, commit_done set
Drained, STORED 0, M singular         Active mapping unchanged, singular set
Drained, STORED not 0                 Active mapping unchanged, refused_busy set
Not drained by c+256                  Active mapping unchanged, refused_busy set
Commit already in progress            Strobe ignored
====================================  =========================================

The invertibility check takes 11 to 22 cycles and loading the read side takes
11 more, so the ports reopen no later than 300 cycles after c. The write and
read ports reopen at the same edge.
ACTIVE_ROW and ACTIVE_KEY change only when a commit is applied. HASH_ROW and
HASH_KEY take writes while commit busy is 1 as well. Such a write lands in its
register and may or may not be part of the running commit.

Error injection
---------------

INJECT corrupts the stored codeword of exactly one later write, so that you can
reach the decoder through the ports. Write the positions, double and group
fields and set arm. The first write granted to group ``INJECT.group`` after arm
has taken effect carries the error, and arm clears. If both lanes are granted
to that group at the same edge, lane 0's write carries it. A write accepted
shortly before arm was set can still be the one, so arm the injection while no
write to that group is in flight. Writing 0 to arm disarms.

The codeword has 288 bits, numbered 0 to 287 as given in the specification.
Bit pos0 is flipped, and with double set bit pos1 as well. Equal positions flip
one bit. A position above 287 flips nothing. The flips are applied as the write
leaves the group's collision FIFO, so keep INJECT unchanged until arm reads 0
and the group's FIFO_LEVEL field reads 0.

=========================  =============================================================
Injection                  Every later read of that address, until it is written again
=========================  =============================================================
One bit                    Correct data and tag, ``egL_err`` low, ECC_CORR<g> + 1
Two different bits         ``egL_err`` high, data and tag undefined, ECC_UNCORR<g> + 1
=========================  =============================================================

Requests that meet
------------------

Number the ``clk`` edges at which transfers are accepted. At one edge, lane 0's
write counts as older than lane 1's. The *governing write* of a read of address
a accepted at edge r is the youngest write to a accepted at or before r.

======================================  ====================================================
Case                                    Outcome
======================================  ====================================================
Two writes to one address, one edge     Lane 0's is stored first, so lane 1's data remains
Two writes to one address, two edges    Stored in acceptance order, the later one remains
Read after write (accepted at the       Returns the governing write's data, or that of a
same edge as the write or later)        write to a accepted after r
Write after read (read accepted at an   Order free, the read returns the old or the new data
earlier edge than the write)
Read of an address never written        Data, tag and ``egL_err`` undefined, counters may
since the last ``clk`` reset or the     count
last applied commit
Both lanes read one address             Each lane returns the cell and frees the address, so
                                        it is freed twice and STORED falls by two
Both heads in one return buffer         One head is read per cycle and the other waits one
                                        cycle, priority alternating between the lanes. A head
                                        that cannot pop takes no turn
Both lanes aimed at one group           Dispatch alternates between the lanes, each lane
                                        keeps its own order
One egress lane stopped                 That lane holds at most 48 of the 64 slots of each
                                        group's return buffer, so the other lane keeps its
                                        full rate. The stopped lane's ``rdL_ready`` drops
                                        once its pipeline is full
Writes to a group out of credit         Reads of that group wait at dispatch while any
                                        write to the group is held at the top, however
                                        long new writes keep it so. Reads of other groups
                                        on the same lane wait behind them
Commit while busy, with stored cells    See `Address hash and commit`_
or with a singular matrix
======================================  ====================================================

The read-after-write rule holds whatever the write's credit situation and
whatever writes wait ahead of it on its lane. The queue manager frees an
address only after its read, so the write-after-read order does not arise in
normal use, and a testbench accepts either result.

Order inside a group
^^^^^^^^^^^^^^^^^^^^

A group stores one write and reads one cell per cycle, on different banks. The
order in which it stores writes to its two banks, and the order between a read
and the writes waiting for the read's bank, is free. Writes to one address are
still stored in acceptance order, and the read-after-write rule above holds
whatever the order. You see the order only as delay, which stays within the
following bounds in these situations.

====================================================  ======================================
Situation                                             Bound
====================================================  ======================================
A write to one bank, read accepted one to three       The cell shows on egress 16 cycles or
edges after the write, while the other lane streams   fewer after the read is accepted
writes to the other bank of the group
Writes to one bank, each offered from the second      Accepted 3 cycles or fewer apart
edge after the previous one was accepted, while
both read lanes read that bank
Writes offered on both lanes to one bank while both   Each lane accepts a write at least
read lanes read that bank                             every 24 cycles
====================================================  ======================================

A read of a bank has no bound while writes to that bank keep the group's
collision FIFO at four or more entries, as one lane writing that bank every
cycle does. Uniformly random traffic does not.

Resets
------

``rst_n`` resets the ``clk`` domain, which holds the whole data path and every
register. ``axi_rst_n`` resets the AXI4-Lite slave. Each is asserted
asynchronously and released through its own two-stage synchronizer. The
``clk`` reset then passes two register stages on its way to the logic, so
every part of the slice leaves reset at the same edge.

Effect on ports, registers and clocks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``rst_n`` alone
     - ``axi_rst_n`` alone
     - Both
   * - ``wrL_ready``, ``rdL_ready``
     - Low at once, high again from r5
     - Unaffected
     - Low at once, high again from r5
   * - ``egL_valid``, ``frL_valid``
     - Low at once. Cells in flight and their freed addresses are lost
     - Unaffected
     - As for ``rst_n`` alone
   * - AXI ready and valid outputs
     - Readies low from the first ``axi_clk`` edge after ``rst_n`` falls and
       high again from the first ``axi_clk`` edge after r4, so the first
       handshake is at the second. ``s_axi_bvalid`` and ``s_axi_rvalid``
       unaffected
     - Low at once, first handshake at a3
     - Low at once, first handshake at a3 (r8 at the earliest)
   * - Registers
     - Reset values
     - Unchanged
     - Reset values
   * - Hash mapping
     - Identity, key 0
     - Unchanged
     - Identity, key 0
   * - Stored cells
     - Lost, STORED is 0
     - Kept
     - Lost, STORED is 0
   * - Commit in progress
     - Abandoned, ports open after reset
     - Continues
     - Abandoned
   * - ``axi_clk``, ``axi_phase``
     - Keep running
     - Keep running
     - Stopped low, first rising edge at r4

Edges are counted from the release. For ``rst_n``, r1 is the first rising
``clk`` edge at which ``rst_n`` is high. For ``axi_rst_n``, a1 is the first
rising ``axi_clk`` edge at which ``axi_rst_n`` is high.

============  =================================================================
``clk`` edge  After ``rst_n`` rises
============  =================================================================
r1, r2        Synchronizer releases after r2
r3            Top distribution register releases
r4            Distribution registers in every partition and the top's own
              logic release, last edge at which the logic is reset
r5            First functional edge, ``wrL_ready`` and ``rdL_ready`` rise
r6            Earliest accepted write or read
============  =================================================================

================  ==============================================================
``axi_clk`` edge  After ``axi_rst_n`` rises
================  ==============================================================
a1, a2            AXI flops reset, synchronizer releases after a2
a3                Earliest completed AXI handshake (the readies are high from reset)
================  ==============================================================

While both resets are asserted the ``axi_clk`` divider is held, so ``axi_clk``
and ``axi_phase`` stay low. ``axi_clk`` restarts with its first rising edge at
r4, which is a1 if ``axi_rst_n`` is already high. The AXI flops therefore see
two reset edges after the clock returns, and the earliest AXI handshake after a
joint reset is at r8. If ``axi_rst_n`` stays low longer, a1 is later.

Minimum lengths
^^^^^^^^^^^^^^^

=================  ====================================================
Reset              Minimum
=================  ====================================================
``rst_n``          Low at two or more rising ``clk`` edges (any pulse of 2.67 ns)
``axi_rst_n``      Low at two or more rising ``axi_clk`` edges (any pulse of 5.33 ns)
Both together      Both low at two or more common rising ``clk`` edges
=================  ====================================================

The lengths follow from what each reset must clear.

* The ``clk`` synchronizer output asserts at once and forces the write and read
  readies and the egress and freed-address valids low, but those registers are
  only cleared by the distributed reset, two stages later, at the third edge
  after ``rst_n`` falls. With ``rst_n`` low at two edges that third edge is at
  or before r1, so every ready and valid register is already low when the
  synchronizer releases after r2, and the logic then sees reset at four or more
  edges up to r4. One edge would clear them only at r2, the same edge at which
  the force ends. Every pipeline, credit counter and handshake state in the
  ``clk`` domain has a synchronous reset, so one reset edge clears it.
* The AXI flops have no distribution stages and are reset at every ``axi_clk``
  edge while the AXI synchronizer is asserted. With ``axi_rst_n`` low at two
  edges, ``s_axi_bvalid`` and ``s_axi_rvalid`` are cleared before the
  synchronizer releases, and so are the write and read requests that the
  ``clk`` domain acts on. Any pulse of three periods covers two edges with
  room for the synchronizer's recovery and removal windows.
* A joint reset stops ``axi_clk``, so its length cannot be counted in
  ``axi_clk`` edges. Instead the AXI synchronizer cannot release before
  ``axi_clk`` has run for two edges, which it does only after the ``clk``
  synchronizer has released. The ``rst_n`` rule then covers the whole slice,
  and an AXI access accepted before the reset leaves nothing stale behind,
  because the AXI outputs stay low until a3.

An overlap of the two resets at one edge is still a joint reset. ``axi_clk``
then loses its pulses until r4, which the AXI domain, being in reset, does not
notice.

Accesses that meet a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^

When ``rst_n`` falls during an AXI access, the AXI slave keeps its state. Its
readies close at the first ``axi_clk`` edge after ``rst_n`` falls, and a
handshake at that edge completes for the master and the slave alike.
``s_axi_bvalid`` and ``s_axi_rvalid`` do not depend on ``rst_n``. A response
already shown stays, with ``s_axi_rdata`` unchanged, until its handshake, and a
response owed for an access accepted before the readies closed is given during
the reset. Every such access completes with OKAY. A write that reaches the
registers while they are in reset is lost, and a read whose value is sampled
during the reset returns 0.

When ``axi_rst_n`` falls, a write whose address and data handshakes have both
completed acts whole in the ``clk`` domain, whatever register it writes, but a
response that has not been taken is lost. A half-accepted write is dropped.
Nothing in the ``clk`` domain is reset.

A write lane or read lane transfer offered in the cycle after r5 is accepted at
r6, and an AXI access offered at once after a2 completes its handshakes at a3.
