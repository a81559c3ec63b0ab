First placement of the top
==========================

The top was placed at 889 ps on the slow corner with the four groups and
``pb_reorder`` as fixed blocks. Their layout and timing views were written
from the placed partitions (``make abstracts``), so the partitions' clocks
are ideal and their wires estimated. Every top-level figure below rests on
those views and on the typical-only SRAM models, and is an estimate.

Floorplan
---------

The views give ``pb_group`` as 132.246 x 89.910 um and ``pb_reorder`` as
52.704 x 234.900 um. ``pb_reorder`` spans the die between 2.16 um margins,
so the die is 239.22 um high and, at 2:1, 478.44 um wide. The spine between
the group rows is then 55.08 um, against 53.02 um for the 1,353 wires that
cross it at 70% of the M4 and M6 tracks. The channels beside the groups are
7.72 um, and the west column is 143.42 um wide.

::

   floorplan: die 478.440 x 239.220 um
   floorplan: spine 55.08 um for 1353 wires, 53.02 um needed at 70% of M4 M6
   floorplan: u_group0 at 143.424 147.150 to 275.670 237.060, MX
   floorplan: u_reorder at 423.360 2.160 to 476.064 237.060, R0

The grid feeds the mesh from 288 bumps on a 20 um array, VDD and VSS
alternating, so each rail's bumps stand 40 um apart. The power grid stage
writes their feed points on the M9 straps to ``build/pb_top/power_sources.toml``
(432 for each rail) for the sign-off configuration.

Channel congestion
------------------

The first run let top cells into the channels beside the groups. Timing
placed spine flops and repair buffers next to ``pb_reorder`` below the
spine, and their nets met the returns of group 3, which run down the same
channel to the return pins of ``pb_reorder``. Global routing left 22
overflowed edges, all in that channel and at its mouth::

   M6             1417370        191227           13.49%             1 /  0 / 18
   Total         12596874       1002102            7.95%             1 /  2 / 22
   [INFO GRT-9011] Tightest area (416.1, 90.1) (418.4, 92.3) um: 137% of what detailed routing can fill

Hard placement blockages over the channels stopped detailed placement,
because the taps stood under them (DPL-0033). The floorplan now removes
the rows and their taps from the channels instead. Keeping the rows below
the returns of ``pb_reorder`` for repeaters on its control pins brought
back one overflowed edge, and 35 in the next run, which only moved the
register port's pins, so no channel keeps any row. The register block is
fenced into the south-west corner at global placement, because the scan
swap replaces every flop instance and a fence drawn at the floorplan was
lost.

======================================  =======  =====  ========  =========
Run                                     WNS ps   Hold   Overflow  Area um2
======================================  =======  =====  ========  =========
Cells in the channels                   +47.5    +52.4  22        3,713.3
Blockages over the channels             stopped  \-     \-        \-
No rows in the channels                 +38.6    +53.1  0         3,784.3
Rows kept beside the control pins       +42.5    +50.3  1         3,701.4
The same, register pins moved           +35.0    +38.9  35        3,711.9
No rows in the channels, fenced         +38.1    +51.2  0         3,805.3
The same, top chains stitched           +37.7    +41.8  0         3,813.7
======================================  =======  =====  ========  =========

Hold is read with ideal clocks. Area counts every standard cell with the
taps.

The spine
---------

The last run routes globally without overflow. Each line below is a
vertical cut through the spine, with the horizontal route guides that cross
it against the tracks over the spine's height (``reports/place.spine``)::

   x um       M2              M4              M6
   173.4     599/1530 39%    682/1147 59%    363/860 42%
   213.4     462/1530 30%    540/1147 47%    322/860 37%
   273.4     528/1530 35%    541/1147 47%    356/860 41%
   313.4     652/1530 43%    734/1147 64%    444/860 52%
   353.4     396/1530 26%    515/1147 45%    306/860 36%
   413.4     478/1530 31%    499/1147 44%    335/860 39%

The fullest cut, 64% of M4, lies just east of the channel between the
group columns, where the spine registers of groups 1 and 3 sit beside
their write pins.

Timing
------

Setup is met with 37.7 ps to spare. The worst paths by interface are:

=================================  ========  ====================================================
Interface                          Setup ps  Worst path
=================================  ========  ====================================================
Scan outputs of pb_reorder         +37.7     ``u_reorder/scan_out[4]`` to ``scan_out[20]``
Write lanes to the skid buffers    +58.0     ``wr1_addr[9]`` to ``g_lane[1].u_lane.slot[575]``
Spine registers to the groups      +72.8     ``g_spine[3].u_spine.wr_valid[0]`` to ``u_group3/wr_valid[0]``
Credits to the arbiter             +78.4     ``u_group3/wr_credit`` to ``u_credit_arbiter.credit[0]``
Egress outputs                     +95.4     ``u_reset_sync_egress.reset_out_n`` to ``eg1_valid``
Dispatch to the groups             +106.4    ``u_reorder/g3_rq_valid`` to ``u_group3/rq_valid``
Top to pb_reorder controls         +114.9    ``u_commit_control.hash_row[4]`` to ``u_reorder/hash_row[4]``
Returns to pb_reorder              +185.0    ``u_group0/rt_slot[0]`` to ``u_reorder/g0_rt_slot[0]``
=================================  ========  ====================================================

Of the 26,826 cells other than taps, 11,500 are buffers that timing repair
added, 8,500 of them in the spine on the write bus that fans out to the
four spine registers. Every switching port has a
buffer of its own (711).

Open
----

- ``scan_out[3]`` and ``scan_out[4]`` of ``pb_reorder`` leave the block with
  439 and 454 ps of slew against its 320 ps limit. Their view gives 303 and
  309 ps at the smallest load and 33 and 35 fF of pin load, so the ports
  hang on nets that drive logic inside the block (the view marks
  ``scan_out[3]`` as the complement of ``g1_rq_addr[9]``). The block must
  drive its scan outputs from buffers of their own.
- A compressed return pin span on ``pb_reorder`` (0.25 to 0.75 of its west
  edge, every M4 track) was tried in a scratch build. The top still routed
  without overflow at +40.3 ps, but the block lost 36 ps (+13.7 ps), so
  its pins stay as they are.
- The router's estimate puts the corner under ``pb_reorder`` at (422.9, 0.0)
  to (425.2, 2.3) um at 120% of what detailed routing can fill, where its
  control pins meet its scan ports. Detailed routing has not run.
- Not checked at this stage: the fast corner, hold with a clock tree,
  routing, IR drop and DRC of the grid's V6 and V8 cut pitches.
