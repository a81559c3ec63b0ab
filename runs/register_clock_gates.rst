Clock gates of pb_group's write registers
=========================================

The power breakdown of ``pb_group`` in release 1.0 (``make power-report``)
put 4.13 mW, 13.8% of its cell and macro power, in register clock pins. Of
its 3,718 registers, 2,748 loaded through a hold mux and none stood behind a
clock gate::

    u_fifo                                  2.35    7.8
    u_write_stage                           1.46    4.9
    register clock pins                     4.13   13.8
    behind a clock gate                        0    0.0
    with a load enable mux                  2748   73.9

Each bank of registers that loads on an enable was costed on the release
layout, at the typical corner on the workload activity of the sign-off run.
A bank's clock cost is its clock pins plus its share of the leaf buffers
that drive them, and a gate saves that cost in every cycle without a load.
The load duties were counted in a simulation of the workload run (seed 1).
A gate itself draws about 1 uW.

============================  =====  =====  ==========  ====  ============
Bank                          Flops  Clock  Leaf share  Load  Gate saves
============================  =====  =====  ==========  ====  ============
``u_fifo`` entry 0            288    0.32   0.14        26%   0.34 mW
``u_fifo`` entry 1            288    0.32   0.14        13%   0.40 mW
``u_fifo`` entries 2 to 5     288    0.32   0.14        4%    0.44 mW each
``u_write_stage`` stage 0, 1  296    0.33   0.14        22%   0.37 mW each
``u_write_stage`` issue       288    0.32   0.14        45%   0.26 mW
``u_read_return`` stages      305    0.34   0.14        34%   no enable
============================  =====  =====  ==========  ====  ============

The six FIFO entries and the two bank stages each save more than 0.3 mW, so
each got a ``pb_clock_gate`` on its own load (``written[i]``,
``stage_load[b]``), with ``scan_en`` as its test enable. The issue register
keeps its mux. The read-return registers load every cycle. An enable would
change what they hold between reads, and the last stage drives the return
ports, whose setup and hold bind ``pb_group`` already, so they stay as they
are.

Layout
------

The tree builder hangs all eight gates on the first leaf buffer under the
root (``clkbuf_leaf_0_clk``), near the middle of the block, at 62 ps at the
slow corner and 37 ps at the fast one. Each gate drives one buffer and nine
leaf buffers of its own, and its flops arrive at 167 to 170 ps slow and 96
to 98 ps fast, against a register mean of 169.3 and 99.2 ps. The mean rose
by 16 ps from release 1.0, because the ungated branches were built as deep
as the gated ones.

Hold repair added 1,278 buffers, 953 of them on the write inputs into the
FIFO entries. Behind the load enable each entry bit took its data
through a three-way mux (``AO331x1``, 22.6 ps at the fast corner), and with
the gate only the lane select remains (``AO32x1``, 13.4 ps), while the
inputs still arrive at the mean clock edge at the earliest. Hold buffers
rose from 5.66% to 9.73% of the area, under the specification's 10%.

=========================  ===========  ========
Figure                     Release 1.0  Gates
=========================  ===========  ========
Sign-off setup, SS         +34.3 ps     +37.7 ps
Sign-off hold, FF          +10.1 ps     +10.7 ps
Clock skew                 10.4 ps      13.3 ps
Mean clock arrival, SS     153.3 ps     169.3 ps
Static IR drop             0.42%        0.42%
Hold buffers               5.66%        9.73%
SLVT cells                 2.14%        2.15%
Standard cell area         2,887.4 um2  2,691.2 um2
Power, whole run           44.96 mW     41.09 mW
Power, measuring window    45.56 mW     41.69 mW
=========================  ===========  ========

The window is the testbench's measuring window of the workload run (326.819
to 1660.319 ns), counted by the sign-off power check. In the breakdown the
FIFO fell from 2.35 to 0.45 mW, the write stage from 1.46 to 0.97 mW, the
clock tree buffers from 2.19 to 1.22 mW and the logic from 3.00 to 2.51 mW,
as the hold muxes went.

What was run: the flow to GDS, the sign-off checks slack, electrical,
clocks, power and ir, the bench, coverage and mutants of ``pb_group``, the
equivalence proof of the placed netlist, the cell mix and the power report.
The mutant survivors are those of release 1.0. What was not run: the other
sign-off checks of ``pb_group``, any check of ``pb_top`` or of the flat
slice, and the top built on the new views.

These gates were withdrawn before release 1.1, because they take
``pb_group``'s floorplan below its 56% utilization target (run record
Closing pb_group with both sets of clock gates, section Withdrawn).
