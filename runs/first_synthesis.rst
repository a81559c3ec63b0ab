First synthesis
===============

The first synthesis of the full RTL at 889 ps, with the slow-corner
Liberty of all three threshold voltages and every register kept, gave the
first counts below. The RTL of ``pb_reorder`` and ``pb_top`` changed within
the hour, and the other columns come from the synthesis of that RTL. The
flops are still plain here, and the scan swap after the floorplan changes
their area but not their number.

=============  =======  =======  =========  =======  =======  =====  ==========  =======
Level          First    Now      Registers  Planned  Ceiling  SLVT   Cell area   Slack
=============  =======  =======  =========  =======  =======  =====  ==========  =======
pb_group       13,728   13,728   3,718      21,000   42,000   3.3%   2,199.9     -86 ps
pb_reorder     18,895   18,936   4,361      18,000   36,000   1.8%   2,665.1     -169 ps
pb_top         13,613   13,819   4,455      13,000   26,000   0.3%   2,059.1     -27 ps
=============  =======  =======  =========  =======  =======  =====  ==========  =======

The slack is the synthesis timer's, with ideal clocks and wires by fanout
alone, so it reads worse than placement does (see the first placement
record). At ``pb_top`` the four bank groups and the reorder block are black
boxes, and the count leaves their cells out.

``pb_group`` comes out 35% under its planned 21,000 cells with the collision
FIFO at its largest allowed depth of 6. The depth can only go down, which
would make the block smaller still and cost write rate, so it stays at 6,
and 13,728 is the corrected estimate for the level. ``pb_reorder`` and
``pb_top`` lie within 6% of their plans.

The synthesis log's worst paths at this point::

   pb_group    rq_valid (450 ps input delay) -> u_read_queue.bank[2]/D       -86 ps
   pb_reorder  g0_rt_slot[5] -> g_group[0].u_return_buffer.slot_valid[15]/D  -184 ps
   pb_reorder  g3_rt_slot[3] -> g_tracker[0].u_tracker.head_ready/D          -163 ps
   pb_reorder  rd_hold -> rd0_ready                                           -126 ps
   pb_top      g_lane[0].u_lane.read_pointer -> u_credit_arbiter.credit[1]   -27 ps

Placement repairs most of them. The first placement record covers those
that still missed there.
