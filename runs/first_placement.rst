First placement of the partitions
=================================

Both partitions went through floorplan, scan swap, power grid, global
placement, scan stitch and detailed placement at the slow corner, with
scan flops, 5% OCV, the macros' 10% derate and the specification's 25 ps
setup uncertainty. Clocks are ideal until the tree is built.

The first run of ``pb_reorder`` missed by 123 ps::

   rd0_ready (output)                    369.00  491.81 -122.81 (VIOLATED)
   rd1_ready (output)                    369.00  491.79 -122.79 (VIOLATED)
   g_tracker[1].u_tracker.head_ready/D   832.35  909.83  -77.48 (VIOLATED)
   g_tracker[0].u_tracker.head_ready/D   830.83  874.69  -43.86 (VIOLATED)
   scan_out[4] (output)                  200.00  238.36  -38.36 (VIOLATED)

``rd_hold`` reaches ``rd0_ready`` and ``rd1_ready`` through 42 ps of gates.
The constraints gave it the 450 ps of any input from a top register and the
ready outputs 495 ps, which leaves no room for a path straight through the
block. The top register that drives ``rd_hold`` can stand beside the pin, so
its budget became 150 ps. The whole path from that register to the top's
``rd*_ready`` pins then takes about 150 + 42 + 50 + 445 = 687 ps of the
864 ps.

The scan outputs carried the 664 ps budget of outputs that feed top
registers, and the chains ended wherever the last band of their strip lay.
In the functional mode the chains carry no data, so their outputs now get
half a cycle like the scan inputs, and each chain ends in the band nearest
its ``scan_out`` pin.

The ``head_ready`` paths start at the return slot inputs and cross the
tracker's head compare. Between the two runs the slot logic of the RTL
changed as well (18,895 to 18,936 cells), so their gain can't be credited to
the flow. They were the worst of the block in the second run (+40 ps) and
met with 73 ps in the third.

===========  ======  =========  =========  ======  ========  ===============  ======
Partition    Run     WNS        TNS        Hold    Overflow  Cell area        Use
===========  ======  =========  =========  ======  ========  ===============  ======
pb_group     first   +33.2 ps   0          -6.2    0         2,605.6 um2      59.2%
pb_group     second  +48.5 ps   0          -2.9    0         2,603.1 um2      59.2%
pb_reorder   first   -122.8 ps  -407.6 ps  +1.4    0         3,216.1 um2      60.5%
pb_reorder   second  +40.4 ps   0          +1.4    0         3,235.3 um2      60.9%
pb_group     third   +42.2 ps   0          -2.9    0         2,605.0 um2      59.2%
pb_reorder   third   +47.0 ps   0          +1.4    0         3,245.4 um2      61.0%
===========  ======  =========  =========  ======  ========  ===============  ======

Hold is in ps with ideal clocks.

The third run let timing repair swap the inputs of gates, as it does by
default, where the second had barred it. The two blocks moved 6 ps apart in
opposite directions, which is within the spread of a placement, so the
default stays.

Cell area counts every standard cell, taps included, and use is that area
over the rows left after the macro keep-outs. The floorplans were sized for
56% with the scan flops, and repair and the ``scan_en`` tree added the rest.

The worst paths of the third run::

   pb_group    u_write_stage.issue_data[81] -> u_write_stage.stage_word[281]/D   +42.2 ps
   pb_group    u_read_return.data_word[51] -> u_read_return.check_parity_error/D +43.7 ps
   pb_reorder  u_dispatch.rq_slot[16] -> g2_rq_slot[4]                           +47.0 ps
   pb_reorder  u_dispatch.rq_row[29] -> g3_rq_row[5]                             +51.5 ps

================  ==================  ===================
Figure            pb_group            pb_reorder
================  ==================  ===================
Core              132.2 x 89.9 um     52.7 x 234.9 um
Macros            6                   20
Scan chains       4, up to 930 flops  5, up to 873 flops
Global route      no overflow         no overflow
================  ==================  ===================

Both placed netlists were proved equal to their RTL, with ``scan_en`` held
low, and the shift-mode constraints read on the placed databases showed no
setup miss and no unconstrained endpoint. Not checked at this stage: hold
with a real clock tree (the shift mode's chains miss hold by up to 34 ps
with ideal clocks), routing DRC and IR drop.

``pb_reorder`` came out 52.7 um wide against the architecture's first estimate of 42 um, because
its 20 return buffer macros fill three columns of seven slots and the
logic needs the rest at 56%.
