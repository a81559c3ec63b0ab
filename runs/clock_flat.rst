Flat clock insertion measurement
================================

The clock insertion check was moved from each level's own database to
the flat slice. That slice is the top's final netlist with the
partitions' final netlists and every level's extracted parasitics, read
with ``read_spef -path`` for each partition copy, one corner a session,
as flat timing reads it. The run used the sign-off runs of the first
whole sign-off. ``make clock-insertion`` measures and judges, and
``make clock-table`` writes ``doc/clock_insertion.rst``.

Cause of the low partition latencies
------------------------------------

The former check read each partition's ``final.odb`` and ran
``extract_parasitics``. The router's extraction reaches the timer only
through a SPEF file, as its log notes (the message stands in
``tools/logs/extraction_to_timing.log``). Every clock net was therefore timed with pin loads only. The top was
measured the same way, against the partitions' Liberty views. With
``pb_reorder``'s own database at the slow corner, the mean register
arrival from its ``clk`` port reads as follows:

=============================================  ========  =========
Parasitics                                     Mean mid  Mean late
=============================================  ========  =========
None                                           119.9 ps  132.5 ps
``extract_parasitics``, as the check read it   119.9 ps  132.5 ps
Sign-off ``SS.spef``                           233.6 ps  252.7 ps
=============================================  ========  =========

The last row matches the 233.8 ps of the sign-off command and the
221.6 ps of the view. In the flat session ``pb_reorder``'s registers sit
224.5 ps after its clk pin and ``pb_group``'s 142.0 ps after its own,
against 221.6 ps and 139.5 ps in the views.

Before and after
----------------

===========================================  ===============  ==============
Figure, slow corner                          Former check     Flat
===========================================  ===============  ==============
``u_reorder`` registers, mean                228.8 ps         419.6 ps
``u_group0`` registers, mean                 399.6 ps         486.1 ps
Top registers, mean                          368.3 ps         466.5 ps
Worst pair skew                              177.6 ps         76.9 ps
Pair skews over 100 ps, both corners         9                0
``clk`` spread over every sink               not measured     133.6 ps
Return lead, ``u_group0``                    194.1 ps         99.0 ps
===========================================  ===============  ==============

Every pair now passes at both corners. The ``clk`` domain spreads over
133.6 ps at the slow corner (93.1 ps at the fast one), from the return
buffer regfiles of group 3 in ``pb_reorder`` (362.2 ps) to the bank
macros of ``u_group0`` (495.8 ps). Every return lead lies outside its 30 to
40 ps window at the slow corner (44.8 to 99.0 ps), and two of them at the
fast one (43.7 and 47.1 ps). Insertion is at most 530.4 ps on ``clk`` and
496.9 ps on ``axi_clk``, late arrival included.

Where the lead comes from
-------------------------

A group's lead is the offset of its clk pin behind ``pb_reorder``'s, plus
the difference between the group's return registers and the return
buffers, each from its own clk pin. Each figure below is a mid arrival in ps.

=====  ============  ============  ===============  ===============  ==============
Group  Pin offset    Return        Return buffers,  Lead, slow       Lead, fast
       (slow, fast)  registers,    inside B
                     inside A
=====  ============  ============  ===============  ===============  ==============
0      149.0, 91.4   144.0, 86.5   194.1, 134.2     99.0             43.7
1      108.4, 71.0   144.0, 86.5   178.9, 122.3     73.5             35.2
2      140.7, 85.2   143.4, 86.2   209.5, 124.4     74.5             47.1
3      72.6, 47.3    143.9, 86.5   171.8, 94.3      44.8             39.4
=====  ============  ============  ===============  ===============  ==============

The top aims each group's pin on the fast corner alone, at
``return_lead`` (32 ps) after the return buffers, and builds the offset
from 5 to 16 SLVT delay buffers ahead of the group's leaf buffer. Those
buffers take about 1.6 times as long at the slow corner, so the offset
grows by 25 to 58 ps from the fast to the slow corner while the
partitions' own difference stays within 3 ps for groups 0 and 1. The
aim was also made on placement estimates, and the routed fast leads came
out 3 to 15 ps above it. Inside ``pb_reorder`` the regfiles of groups 0
and 2 spread over 41 and 55 ps at the slow corner but 8 and 11 ps at the
fast one. Its macro branches are also aimed on the fast corner, and the
five regfiles that are late at the slow corner (words 4 of group 0 and 0,
2, 3 and 4 of group 2) all hang on one BUFx2 branch driver
(``macro_clock_0_driver1``) that drives five BUFx12f leaves.

Proposed fix
------------

No fixed offset built from cells holds a 10 ps window at both corners
once it reaches 50 ps or more, so the lead cannot stay in the top's feeds.
If each group's registers are instead balanced with ``pb_reorder``'s, the
lead over the return registers equals the lead of ``pb_reorder``'s regfiles
over its own registers, which its own tree sets and which changes little
between corners. With the present partitions that would give:

=====  ==========================  ==========================
Group  Regfile lead in B, slow     Regfile lead in B, fast
=====  ==========================  ==========================
0      30.4 ps                     14.0 ps
1      45.6 ps                     25.9 ps
2      15.0 ps                     23.8 ps
3      52.7 ps                     53.9 ps
=====  ==========================  ==========================

The proposed change has these steps:

#. In ``aim_partition_clocks`` (``flow/top_clock.tcl``), aim each group's
   clk pin at the mean of ``pb_reorder``'s registers less the group's own
   register latency from its view, at the mean of both corners, as the
   top already does for its own registers. This takes out most of the
   16 delay buffers of groups 0 and 2, and brings every group's
   registers to about 420 ps at the slow corner. Once the top's own
   registers are aimed at the same mean, the ``clk`` spread is estimated
   at about 80 ps from the figures above.
#. In ``pb_reorder``'s macro branches (``flow/macro_clock.tcl``), aim every
   return buffer at ``macro_clock_lead`` of 35 ps ahead of the register
   mean at both corners, and size ``macro_clock_0_driver1`` up so that the
   regfiles of one group no longer split at the slow corner.
#. Rerun the flat measurement. Because the second step rebuilds
   ``pb_reorder``, its own sign-off run must pass again before the top
   is rebuilt.

The fast corner's hold on the return paths, which DR-8 protects, then
rests on ``pb_reorder``'s own lead at the fast corner, so the flat hold of
those paths must be checked after the change.

Not done
--------

The top was not rebuilt, and neither change above was tried. The figures
rest on the last sign-off runs' netlists and parasitics and on macro
views that are typical only, so the macro arrivals are estimates. A pair's
skew is the largest difference between any sender and any receiver of
its boundary, which bounds the skew of every path across it but is not
taken path by path.
