First clock tree and route of the top
=====================================

The top was taken from new abstracts of the routed partitions through
placement, its clock tree, global route, detailed route, fill and a GDS
that holds the partitions' own layouts, and then through one whole
sign-off run. The partitions were still being routed again while this ran,
so the top was built on a fixed copy of their second routes (the layouts
that their own records give), with every view written afresh from that
copy. The partitions' figures at the top rest on those views and on the
typical-only SRAM models, and are estimates.

Abstracts of the routed partitions
----------------------------------

Each partition's LEF and its slow, typical and fast views come from its
``final.odb`` with extracted wires and its own tree, one corner per
session. Each timing session also records the partition's clock latency
behind its clk pin, which the top's tree is aimed with:

==========================  =====================  =====================
Latency behind the clk pin  ``pb_group``           ``pb_reorder``
==========================  =====================  =====================
Registers, slow / fast      139.5 / 83.8 ps        240.5 / 154.8 ps
Return registers, fast      82.7 ps                \-
Return buffers, fast        \-                     104 to 135 ps by group
==========================  =====================  =====================

On these views the placed top missed by 38 ps with ideal clocks, because a
view's clock-to-output now holds the partition's own tree. The old
abstracts also closed M1 to M6 23 nm beyond each partition's edge, which
buried every pin of the groups' spine edges: the first detailed route left
18,274 violations, 9,725 of them shorts at those pins. The abstracts now
close each layer exactly over the block.

Clock tree
----------

The tree builder, given the partitions' clk pins with the insertion delays
of their views, put every top register behind 17 levels at 510 ps on the
slow corner and spread the tree over 371 ps::

   [INFO CTS-0901]  Latency 163.4 - 534.4 ps, skew 371.0 ps, largest slew at a register 40.1 ps

The partition pins are therefore held off the register tree and fed by
hand. A trunk of five BUFx16f repeaters runs from the clock port along the
south margin to the clk pin of ``pb_reorder``, the earliest sink, which
needs 240 ps behind its pin. Each group taps the trunk through SLVT delay
buffers and a leaf buffer beside its pin, aimed so that the return
buffers of ``pb_reorder`` capture ahead of that group's return registers
by the planned lead. The top's own registers are then delayed, by buffers
ahead of the register tree's root, to the mean of the partitions'
registers over both corners. Every aim is made again on the global routes.
A first trunk through the spine was 130 um longer and set everything
45 ps later.

The lead is aimed at the fast corner, where hold binds. Every delay of the
feeds is a cell delay, which grows 1.5 to 1.7 times from the fast to the
slow corner, while the lead that the partitions' own trees leave grows
less, so no aim holds 30 to 40 ps at both corners: 36 to 38 ps at the fast
corner gives 55 to 85 ps at the slow one. Setup on the returns keeps
112 ps or more there in flat timing.

Congestion
----------

Design-rule repair on the global routes buffered 46,958 nets into and over
the partitions against crosstalk, 77,769 buffers, and the top overflowed
on 59 edges with the slow corner at -425 ps::

   [INFO RSZ-9972] Found 10460 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 77769 buffers in 46958 nets.

The top now repairs design rules at placement and at the tree only. Three
hot spots remained, each fixed where it arose:

- The 562 egress ports were placed in order over the whole east edge, and
  their buffers spread along the 2.16 um margin, so their wires ran up and
  down it. Each egress, read request and freed address port now faces the
  pin of ``pb_reorder`` that has its name, and the east margin is 6.48 um.
- Repair chains between ``pb_reorder`` and the groups beside it went back
  and forth between the spine's east end and the margin below
  ``pb_reorder``. The 652 nets that join partition pins alone over less
  than 150 um are kept from repair from global placement on, and each gets
  one repeater at the channel mouth, level with the group's pin, because
  the return pins of ``pb_reorder`` load each return with 13 fF.
- The M5 straps of one supply ran to 0.1 um from the upper groups' pins,
  and the ports of the register interface sat on straps at the south
  edge. The grid now keeps its M5 straps 1.5 um from the groups' spine
  edges, and ports on M5 move off the straps. Each group's spine edge
  stands three quarters of an M6 pitch from the nearest spine track, where
  a track that straddled the edge had shorted 65 wires to the groups.

============================================  ========  ==========  =========
Run                                           Overflow  Router      Slow WNS
============================================  ========  ==========  =========
Repair on the global routes                   59        \-          -425.2 ps
No design-rule repair on the global routes    41        \-          -81.6 ps
Ports facing pb_reorder, 6.48 um east margin  46        \-          -85.2 ps
Short partition nets bare, repeaters          0         18,274      -82.4 ps
Abstracts closed exactly over the block       0         144         -80.2 ps
Group edges off the M6 tracks                 0         141         -73.4 ps
M5 straps clear of the groups' pins           0         0           -72.5 ps
Trunk along the south margin, final copy      0         0           -60.6 ps
Straps over every row, port buffers kept      0         0           -62.1 ps
============================================  ========  ==========  =========

The slack is the flow's, on the views, at the slow corner, on the global
routes up to the 144 violations and extracted after. Its misses are ``scan_out[19]`` and ``scan_out[20]`` in the
functional mode, whose paths start inside ``pb_reorder``.

The spine on the global routes of the last run (``reports/global_route.spine``,
horizontal route guides crossing each cut against the tracks over the
spine's height)::

   x um       M2              M4              M6
   149.1     192/1528 13%    321/1146 28%    210/859 24%
   169.1     593/1528 39%    651/1146 57%    342/859 40%
   189.1     565/1528 37%    634/1146 55%    316/859 37%
   209.1     463/1528 30%    564/1146 49%    301/859 35%
   229.1     222/1528 15%    323/1146 28%    200/859 23%
   249.1     397/1528 26%    539/1146 47%    344/859 40%
   269.1     499/1528 33%    566/1146 49%    375/859 44%
   289.1     492/1528 32%    555/1146 48%    364/859 42%
   309.1     559/1528 37%    712/1146 62%    429/859 50%
   329.1     473/1528 31%    633/1146 55%    377/859 44%
   349.1     377/1528 25%    457/1146 40%    260/859 30%
   369.1     253/1528 17%    340/1146 30%    209/859 24%
   389.1     444/1528 29%    486/1146 42%    302/859 35%
   409.1     549/1528 36%    565/1146 49%    395/859 46%

The fullest cut uses 62% of M4, below the 70% that the spine was sized
for, and no edge overflows.

Constraints
-----------

The resets' input delay counted from the registers' mean arrival, so their
one-period bound from the pins lost the whole tree's latency, and
``rst_n`` to the egress reset synchronizer missed by 55 ps. Their delay
now counts from the clock edge, and that path meets with 224 ps.

The fifteenth run rebuilt the top from a clean top build with the scripts as
committed at ``ba2ceb4`` and the partitions' routed abstracts of that time.
It reached GDS with no router violation, but its setup slack at the slow
corner fell to -89.2 ps (TNS -197.6 ps) against -62.1 ps in the fourteenth
run. The fourteenth run used a snapshot of the partitions from before
pb_reorder's floorplan was reworked, and the fifteenth the reworked ones, so
the partitions' views differ between the two; the cause of the loss was not
found in this session. The whole
sign-off run of the top was made on an earlier layout of this series.
