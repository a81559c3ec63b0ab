Closing pb_group with both sets of clock gates
==============================================

``pb_group`` now carries the bank gates on its macros (run record Clock
gates of the banks) and the gates of its FIFO entries and bank stages (run
record Clock gates of pb_group's write registers). Both were first built
alone. The first layout with both met timing at sign-off, but hold buffers
took 9.1% of its cell area against the specification's 10%.

Where the hold buffers went
---------------------------

Each hold buffer was followed back to the register or port that drives its
chain and forward to the pin that ends it. The counts are buffers on the
final database of each run.

==================================  ===========  ===========  ===========  =====
Chain                               Bank gates   Write gates  Both, first  Final
==================================  ===========  ===========  ===========  =====
Scan hops, Q to SI                  128          858          1,145        230
Write inputs into the FIFO entries  441          931          881          859
Into the bank macros                1,304        903          734          971
Other                               326          569          339          201
Total                               2,199        3,261        3,099        2,261
==================================  ===========  ===========  ===========  =====

The record of the write gates counted buffers by the register that they
feed, so it put most of the new scan hops among the write inputs. The
hops between FIFO entries alone rose from 68 to 709 there, and to 901 in
the first layout with both.

The stitcher orders each band of a chain by place. The same bit of the six
entries stands side by side, because the FIFO's output mux reads them
together, so most hops ran from one entry to the next. With the gates each
entry hangs on a branch of its own, and two such branches share only the
path to the first leaf buffer, about 40 ps into the tree at the fast
corner. The remaining 60 ps of separate clock path carry the derate of
both, and a direct Q to SI hop had too little delay for that. Hold on SI is
checked in both modes.

Fix
---

The stitcher can now visit the flops of each clock net in turn within a
band, in alternating directions, and ``pb_group`` sets
``scan_order_by_clock``. A band then changes clock net a few times rather
than at most hops. ``pb_reorder`` doesn't set it, and its stitched database
came out byte-identical to that of the unchanged script on the same placement.
The top has a stitcher of its own.

The hold margin of ``pb_group`` is back at 10 ps. The bank gates' run had
raised it to 12 ps because its first layout, built without the setup guard
on hold repair, ended its input paths at the margin. With the guard in
place a margin of 10 ps gave +12.9 ps of hold at sign-off, and the flow's
hold buffer share fell from 7.3% to 7.0% against 12 ps on the same netlist.

Tried and dropped
-----------------

- Each FIFO entry gate as an ``ICGx5`` driving its leaf buffers without the
  buffer that the tree builder puts behind it. The gate was slower with
  eight leaves than gate and buffer together (75 ps against 77 ps at the
  fast corner, 145 ps against 141 ps at the slow one), so the entries
  clocked later, and hold buffers rose to 9.9%.
- A lead of the bank macros over the register mean (``macro_clock_lead``)
  of 10 ps. Hold buffers fell to 6.9%, but sign-off setup fell to +29.0 ps,
  on ``rq_valid`` into ``u_read_queue.row[8]``, whose path had picked up two
  hold buffers. A lead of 5 ps gave 7.5% in the flow and was not signed off.

The write inputs still take about 860 buffers, because each entry bit keeps
only the lane select in front of its flop and the inputs count from the
register mean. Clocking the entries ahead of the mean was not pursued,
because the entries are 1,728 of the 3,718 registers, so the mean follows
nearly half of any shift, and the return outputs, which are counted from the
mean, would lose that much setup at the slow corner.

Results
-------

Sign-off figures, with power on the workload's measuring window (326.819 to
1660.319 ns). The bank gates' and write gates' columns are from their own
run records. Hold buffers and SLVT of the first layout with both are the
flow's own report.

==================  ==========  ===========  ===========  ===========
Figure              Bank gates  Write gates  Both, first  Both, final
==================  ==========  ===========  ===========  ===========
Setup, SS           +32.3 ps    +37.7 ps     +43.4 ps     +46.7 ps
Hold, FF            +11.1 ps    +10.7 ps     +13.2 ps     +12.9 ps
Hold buffers        5.9%        9.73%        9.1%         7.12%
SLVT cells          2.4%        2.15%        1.1%         2.32%
Clock skew          8.5 ps      13.3 ps      11.4 ps      15.4 ps
Static IR drop      0.38%       0.42%        0.37%        0.36%
Power, window       35.56 mW    41.69 mW     31.78 mW     31.74 mW
==================  ==========  ===========  ===========  ===========

Release 1.0 reads +34.3 ps of setup, +10.1 ps of hold and 45.56 mW on the
window. The worst setup paths of the final layout are the return outputs,
timed against a FIFO entry flop as the register nearest the mean::

   u_read_return.rt_data[68]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)      0.1995
   rt_data[68] (out)                                                0.3494   data arrival time
   u_fifo.data[922]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)                1.0851
   output external delay                                           -0.6640
                                                                    0.0467   slack (MET)

The worst hold paths are scan hops among the return registers
(``rt_data[29]`` into ``rt_slot[3]``, +12.9 ps). Insertion at the slow corner
is 178.5 ps on average inside the partition, and the clock slew is 35.0 ps.
The power report gives 1.87 mW in register clock pins and 1.14 mW in clock
tree buffers, with 2,320 of the 3,718 registers behind a clock gate.

What was run: the flow to GDS, the sign-off checks slack, electrical,
clocks, power and ir, the cell mix and the power report on the final
layout, and the design, bench, coverage and mutant checks and the
equivalence proof on the RTL with both sets of gates. The bench passes
every run (write rate 1.997, read rate 1.747, latency 11). The survivors
are the bank gate held open (8), a clock gate's test enable inverted at the
pin of ``u_bank1``'s gate (11, the bank gates' 9 renumbered), the
read-return reset (28) and the scheduler's age bits (94 and 104), none of
which a port can see. What was not run: the other sign-off checks of
``pb_group``, any check of ``pb_top`` or of the flat slice, and the top
built on the new views.

Withdrawn
---------

The register gates were taken out again before release 1.1. Without the
load-enable muxes of 2,320 flops the synthesized ``pb_group`` is so much
smaller that its floorplan misses the specification's 56% utilization:
the own check reads 50.3% of the free core at floorplan (target 56% within
0.5 points) and the placed check in CI 53.3% of the rows. Back at 56% the
partition's rows would be about a tenth smaller, which moves its frozen
pins, its grid and its place in the top's floorplan, and that rework did
not fit this release. The bank gates stay. The figures above are those of
the withdrawn layout.
