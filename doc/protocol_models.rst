Protocol models
===============

The ordering rules of the slice are model-checked before its RTL, in two Murphi
models in ``model/``. ``ordering.m`` follows writes and reads as messages between
the top, the bank groups and the read-reorder block: skid buffers, credit check,
spine register, collision FIFO with its read-after-write compare, late-write
flags, read dispatch, return buffers and trackers. ``reorder.m`` follows the
reorder pipeline of the read-reorder block cycle by cycle: trackers, return-buffer
valid bits, head selection, the per-lane slot limit, cells in flight and the
egress buffers. Both run at the smallest size at which requests collide.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. ``make model`` runs every
check. It is not part of CI and takes six to eight minutes on four threads. Each run
copies its model to ``build/model/`` with the constants of that run, generates the
verifier, compiles it with ``-O2 -mcx16``, checks with four threads and gives up
after five minutes, which counts as a failure. Every run prints a line as it starts
and a line with its result, and leaves its log, with any counterexample trace, in
``build/model/RUN.log``. ``make -C model RUN`` runs a single check.

Some runs must pass. The others are the rejected alternatives and must reproduce
their counterexample, so every ``make model`` also shows that the checks still
catch a bad design.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - run
     - expected
     - what differs from the model file
   * - ``ordering_data``
     - pass
     - nothing: data check, two-entry skid buffers, one read in flight
   * - ``ordering_returns``
     - pass
     - one-entry skid buffers, no data check, three reads in flight
   * - ``reorder``
     - pass
     - nothing
   * - ``replay_pair``
     - pass
     - testbench case B at FIFO depth 6 with write-first level 4
   * - ``replay_held_write``
     - pass
     - testbench case A at FIFO depth 6 with write-first level 4
   * - ``plan_flag_depth6_without_bank_reads``
     - pass
     - rejected late flag at depth 6, no reads of the same bank
   * - ``ordering_plan_flag``
     - data error
     - late flag raised only for a refused skid head
   * - ``ordering_pair_grant``
     - data error
     - lane 0 granted beside an older lane 1 write to its group
   * - ``ordering_late_flag_extra_stage``
     - data error
     - two registers between the top's flag and dispatch
   * - ``reorder_no_slot_limit``
     - deadlock
     - lane slot limit equal to the buffer size
   * - ``reorder_egress_depth_2``
     - invariant
     - egress buffer of two entries
   * - ``replay_pair_literal``
     - data error
     - case B with the rejected pair grant
   * - ``replay_held_write_plan_flag``
     - data error
     - case A with the rejected late flag

Write and read ordering model
-----------------------------

Each rule firing of ``ordering.m`` is one clock edge, and the environment chooses
the inputs of that cycle: a write to either address on each write lane, a read on
each read lane, and whether one group loses its write cycle to a read of another
row in the same bank. The model keeps the timing of the specification where
ordering depends on it:

* A write is accepted into its lane's skid buffer at edge 0, takes part in the
  credit check in the next cycle, loads the spine register at edge 1 and is written
  into the collision FIFO at edge 2. Its credit comes back from the edge it leaves
  the FIFO and counts in the next credit check, which is the three-cycle loop.
* The credit check grants the older write. Between writes accepted in the same
  cycle lane 0 wins. No write passes an older write to its group held on the other
  lane, and lane 0 is never granted beside an older lane 1 write to its group.
* The top's late flag of a group is loaded at every edge and is set while a write
  to that group that was in a skid buffer before the edge is still held after it.
  The read-reorder block registers the flag once, and dispatch looks at that
  register in every cycle.
* A read is taken as accepted two edges before it reaches the dispatch stage. It
  is dispatched at edge 3, enters the group's read queue at edge 4 and issues at
  edge 5, when it takes the bank's data. A read waits while a queued write has its
  address. Reads go first unless the FIFO holds the write-first level or more, and
  only below that level may a write lose its cycle to a read of the same bank.
* Dispatch sends one read per group per cycle, needs a read credit, a free slot,
  room under the lane slot limit and a tracker entry, and alternates between lanes
  that both can go to one group. A tracker pops its head once the slot is filled,
  alternating when both heads are in one buffer.

The data check follows one write of address 1, picked at random. Writes accepted
before it carry old data, and it and later writes carry new data. A lane 0 write
in the same cycle as a picked lane 1 write is the older one. A read of address 1
accepted in the same cycle as the picked write or later must find new data in the
bank when it issues. Because any write can be the picked one, this covers the
interface rule for every write. The two addresses map to the two groups alike, so
following address 1 covers both.

Every message is checked against the state that receives it. A spine entry must
find room in the FIFO, a credit must not raise a counter above its start value, a
dispatched read must find room in the read queue, a return must find its slot
waiting, a popped slot must belong to the popping lane and hold its oldest read.
Invariants check that every busy slot has exactly one tracker entry of its owner,
that the lane slot limit holds, and that credits match the entries in flight.

Deadlock is checked by draining. From any reachable state the model may stop all
input and let every write issue. The clock is then deterministic, so a state that
cannot empty shows up as a stuttering deadlock.

The model runs at two lanes each way, two groups, one address per group, a FIFO
depth of 2 with two credits, a write-first level of 2, one read credit, one
return slot per group and a tracker of two per lane. With two-entry skid buffers,
the data check and two reads in flight it had passed 5.6 million states, with
nearly a million still queued, after five minutes, so it runs as two cuts. ``ordering_data`` keeps the skid buffers
and the data check with one read in flight. ``ordering_returns`` keeps three reads
in flight for ownership, order and deadlock, with one-entry skid buffers and no
data check.

The model leaves out the following:

* Rows and banks within a group. Every queued write of a group matches every read
  of it, and reads of other rows appear only as a lost write cycle.
* The read stages before dispatch and the group's pipeline after issue. The return
  fills its slot in the cycle of issue, and egress is always ready.
* Error correction and injection, the hash and commit, resets, and the register
  block.
* Starvation under continuing traffic, for example a read that waits on a row
  that keeps receiving new writes. Draining shows only that every state empties
  once traffic stops.

Reorder pipeline model
----------------------

``reorder.m`` starts where a read reaches the dispatch stage. Each rule firing is
one clock edge:

* Dispatch takes at most one read per group, needs a free slot, room under the
  lane slot limit, a tracker entry and a read credit, and alternates between lanes
  that both can go to one group. The slot is marked waiting and the tracker entry
  written.
* Each group returns its reads in order, one per cycle, one or two cycles after
  dispatch as the environment chooses. A return marks its slot filled.
* Head selection pops a lane's head when its slot is filled and the lane's egress
  buffer has room counting the cell in flight. When both lanes can pop from one
  group's buffer, one of them waits and the priority alternates. The slot is freed
  at that edge.
* The popped cell is in flight for one cycle, then enters the egress buffer, and
  leaves it when ``eg_ready`` is high.

The environment chooses ``eg_ready`` for each lane in each cycle. In two more
start states one lane's ``eg_ready`` is held low for the whole run and the other's
is held high. A cell that leaves out of order, a cell that reaches a full egress
buffer, a return to a slot that is not waiting and a pop of another lane's slot are
errors. The ownership invariants are those of the message model. A lane whose
``eg_ready`` is held high must always have room in its egress buffer, which is the
condition for one cell per cycle. Deadlock is checked by draining as in the
message model: requests stop, every lane that is not stopped gets ``eg_ready``
high, and every such lane must empty while the stopped lane keeps its cells.

The model runs at two lanes, two groups, two slots per group, a lane slot limit of
one, a tracker of two per lane, one read credit per group and an egress buffer of
three. It leaves out the data, the freed-address output (a fixed one-cycle delay
of entry into the egress buffer), the late flags and the writes, and the six-cycle
group latency, which is cut to one or two cycles.

Results
-------

Figures are from one ``make model`` on four threads. Runs that stop at a
counterexample explore a varying number of states.

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 34

   * - run
     - states
     - seconds
     - result
   * - ``ordering_data``
     - 1,084,302
     - 62
     - no error
   * - ``ordering_returns``
     - 350,846
     - 25
     - no error
   * - ``reorder``
     - 872,423
     - 53
     - no error
   * - ``replay_pair``
     - 56
     - 0
     - no error
   * - ``replay_held_write``
     - 47
     - 0
     - no error
   * - ``plan_flag_depth6_without_bank_reads``
     - 687,456
     - 38
     - no error
   * - ``ordering_plan_flag``
     - about 760,000
     - 35
     - stale data, as expected
   * - ``ordering_pair_grant``
     - about 1,030,000
     - 51
     - stale data, as expected
   * - ``ordering_late_flag_extra_stage``
     - about 2,480,000
     - 122
     - stale data, as expected
   * - ``reorder_no_slot_limit``
     - about 257,000
     - 10
     - deadlock, as expected
   * - ``reorder_egress_depth_2``
     - about 7,400
     - 0
     - egress buffer full, as expected
   * - ``replay_pair_literal``
     - 23
     - 0
     - stale data, as expected
   * - ``replay_held_write_plan_flag``
     - 28
     - 0
     - stale data, as expected

Decisions
---------

These choices were needed to write the models, and the RTL must make the same
ones.

* The late flag of a group covers every write to it that is held past its first
  credit check, wherever it sits in the skid buffer. A flag for refused skid heads
  alone misses a write waiting behind a write to another group (case A).
* The read-reorder block registers the flag exactly once before dispatch. The
  flag path has no spare cycle: one more register lets a read pass a write that
  is held for three credit checks.
* Lane 0 is never granted in the same cycle as an older lane 1 write to its group,
  because the collision FIFO takes lane 0 first. The rule that no write passes an
  older one is read in storage order, and it costs a cycle only in that case
  (case B).
* Below the write-first level a group's write can lose its cycle to a read of the
  same bank. At depth 6 case A needs such reads: with none, the rejected late flag
  never failed.
* Dispatch and head selection each keep one alternating priority bit. Only lanes
  that can proceed contend, so a lane that cannot go never takes the turn. One bit
  serves all groups, since both lanes can meet in only one group per cycle.
* A slot is freed at the edge its head is popped, and dispatch allocates only
  slots that were free at the start of the cycle.
* A read credit comes back when the read leaves the group's read queue.
* The egress buffer holds three cells. Head selection counts the buffer and the
  cell in flight and does not use ``eg_ready`` of the same cycle, which arrives
  400 ps into it. Two entries fill up with ``eg_ready`` held high, so a lane would
  send two cells in three cycles.
* The lane slot limit is needed. Without it a stopped lane takes every slot of a
  group and the other lane stops with it.

Counterexamples and testbench cases
-----------------------------------

Cycle n in the tables below is the cycle whose transfer is registered at the n-th
edge after the slice leaves reset, and only differences between cycles matter.
The hash is the identity after reset. "Group 0" means any group 0 address in bank
0, for example 0, 8, 16 and so on, each written once. Data are distinct per write.
The replays run the same inputs in the message model at FIFO depth 6 and
write-first level 4.

Case A, a write behind a held write (review case 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane 1 accepts W, a write of address 1, behind a group 0 write X that is held by
credits, and a read of address 1 is accepted in the same cycle. With a late flag
only for refused heads, group 1 stays unflagged, the read is dispatched and
reaches the compare before W reaches the FIFO, and it returns the old cell with
``err`` low. The specification's flag is set for W from the edge after it arrives,
and the read waits.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 18 28

   * - cycle
     - ``wr0``
     - ``wr1``
     - read
     - group 0 bank
   * - 1
     -
     - group 0
     -
     -
   * - 2, 3
     - group 0
     - group 0
     -
     -
   * - 4
     - group 0
     - group 0
     -
     - read of another row
   * - 5
     -
     - address 1
     -
     -
   * - 6
     - address 1
     -
     -
     -
   * - 7
     - group 0
     - group 0
     -
     -
   * - 8
     -
     - group 0
     -
     -
   * - 9
     - group 0
     -
     -
     - read of another row
   * - 10
     - group 0
     - group 0 (X)
     -
     - read of another row
   * - 11
     -
     - address 1 (W)
     - ``rd1`` address 1
     -

In cycles 4, 9 and 10 a read of another row of group 0 bank 0 must take the bank,
which it can because the FIFO then holds fewer than four entries. The testbench
arranges this by queueing such reads ahead and checks with its reference model
that the group 0 write does not issue in those cycles. X then waits for three
credit checks (no credit, an older lane 0 write, a lane 0 write of the same
cycle), and W enters the FIFO only after the read has passed the compare. The read
of cycle 11 must return W's data. This belongs to ``+test=raw``, together with
reads of address 1 in cycles 12 to 19.

Case B, two writes of one address granted together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane 1 writes address 1 behind a group 0 write that waits one credit check, and
lane 0 writes address 1 one cycle later. When the group 0 write is granted, both
address 1 writes are skid heads for group 1, which has credits. If both are
granted in one cycle the FIFO stores lane 0 first, so the older data end up in
the bank and a later read returns them with ``err`` low.

.. list-table::
   :header-rows: 1
   :widths: 12 29 29 30

   * - cycle
     - ``wr0``
     - ``wr1``
     - ``rd0``
   * - 1 to 4
     - group 0
     - group 0
     -
   * - 5
     -
     - address 1, data D1
     -
   * - 6
     - address 1, data D0
     -
     - address 1
   * - 20
     -
     -
     - address 1

The credits of group 0 run out after three double grants. In cycle 5 one credit
comes back and the lane 0 write of cycle 4 wins it, so the lane 1 write of cycle 4
waits. Both reads must return D0. A top that grants the two address 1 writes
together in cycle 7 returns D1. This belongs to ``+test=same_group``.

Case C, an extra register on the late flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two registers between the top's flag and dispatch, a read accepted in the
same cycle as a write that then waits three credit checks is dispatched on a flag
sample that predates the write and passes it. The trace in
``build/model/ordering_late_flag_extra_stage.log`` shows it at FIFO depth 2. The
testbench covers it with case A and with reads of X's address in the cycle X is
accepted.

Case D, a stopped lane takes a whole return buffer (review case 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the lane slot limit, lane 1 with ``eg1_ready`` held low fills its egress
buffer and then holds every slot of group 1. A lane 0 read of group 1 can then
never dispatch, and lane 0 stops although ``eg0_ready`` is high. In
``+test=egress`` hold ``eg1_ready`` low, send ``rd1`` reads of group 0 addresses
(0, 4, 8 and on) in every cycle it is ready, and after 100 cycles start ``rd0``
reads of other group 0 addresses with ``eg0_ready`` high. Lane 0 must deliver
every cell in order while lane 1 holds at most 48 slots of group 0. Then raise
``eg1_ready`` and check that every lane 1 cell and freed address appears exactly
once, in order.

Case E, an egress buffer too small for one cell per cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two entries, a lane whose ``eg_ready`` is held high holds one cell in the
buffer and one in flight after two pops in a row, so head selection must skip the
next cycle. In ``+test=egress`` hold ``eg0_ready`` high, prefill addresses 0 to 63
and read them back to back on ``rd0`` with ``rd1`` idle. Every group gets one read
in four cycles, so the heads are ready in time. From the first cell on,
``eg0_valid`` must stay high for all 64 cycles.
