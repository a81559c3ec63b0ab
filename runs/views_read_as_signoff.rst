Views read as sign-off reads them
=================================

Run record Output views against sign-off traced why every output view read
less slack than its reference and its reference less than sign-off: the
views counted each output budget from the early arrival of the budget's
register for setup and from its late arrival for hold, sign-off counts a
``clk`` budget from the other side, and the references took reconvergence
credit that a view can never take. The read-back's 2 ps check looked only
for optimism, so a view could read less than sign-off by the whole spread,
or more than sign-off by its group's credit, and still pass. This record
makes the fixes that it listed and reads the views of the seed build of
release 1.4 (the build of commit ``566d40a``) before and after them.

Fixes
-----

- The read-back places every budget at sign-off's side of the register
  that sign-off names at each corner: the late arrival for setup and the
  early arrival for hold, outputs included.
- The references read the budgets as the view does. The level's port
  timing and the flat port table are timed without reconvergence credit
  and moved to the same register and side. The top's ports are now also
  timed on its netlist with the partitions' views, and flat timing stays a
  second reference there.
- A group fails when its view reads more than 2 ps more or less than the
  level's timing, than its sign-off figure or, at the top, than flat
  timing, at any corner, and whenever a view misses a budget.
- The resolved hand-off constraints count every budget from the register
  that the level's sign-off run names at the slow corner. In
  ``pb_reorder`` that is ``g_egress[0].u_egress.ring[501]`` in place of the
  router's ``g_group[0].u_slots.lane_open[0]``, so a tool that credits a
  shared clock path now credits 18.2 ps on the ungrouped outputs, as at
  sign-off's register, where it credited 31.6 ps (``*`` outputs, setup
  at SS, 38.4 ps in the before column below against 51.8 ps in release
  1.3's read-back).
- Each partition's ``LEVEL_CORNER.clock`` gains a line with the budgets'
  register and its early and late arrival beside the registers' mean, for
  example ``reference u_fifo.data[593]$_DFFE_PP_/CLK early 126.3 late
  152.3`` in ``pb_group_slow.clock``.

The clock files were read with the ``read_latencies`` and
``buffer_latency`` procedures of ``flow/top_clock.tcl``, both from the
hand-off folder, which holds the new files, and from the build, which holds
the seed's. Both give the same figures, for example ``pb_group`` registers
139.3 and 85.1 ps, its ``rt_data`` launch 142.1 and 88.7 ps, and group 1's
return buffers 188.7 and 128.6 ps (slow and fast), and apart from the new
line the files are equal.

The clock file's register is the one that its own session finds nearest
the mean, not sign-off's, and its figures are taken with an ideal edge at
the ``clk`` pin, as the other lines of the file are. Both registers were
timed in that session at every corner of both partitions, once without and
once with the constraints' ``BUFx2_ASAP7_75t_R`` on ``clk``. The two
registers arrive within 0.7 ps of each other (``pb_reorder`` at SS, late
245.0 against 245.7 ps), and the driving cell moves them by 5.7 to 12.1 ps
early and 7.3 to 16.2 ps late.

Runs
----

Every run used the seed build as it stands, with no layout rebuilt:

1. ``signoff run signoff/LEVEL.toml --only slack --out build/signoff/LEVEL``
   for each level, ``pb_top`` under the sign-off lock (``SIGNOFF PARTIAL``,
   slack passed at each). Setup at SS and hold at the worst corner are
   +35.9 and +12.2 ps for ``pb_group``, +46.9 and +12.3 ps for
   ``pb_reorder`` and +57.9 and +6.5 ps for ``pb_top``.
2. ``make handoff`` and ``make flat-timing``, which passed.
3. Before: ``make flat-timing`` and ``make handoff-readback`` with the
   read-back and flat timing scripts of commit ``566d40a``, on the same
   views and sign-off runs, with ``CHECKS=build/before``. It passed at
   every level.
4. After: ``make handoff-readback`` and ``make checks-bad-readback`` on
   this branch. The read-back fails at ``pb_top`` only.
5. ``make view-paths`` on the same views and sign-off runs, which times
   the worst port of every output group of run record Output views against
   sign-off through the read-back's wrapper. Each of its 29 paths now reads
   sign-off's figure within -0.3 to +0.6 ps in the view, for example
   ``rt_data[13]`` hold at FF 14.1 against 13.9 ps and ``eg1_data[53]``
   setup at SS 101.2 against 101.3 ps.

Worst slack of each group in ps, setup at the slow corner and hold at the
fast corner. Before is the view and the reference it was held to (the
worse of port timing and sign-off at the partitions, flat timing at the
top, both with credit). After is the view, against sign-off.

==========  =======================  =====  ======  ======  ======  ========  ======  ======  ======  ========
Level       Ports                    Mode   Setup                             Hold
----------  -----------------------  -----  --------------------------------  --------------------------------
\           \                        \      Before  Ref.    After   Sign-off  Before  Ref.    After   Sign-off
==========  =======================  =====  ======  ======  ======  ========  ======  ======  ======  ========
pb_group    ``*`` inputs             func   78.5    78.0    78.5    77.9      15.5    15.3    15.5    15.3
pb_group    ``*`` outputs            func   42.3    53.4    72.3    72.3      26.3    31.4    42.1    41.9
pb_group    ``rt_*`` outputs         func   6.0     17.0    36.0    35.9      -1.7    3.3     14.1    13.9
pb_group    ``wr*`` inputs           func   121.6   121.1   121.6   120.9     12.5    12.3    12.5    12.2
pb_group    ``wr*`` outputs          func   55.2    66.2    85.2    85.2      26.8    31.8    42.5    42.3
pb_group    ``scan_*`` inputs        shift  5271.0  5270.6  5271.0  5270.7    24.2    24.0    24.2    23.8
pb_group    ``scan_*`` outputs       shift  5321.2  5332.3  5351.2  5351.3    23.3    28.3    39.1    38.8
pb_reorder  ``*`` inputs             func   81.0    80.6    81.0    80.4      18.4    18.2    18.4    18.2
pb_reorder  ``*`` outputs            func   20.2    38.4    61.0    61.0      18.0    29.3    42.1    41.9
pb_reorder  ``eg*`` outputs          func   60.5    92.7    101.2   101.3     30.7    41.9    54.8    54.5
pb_reorder  ``eg*_ready`` inputs     func   47.5    47.1    47.5    46.9      23.1    22.8    23.1    22.9
pb_reorder  ``fr*`` outputs          func   79.5    105.6   120.2   120.2     36.2    52.9    60.3    60.1
pb_reorder  ``g*_rq_*`` outputs      func   19.0    39.5    59.8    59.8      19.5    30.8    43.6    43.4
pb_reorder  ``g*_rq_credit`` inputs  func   74.1    73.7    74.1    73.7      22.8    22.6    22.8    22.6
pb_reorder  ``g*_rt_*`` inputs       func   56.0    55.5    56.0    55.5      21.2    21.0    21.2    21.0
pb_reorder  ``rd*`` inputs           func   87.1    86.7    87.1    86.7      17.4    17.1    17.4    17.1
pb_reorder  ``rd*`` outputs          func   102.0   128.4   142.7   143.0     62.3    79.1    86.4    86.3
pb_reorder  ``rd_hold`` inputs       func   451.3   450.9   451.3   none      26.0    25.7    26.0    none
pb_reorder  ``scan_*`` inputs        shift  5208.6  5208.2  5208.6  5208.2    25.2    25.0    25.2    25.0
pb_reorder  ``scan_*`` outputs       shift  5298.2  5316.6  5338.9  5339.2    15.9    27.1    39.9    39.7
pb_top      ``axi_phase`` outputs    func   160.4   160.1   228.7   228.4     33.4    33.2    72.0    71.8
pb_top      ``eg*`` inputs           func   65.6    65.0    65.6    65.1      16.9    16.5    16.9    16.6
pb_top      ``eg*`` outputs          func   74.6    98.6    142.9   142.6     59.7    74.1    98.3    98.1
pb_top      ``fr*`` outputs          func   55.1    78.8    123.4   123.0     64.3    64.3    102.8   102.8
pb_top      ``rd*`` inputs           func   58.4    57.9    58.4    57.9      6.9     6.5     6.9     6.6
pb_top      ``rd*`` outputs          func   85.7    109.8   154.0   153.9     71.0    70.8    109.5   109.3
pb_top      ``s_axi_*`` inputs       func   587.1   586.6   587.1   639.7     8.7     8.1     8.7     39.1
pb_top      ``s_axi_*`` outputs      func   702.5   760.9   766.4   765.8     23.7    57.6    60.7    60.6
pb_top      ``wr*`` inputs           func   88.6    87.8    88.6    87.9      13.3    13.0    13.3    12.9
pb_top      ``wr*`` outputs          func   138.7   138.2   207.0   206.4     50.4    50.3    89.0    88.8
pb_top      ``scan_*`` inputs        shift  5561.9  none    5561.9  5561.3    30.6    none    30.6    30.2
pb_top      ``scan_*`` outputs       shift  5615.8  none    5683.9  5683.4    43.9    none    82.4    82.4
==========  =======================  =====  ======  ======  ======  ========  ======  ======  ======  ========

Sign-off's figures are the same in both runs. The input views did not move,
and every output view rose by the spread of its register, so ``rt_*`` hold
reads +14.1 ps against +13.9 ps at sign-off. Before, ``pb_top``'s ``wr*``
outputs passed 67.7 ps of setup below sign-off and its ``fr*`` outputs
38.5 ps of hold, because their flat reference read as low. The full table, with the level's timing and
flat timing at both corners, is the integration notes' read-back table,
and each level's report in ``build/checks_own/readback/LEVEL/LEVEL.rpt``
gives all three corners in both modes. Over all of them, every group reads
its references within -0.1 to +0.7 ps in ``pb_group``, -0.4 to +0.8 ps in
``pb_reorder`` and -0.4 to +1.3 ps in ``pb_top``, except the one below.

What fails
----------

``pb_top``'s report ends::

    Verdict: FAIL
      s_axi_* inputs read 52.6 ps less setup slack in the view than sign-off at the slow corner, func mode
      s_axi_* inputs read 52.0 ps less hold slack in the view than sign-off at the slow corner, func mode
      ...
      s_axi_* inputs read 30.4 ps less hold slack in the view than sign-off at the fast corner, func mode

The ``s_axi_*`` budgets count from a register on ``axi_clk``, which is
generated inside the slice (``u_axi_slave.s_axi_rdata[9]`` at the slow
corner, as sign-off names it). The worst paths were timed
on ``pb_top``'s netlist with sign-off's register, once in sign-off's timer
and once in the router, each with and without reconvergence credit (a copy
of ``scripts/view_paths.tcl`` that times inputs with ``-from``):

=================================  ======  =========  ==========  ======
Path, timer                        Check   Credit on  Credit off  Credit
=================================  ======  =========  ==========  ======
``s_axi_awvalid``, sign-off's      SS      659.3      606.1       53.2
``s_axi_awvalid``, router's        SS      606.2      606.2       0.0
``s_axi_rready``, sign-off's       FF      39.1       8.1         31.1
``s_axi_rready``, router's         FF      8.1        8.1         0.0
``rd0_valid``, sign-off's          SS      57.9       57.9        0.0
``rd0_valid``, sign-off's          FF      7.5        7.5         0.0
=================================  ======  =========  ==========  ======

Sign-off's timer credits the AXI tree below the gate that the input
registers share with the budget's register, and gives no credit on
``clk`` inputs. Without the credit it reads the view within 0.8 ps (606.9
and 8.7 ps in the view). A view
cannot take the credit, and a chip register that drives these ports
shares none of that tree, so the gap is not closed by placing the budget
on either side. Counted from the early arrival for setup, the view would
read the register's spread of 63.9 ps more at the slow corner, which is
10.7 ps over sign-off. The ``s_axi_*`` outputs are not affected, because
there sign-off's credit nearly makes up the side that it counts from.

``make checks-bad-readback`` passed: the five bad inputs each stopped the
read-back, among them the new ``pb_group`` report with 5 ps more hold on
``rt_*`` (5.2 ps over the level's timing and over sign-off) and the
``pb_reorder`` report with 5 ps less setup on ``eg*`` (5.0 and 5.1 ps
under).

The open items
--------------

The read-back no longer reads more input hold than sign-off. The views of
release 1.2's first run read up to 18.6 ps more on single inputs, for the
causes in run record Views on sign-off's wires. Here every input group
reads 0.0 to +1.3 ps over its references, and only the ``s_axi_*`` inputs
read less than sign-off, for the credit above.

The timing models' delay arcs carry no derate, because the writer leaves it
out of them, and the read-back gives the cell the level's global derates
on its delay arcs. Timed once without them (the wrapper session with both
derates at 1.0), the worst outputs read 15.4 ps more setup and 12.5 ps
more hold at the slow corner in ``pb_group`` (``rt_data[28]``,
``rt_data[177]``) and 35.8 ps more setup in ``pb_top`` (``fr0_valid``).
With them they read sign-off within 0.6 ps, so the output arcs do take the
derate where a chip sets it, and the integration notes say to set it.

What was not checked
--------------------

- Flat timing covers the functional mode at the slow and fast corners only.
- The top was not rebuilt on the new clock files. In a build made before
  this change the partitions' abstracts are remade, and the top reruns from
  its clock tree, because the clock files that its stamp records changed.
- No whole sign-off was run.
