Output views against sign-off
=============================

Every output budget of a level is set with ``set_output_delay
-reference_pin`` at the register that stands nearest the mean clock
arrival. The read-back of release 1.2 (commit ``8934a62``, run record
Release 1.2) found every output group reading less slack in its view than
in its reference, by up to 66.3 ps, and the partitions' own port timing
reading 5 to 23 ps less than sign-off. This record times the worst port in
the view of every partition output group, and of every top output group
that read over 20 ps less, on release 1.2's build as it stands. No layout,
view or constraint was rebuilt.

Cause
-----

The three timings read the reference register differently.

- Sign-off's timer counts a ``clk`` budget from the reference register's
  late arrival for setup and its early arrival for hold, the same side as
  the data path, and gives no reconvergence credit: every ``clk`` path
  below reads the same slack with the credit on and off. A budget on the
  top's ``axi_clk``, which is generated inside the level, is read the
  other way, from the early arrival for setup and the late one for hold,
  with the credit (56.0 ps on ``s_axi_wready``, 32.7 ps on
  ``s_axi_rdata[27]``).
- The router's timer, which gives the partitions' port timing and flat
  timing, reads every budget from the early arrival for setup and the
  late one for hold, and credits the clock path that the launch register
  shares with the reference register.
- The read-back's wrapper places each output budget at the early arrival
  for setup and the late one for hold as plain numbers. A view shares no
  clock path with the register, so it gets no credit.

So each view reads exactly what the router reads without the credit
(-0.2 to +0.5 ps apart, the view's arcs against the netlist), and sign-off
reads the view plus the spread between late and early arrival at the
reference register (-0.4 to +0.3 ps apart). That spread is 30.0 and
15.8 ps in ``pb_group`` (slow and fast corner), 40.8 and 24.1 ps in
``pb_reorder``, and 65.5 and 38.6 ps in ``pb_top``. Reconvergence credit
explains only the part of each gap that the router's credit covers. The
rest is the side of the reference that sign-off's timer reads.

Two further causes move the read-back's reference columns:

- The partitions' port timing counts from the register that the hand-off
  constraints name (the router's pick at the slow corner) and moves only
  the arrival to sign-off's register, so its credit belongs to another
  register. In ``pb_reorder`` that is ``g_group[0].u_slots.lane_open[0]``,
  which shares 31.6 ps of slow-corner clock path with the ungrouped and
  scan outputs' registers, against 18.2 ps for sign-off's
  ``g_egress[0].u_egress.ring[501]``.
- Flat timing counts from its own register over the whole slice
  (``u_group1/u_write_stage.stage_word[128]`` at the slow corner). The
  clock of ``u_group1`` branches off the feed buffers of ``pb_reorder``'s
  clock (``reorder_clock_feed0`` to ``3``), so flat timing credits 23.2 ps
  on the ``eg*``, ``fr*`` and ``rd*`` outputs. The views' register
  (``g_lane[1].u_lane.entry_valid[0]``) hangs on the top's own tree, which
  shares nothing with that feed after the ``clk`` pin, and counted from it
  flat timing reads what the view reads.

Paths
-----

Slack in ps of the worst port in the view of each group. Router and
sign-off's timer are the level's netlist on its hand-off parasitics
counted from sign-off's register, with the credit that each takes. Port
timing is the read-back's own, counted from the hand-off register and
moved. Flat counts from the views' register. Spread is late minus early
arrival at the reference register in sign-off's timer.

==========  =====================  =========  ======  ======  ======  =======  ===========  ======  ========  ======  ======  ======
Level       Port                   Check      View    Router  Credit  Without  Port timing  Credit  Sign-off  Credit  Flat    Spread
==========  =====================  =========  ======  ======  ======  =======  ===========  ======  ========  ======  ======  ======
pb_group    ``busy``               setup, SS  42.3    53.4    11.1    42.3     53.4         11.1    72.3      0.0             30.0
pb_group    ``rt_data[28]``        setup, SS  6.0     17.0    11.1    5.8      17.0         11.1    35.9      0.0             30.0
pb_group    ``wr_credit``          setup, SS  55.2    66.2    11.1    55.0     66.2         11.1    85.2      0.0             30.0
pb_group    ``scan_out[3]``        shift, SS  5321.2  5332.3  11.1    5321.2   5332.3       11.1    5351.3    0.0             30.0
pb_group    ``ecc_uncorrectable``  hold, FF   26.3    31.4    5.2     26.2     31.4         5.2     41.9      0.0             15.8
pb_group    ``rt_data[13]``        hold, FF   -1.7    3.3     5.2     -1.9     3.3          5.2     13.9      0.0             15.8
pb_group    ``wr_credit``          hold, FF   26.8    31.8    5.2     26.6     31.8         5.2     42.3      0.0             15.8
pb_group    ``scan_out[1]``        shift, FF  23.3    28.3    5.2     23.0     28.3         5.2     38.8      0.0             15.8
pb_reorder  ``tracker_level0[3]``  setup, SS  20.2    38.4    18.2    20.1     51.8         31.6    61.0      0.0             40.8
pb_reorder  ``eg1_data[53]``       setup, SS  60.5    93.0    32.6    60.5     78.7         18.2    101.3     0.0             40.8
pb_reorder  ``fr0_valid``          setup, SS  79.5    105.6   26.2    79.4     97.7         18.2    120.2     0.0             40.8
pb_reorder  ``g1_rq_addr[7]``      setup, SS  19.0    45.2    26.2    19.0     37.2         18.2    59.8      0.0             40.8
pb_reorder  ``rd0_ready``          setup, SS  102.0   128.4   26.2    102.2    120.4        18.2    143.0     0.0             40.8
pb_reorder  ``scan_out[3]``        shift, SS  5298.2  5316.6  18.2    5298.4   5330.0       31.6    5339.2    0.0             40.8
pb_reorder  ``retbuf_level1[5]``   hold, FF   18.0    29.3    11.5    17.8     37.1         19.3    41.9      0.0             24.1
pb_reorder  ``eg0_data[107]``      hold, FF   30.7    45.3    14.9    30.4     41.9         11.5    54.5      0.0             24.1
pb_reorder  ``fr0_addr[4]``        hold, FF   36.2    47.5    11.5    36.0     47.5         11.5    60.1      0.0             24.1
pb_reorder  ``g3_rq_addr[4]``      hold, FF   19.5    30.8    11.5    19.4     38.7         19.3    43.4      0.0             24.1
pb_reorder  ``rd1_ready``          hold, FF   62.3    73.6    11.5    62.2     73.6         11.5    86.3      0.0             24.1
pb_reorder  ``scan_out[4]``        shift, FF  15.9    27.1    11.5    15.6     35.0         19.3    39.7      0.0             24.1
pb_top      ``eg1_err``            setup, SS  79.6    79.3    0.0     79.3                          144.9     0.0     79.9    65.5
pb_top      ``fr0_valid``          setup, SS  62.5    62.0    0.0     62.0                          127.6     0.0     62.4    65.5
pb_top      ``rd0_ready``          setup, SS  103.7   103.2   0.0     103.2                         168.9     0.0     103.6   65.5
pb_top      ``s_axi_wready``       setup, SS  652.4   718.0   65.9    652.1                         718.7     56.0    718.0   66.6
pb_top      ``scan_out[25]``       shift, SS  5609.0  5647.1  38.5    5608.6                        5675.3    0.0             66.6
pb_top      ``axi_phase``          hold, FF   34.1    56.1    22.2    33.9                          72.6      0.0     56.1    38.6
pb_top      ``wr0_ready``          hold, FF   44.4    66.4    22.2    44.3                          82.9      0.0     66.4    38.6
pb_top      ``s_axi_rdata[27]``    hold, FF   21.5    59.2    37.8    21.4                          59.8      32.7    59.2    38.4
pb_top      ``scan_out[22]``       shift, FF  40.2    62.2    22.2    40.0                          78.7      0.0             38.6
==========  =====================  =========  ======  ======  ======  =======  ===========  ======  ========  ======  ======  ======

The shift rows are setup or hold in the shift mode. Sign-off is the
sign-off run's own figure for the port, which sign-off's timer in these
sessions repeats within 0.01 ps. The top's read-back takes flat timing as
its reference, so it has no port timing column. At the top the ``s_axi_*``
rows count from ``u_axi_slave.read_valid`` on ``axi_clk`` and every other
row from ``g_lane[1].u_lane.entry_valid[0]`` (slow) or
``g_lane[0].u_lane.slot[354]`` (fast) on ``clk``.

In the read-back's table the view of each group is therefore short of its
reference by the credit that the reference takes, or at sign-off by the
spread:

=========================  =========  ===========  ============  ======  ======  ============
Group                      Check      Against      Gap           Credit  Spread  Left
=========================  =========  ===========  ============  ======  ======  ============
``pb_group`` outputs       setup, SS  port timing  11.0 to 11.1  11.1            -0.1 to 0.0
``pb_group`` ``rt_*``      hold, FF   port timing  5.0           5.2             -0.2
``pb_reorder`` ungrouped   setup, SS  port timing  31.6          31.6            0.0
``pb_reorder`` ``scan_*``  shift, SS  port timing  31.8          31.6            +0.2
``pb_top`` ``eg*``         setup, SS  flat         23.6          23.2            +0.4
``pb_top`` ``fr*``         setup, SS  flat         23.1          23.2            -0.1
``pb_top`` ``rd*``         setup, SS  flat         23.2          23.2            0.0
``pb_top`` ``axi_phase``   hold, FF   flat         22.0          22.2            -0.2
``pb_top`` ``wr*``         hold, FF   flat         22.0          22.2            -0.2
``pb_top`` ``s_axi_*``     setup, SS  flat         65.6          65.9            -0.3
``pb_top`` ``s_axi_*``     hold, FF   flat         37.7          37.8            -0.1
``pb_top`` ``scan_*``      shift, SS  sign-off     66.3                  66.6    -0.3
``pb_top`` ``scan_*``      shift, FF  sign-off     38.5                  38.6    -0.1
``pb_group`` ``rt_*``      hold, FF   sign-off     15.6                  15.8    -0.2
=========================  =========  ===========  ============  ======  ======  ============

The flat credit of ``eg*``, ``fr*`` and ``rd*`` is taken against flat
timing's own register, as the read-back's flat column is, and that of
the other top rows against the views' register, which gives the same
figure there.

Reconvergence credit thus explains every gap against the router's
timings. Against sign-off it explains none on ``clk``, where the whole gap
is the reference side. On the AXI outputs sign-off's timer credits too
(56.0 of the 66.3 ps of setup, 32.7 of the 38.3 ps of hold), and the rest
lies in the AXI clock's buffers below its gate, which that timer does not
derate (see Not checked).

The partitions' port timing below sign-off
------------------------------------------

Both timers read the same netlist, parasitics, constraints and register,
with propagated clocks, 25 and 8 ps of uncertainty, the same global and
macro derates, ``BUFx2`` driving every input and 5 fF on every output, and
each gate input timed alone. On every path above, sign-off's figure is
the router's less its credit plus the spread within 0.2 ps, so the two
agree on the data arrival and on the register's arrivals, and differ only
in the reference side and the credit. The port timing therefore reads
sign-off less the spread plus its credit:

==============================  =========  ======  ===========  ===========
Group                           Corner     Gap     Spread       Credit
==============================  =========  ======  ===========  ===========
``pb_group``, every output      SS         19.0    30.0         11.1
``pb_group``, every output      FF         10.5    15.8         5.2
``pb_reorder`` ungrouped        SS         9.2     40.8         31.6
``pb_reorder`` ``scan_*``       SS         9.2     40.8         31.6
``pb_reorder`` ``eg*``          SS         22.6    40.8         18.2
``pb_reorder`` ``fr*``          SS         22.5    40.8         18.2
``pb_reorder`` ``g*_rq_*``      SS         22.6    40.8         18.2
``pb_reorder`` ``rd*``          SS         22.6    40.8         18.2
``pb_reorder`` ungrouped        FF         4.8     24.1         19.3
``pb_reorder`` ``scan_*``       FF         4.7     24.1         19.3
``pb_reorder`` ``eg*``          FF         12.6    24.1         11.5
``pb_reorder`` ``fr*``          FF         12.6    24.1         11.5
``pb_reorder`` ``g*_rq_*``      FF         10.2    24.1         11.5 to 19.3
``pb_reorder`` ``rd*``          FF         12.7    24.1         11.5
==============================  =========  ======  ===========  ===========

The gap is that of the read-back's table (group worst against group worst)
and the credit that of the group's ports timed here. In ``g*_rq_*`` at the
fast corner the worst ports of the two timings are different ports with
different credits.

The ``rt_*`` hold of ``pb_group``
---------------------------------

``rt_data[13]`` at the fast corner, launched by
``u_read_return.rt_data[13]`` and counted from sign-off's register
``u_write_stage.stage_word[521]`` with the -35 ps minimum output delay:

=========================================  ========  ===========  =======
Term                                       Sign-off  Port timing  View
=========================================  ========  ===========  =======
Data arrival at the port                   140.61    140.69       140.90
Reference arrival (early, late, late)      83.75     99.61        99.61
Hold uncertainty                           8.00      8.00         8.00
Minimum output delay                       35.00     35.00        35.00
Reconvergence credit                       0.00      -5.25        0.00
Required time                              126.75    137.36       142.61
Slack                                      +13.85    +3.33        -1.71
=========================================  ========  ===========  =======

From sign-off to the view, the reference moves from its early to its late
arrival (-15.85 ps) and the view's arc arrives 0.29 ps later than the
netlist's path (+0.29 ps). The port timing takes the same late arrival
back by 5.25 ps of credit for the shared path down to
``clkbuf_1_0_0_clk``, and its data path is 0.08 ps slower. So the view's
-1.7 ps is not a miss at the level. It is the 35 ps that the returns must
arrive after the reference, counted from the late arrival with none of
the shared path credited. In the flat slice every return keeps at least
74.3 ps of hold at the fast corner.

For the next release
--------------------

Nothing was changed in this release. These changes follow from the
figures above:

- Compare each output view with a reference that reads the budget as it
  does. The partitions' port timing and flat timing would count each
  output budget from the views' register as a plain number, or with the
  credit turned off, so that no credit enters. Every gap above then falls
  to -0.2 to +0.5 ps, and the read-back's 2 ps check also covers outputs,
  where today a view could be optimistic by up to its group's credit
  (5.2 to 65.9 ps) and still pass.
- Write the resolved hand-off constraints with the register that the
  sign-off run names at the slow corner, in place of the router's own
  pick. A tool that reads them with credit then credits the same clock
  path as the level's sign-off (``pb_reorder``'s ungrouped outputs: 18.2
  in place of 31.6 ps).
- Add the early and late arrival of the budgets' register at each corner
  to each partition's clock file, beside the mean, so that a chip can
  place a budget on either side of it.
- To read outputs as sign-off does instead, place each ``clk`` output
  budget at the register's late arrival for setup and its early arrival
  for hold. Each view here would then read within -0.4 to +0.3 ps of
  sign-off, the ``s_axi_*`` outputs included, and ``rt_*`` hold would read
  +14.1 ps.

How it was run
--------------

On release 1.2's build, with nothing in it written::

    make view-paths THREADS=4 \
      READBACK_VIEWS=<build>/handoff READBACK_SIGNOFF=<build>/signoff \
      READBACK_DIR=<build>/checks_own/readback

The target copies the read-back's wrapper and reference files into
``build/checks_own/view_paths``, and for each level, mode and corner runs
``scripts/view_paths.tcl`` in OpenROAD (sign-off's timer, with sign-off's
copy of the sequential cells) and in the router: the level step, the port
step from the hand-off register, the view step through the read-back's own
wrapper, and at the top the flat step. Every report with and without the
credit stands in ``build/checks_own/view_paths/LEVEL``, and
``scripts/view_paths_table.py`` writes ``paths.rst``, from which the
first table is taken. It took 9 minutes. The first two runs stopped on
the flat step, which must link the slice from Liberty alone to read the
partitions' parasitics under their instances, and the third on the top's
shift mode at the slow corner, where the kit's own view of the clock gate
stops the rising clock at ``u_axi_slave``, which sign-off's copy of the
cells does not. The fourth reported the top's reference arrivals for the
wrong clock, because a report pattern did not match, and the script now
stops there instead. The slacks of these runs equal those above.

Not checked
-----------

- Only the worst port in the view of each group was timed. Another port
  of a group shares another length of clock path with its register, so
  its credit differs (11.5 to 14.9 ps among ``pb_reorder``'s hold ports).
- The typical corner was not timed.
- Sign-off's timer gave the AXI clock's buffers below its gate the same
  delay early and late (``clkbuf_0__05847_``, 32.4 ps at the slow corner
  on both sides), where the router derates them. On the paths here both
  sides share those buffers, so it cancels. Its effect on paths whose
  clocks part below the gate was not looked at.
