Repair on sign-off's wires
==========================

Up to release 1.3 the flow repaired every level after detailed routing on
the router's own extraction, which reads 5 to 7% more wire capacitance than
sign-off's, and with the router's joint-input timing, which shortens early
delays (run record Views on sign-off's wires). The views, the read-back and
flat timing already read OpenROAD's extraction with each gate input timed
alone. This record moves the post-route repair of every level onto that
extraction and timing, and sets the flow's final report beside sign-off
group by group. A second run then reads the output budgets in those
sessions as sign-off reads them, which brings the output groups into line
too.

Every figure is in ps. The build is a copy of a complete build of
``566d40a`` (the base build below), rebuilt by make from the changed
stages on: the
partitions from commit ``4a2264c`` (their final DEFs ``52db0dcd...`` and
``e0939eee...``) and the top from commit ``ee25302``, on those partitions'
views. The second run, of commit ``ff2b11f``, rebuilt the same build
from the repair stage of each partition on, and the top from its
floorplan on, because the partitions' views changed. The sign-off runs
are ``signoff run signoff/LEVEL.toml --only slack --out
build/signoff_repair/LEVEL``, one level at a time, the top's under the
machine's sign-off lock.

The new stages
--------------

Detailed route now ends with a DEF, and OpenROAD extracts it with
``flow/extract.tcl``, the step that the views read. Each later stage reads
that file at both corners, sources ``tools/timing.tcl`` and ends with a DEF
of its own:

===============  ================================  ==================================
Level            Stage                             Reads
===============  ================================  ==================================
partitions       ``route`` (detailed route)        global routes
partitions       ``route_roots`` (macro roots)     ``route.spef``
partitions       ``route_repair`` (setup, slew,    ``roots.spef``
                 hold, incremental route)
``pb_top``       ``route`` (detailed route)        global routes
``pb_top``       ``route_aim`` (partition clocks)  ``route.spef``
``pb_top``       ``route_repair`` (setup, hold,    ``aim.spef``
                 read-request pad)
every level      ``finish`` (fill, final views)    the repaired database
every level      final report                      ``extracted.spef`` of ``final.def``
===============  ================================  ==================================

Each stage has its content stamp and saves its database (``9_route.odb``,
``10_roots.odb`` or ``10_aim.odb``, ``11_repair.odb``), so a run restarts
from the changed stage. The final report times each mode and corner in a
session of its own, as sign-off does, and writes the worst end of each
group of sign-off's slack report to ``build/LEVEL/reports/final.groups``,
with the paths in ``final_MODE_CORNER.setup`` and ``.hold``. A further
session with both corners loaded reports the clocks and the cell mix as
before (``logs/final_report.log``). Its slack lines place the budgets at
another register and are not the ones compared here (``pb_group``: +20.3
of setup at SS there, +17.4 in the session of that corner). Sign-off's
groups are those of its slack items (``setup/func/SS`` and so on): the
check at each end, with ends at output ports apart (``output setup``,
``output hold``), and ``recovery`` at the top. ``make timing-correlation``
writes the table below from these files and sign-off's ``report.json``, and
fails when a figure is missing or cannot be read (``make
checks-bad-correlation`` shows it fail on three bad inputs).

Run times on 3 threads, from the top run on the base build's placement: detailed
route 66 s, each extraction 10 s (19 s for the final top), partition clock
aim 8 s, repair 14 s, finish 5 s, final report 14 s. The partitions take 7
and 27 s to route, 6 to 10 s per extraction, 2 to 8 s for the macro roots,
4 to 8 s for the repair and about 10 s for the final report.

Before: release 1.3
-------------------

Release 1.3's final reports (``build_release13/LEVEL/reports/final.*``)
hold the functional mode only, each path group's 20 worst paths at each
corner, and the worst setup and hold of the whole level. They give no
figure for the shift mode and none for the groups whose worst path is not
among those 20, so a full table of sign-off's groups cannot be made from
them. The top's report is of release 1.2's base layout, while sign-off
judged the ECO's DEF (83 nets rerouted, no cell changed). What they hold,
the worst path of each report against sign-off's figure for that path's
group:

==========  ======  =====  ============  ======  ========  ======
Level       Corner  Check  Group         Flow    Sign-off  Apart
==========  ======  =====  ============  ======  ========  ======
pb_group    SS      setup  output setup  18.57   35.91     -17.34
pb_group    SS      hold   hold          34.55   33.10     +1.45
pb_group    FF      setup  output setup  105.58  114.13    -8.55
pb_group    FF      hold   output hold   1.60    13.85     -12.25
pb_reorder  SS      setup  output setup  33.39   59.76     -26.37
pb_reorder  SS      hold   hold          30.34   30.90     -0.56
pb_reorder  FF      setup  output setup  114.88  122.04    -7.16
pb_reorder  FF      hold   hold          12.49   12.33     +0.16
pb_top      SS      setup  setup         46.65   51.56     -4.91
pb_top      SS      hold   hold          32.61   32.50     +0.11
pb_top      FF      setup  output setup  226.12  247.67    -21.55
pb_top      FF      hold   hold          8.43    8.80      -0.37
==========  ======  =====  ============  ======  ========  ======

After the first run
-------------------

``make timing-correlation CORRELATION_SIGNOFF=build/signoff_repair/LEVEL``
on the first run, the flow's final reports against the three sign-off runs.
Spread less credit and Remainder are explained in the next section.

==========  =====  ======  ============  =====  =========  =============  ==========  ===========  =======================  ==============
Level       Mode   Corner  Group         Check  Flow (ps)  Sign-off (ps)  Apart (ps)  Within 3 ps  Spread less credit (ps)  Remainder (ps)
==========  =====  ======  ============  =====  =========  =============  ==========  ===========  =======================  ==============
pb_group    func   FF      hold          hold   12.1       12.1           +0.0        yes
pb_group    func   FF      output hold   hold   3.5        14.1           -10.7       no           +10.7                    +0.0
pb_group    func   FF      output setup  setup  105.2      116.0          -10.7       no           +10.7                    +0.0
pb_group    func   FF      setup         setup  229.6      229.5          +0.0        yes
pb_group    func   SS      hold          hold   35.6       35.6           -0.0        yes
pb_group    func   SS      output hold   hold   53.2       63.4           -10.2       no           +10.2                    -0.0
pb_group    func   SS      output setup  setup  17.4       36.2           -18.8       no           +18.8                    -0.1
pb_group    func   SS      setup         setup  52.7       52.9           -0.1        yes
pb_group    shift  FF      hold          hold   12.1       12.1           +0.0        yes
pb_group    shift  FF      output hold   hold   3.5        14.1           -10.7       no           +10.7                    +0.0
pb_group    shift  FF      output setup  setup  5399.7     5410.4         -10.7       no           +10.7                    +0.0
pb_group    shift  FF      setup         setup  5377.1     5377.1         -0.0        yes
pb_group    shift  SS      hold          hold   35.6       35.6           -0.0        yes
pb_group    shift  SS      output hold   hold   53.2       63.4           -10.2       no           +10.2                    -0.0
pb_group    shift  SS      output setup  setup  5341.1     5351.4         -10.3       no           +10.2                    -0.1
pb_group    shift  SS      setup         setup  5270.5     5270.6         -0.1        yes
pb_reorder  func   FF      hold          hold   12.7       12.7           +0.0        yes
pb_reorder  func   FF      output hold   hold   27.2       39.7           -12.4       no           +12.5                    +0.1
pb_reorder  func   FF      output setup  setup  109.3      122.1          -12.7       no           +12.5                    -0.2
pb_reorder  func   FF      setup         setup  184.3      184.1          +0.2        yes
pb_reorder  func   SS      hold          hold   31.4       31.4           +0.0        yes
pb_reorder  func   SS      output hold   hold   61.9       84.9           -23.0       no           +23.2                    +0.2
pb_reorder  func   SS      output setup  setup  38.4       60.1           -21.8       no           +23.2                    +1.4
pb_reorder  func   SS      setup         setup  45.9       45.6           +0.3        yes
pb_reorder  shift  FF      hold          hold   12.7       12.7           +0.0        yes
pb_reorder  shift  FF      output hold   hold   27.2       39.7           -12.4       no           +12.5                    +0.1
pb_reorder  shift  FF      output setup  setup  5396.6     5409.3         -12.8       no           +12.5                    -0.2
pb_reorder  shift  FF      setup         setup  5319.4     5319.3         +0.1        yes
pb_reorder  shift  SS      hold          hold   31.4       31.4           +0.0        yes
pb_reorder  shift  SS      output hold   hold   61.9       84.9           -23.0       no           +23.2                    +0.2
pb_reorder  shift  SS      output setup  setup  5316.1     5339.5         -23.4       no           +23.2                    -0.2
pb_reorder  shift  SS      setup         setup  5206.9     5206.9         +0.0        yes
pb_top      func   FF      hold          hold   9.2        9.5            -0.3        yes
pb_top      func   FF      output hold   hold   56.1       59.4           -3.4        no           +3.4                     -0.0
pb_top      func   FF      output setup  setup  218.1      246.8          -28.6       no           +38.9                    +10.2
pb_top      func   FF      recovery      setup  545.7      545.6          +0.0        yes
pb_top      func   FF      setup         setup  246.0      246.1          -0.0        yes
pb_top      func   SS      hold          hold   33.1       33.0           +0.0        yes
pb_top      func   SS      output hold   hold   105.7      134.0          -28.3       no           +67.6                    +39.3
pb_top      func   SS      output setup  setup  59.1       125.2          -66.1       no           +67.6                    +1.5
pb_top      func   SS      recovery      setup  219.9      220.0          -0.1        yes
pb_top      func   SS      setup         setup  45.3       45.4           -0.1        yes
pb_top      shift  FF      hold          hold   9.4        9.5            -0.1        yes
pb_top      shift  FF      output hold   hold   40.9       54.0           -13.1       no           +13.2                    +0.0
pb_top      shift  FF      output setup  setup  4742.9     4781.6         -38.7       no           +38.8                    +0.0
pb_top      shift  FF      recovery      setup  4656.7     4656.6         +0.1        yes
pb_top      shift  FF      setup         setup  4730.2     4730.3         -0.1        yes
pb_top      shift  SS      hold          hold   33.1       33.0           +0.0        yes
pb_top      shift  SS      output hold   hold   102.8      132.8          -30.0       no           +30.0                    -0.0
pb_top      shift  SS      output setup  setup  4594.7     4663.9         -69.2       no           +69.2                    -0.1
pb_top      shift  SS      recovery      setup  4330.9     4331.0         -0.1        yes
pb_top      shift  SS      setup         setup  4525.0     4524.8         +0.2        yes
==========  =====  ======  ============  =====  =========  =============  ==========  ===========  =======================  ==============

Every register group (``setup``, ``hold``, ``recovery``) now reads sign-off
within 0.3 ps in both modes at both corners. Every output group stays
apart, by 3.4 to 69.2 ps.

Why the output groups stood apart
---------------------------------

Every output budget is set with ``set_output_delay -reference_pin`` at the
register nearest the mean clock arrival. The router's timer counts the
budget from that register's early arrival for setup and its late arrival
for hold, and credits the clock path that the launch register shares with
it. Sign-off's timer counts a ``clk`` budget from the late arrival for
setup and the early one for hold, without the credit (run record Output
views against sign-off). So the flow reads every output group less
sign-off by the spread between late and early arrival at the reference
register, less the credit. The final report writes both beside each output
group. On ``rt_data[28]`` at SS, for example, the reference register is
``u_write_stage.stage_word[469]``, whose late and early arrivals lie 29.9
apart, and the credit is 11.1: 17.4 + 29.9 - 11.1 = 36.2, and sign-off
reads 36.2.
Column Remainder of the table above is what each gap leaves once the
spread and the credit are taken into account: at most 1.5 ps, but for two
groups of ``pb_top`` in which the two timers' worst ends are different
ports. At FF, sign-off's worst output setup is ``scan_out[25]`` (+246.8),
which the flow reads as +230.0 with a spread of 38.9 and a credit of 22.1,
so +246.8 as sign-off counts it. At SS, sign-off's worst output hold is
``s_axi_rdata[20]`` (+134.0), which the flow reads as +128.4, 5.6 short.
The repairs therefore saw the outputs that much short.

The top's inputs
----------------

The first top run on the new stages (commit ``759c7a1``) gave +27.2 of
setup at SS and +8.5 of hold at FF. Its worst setup path,
``rd0_addr[5]`` into ``u_reorder``, carried two hold buffers that the hold
repair on the global routes had put in on estimated wires, and on the
routed wires it read +38.3 of hold at FF. Setup repair with a 45 ps margin
reached only +28.5, because it does not take hold buffers out. Commit
``ee25302`` removes the hold buffers on every input's buffer chain before
the repair on the routed wires (52 on this build), and the hold repair
then pads them again on the extracted wires: +45.3 of setup and +9.2 of
hold in the final report.

Output budgets read as sign-off reads them
------------------------------------------

Each post-route timing session now sets the output budgets again once the
constraints and the extracted wires are read (``flow/output_budgets.tcl``):
the repair of each partition and of the top, and the final report's
session of each mode and corner. It reads the budgets back with
``write_sdc``, takes the reference register's late clock arrival for each
``-max`` budget and its early arrival for each ``-min`` budget, and sets
the budget again as a plain value on its clock, less that arrival. The
timer then counts each output from sign-off's side of the register, with
no credit. The constraint files are unchanged, and sign-off reads them as
before.

Three details were found on the first run's layouts before the second
run:

- A plain budget on ``axi_clk``, which is generated at the clock gate in
  ``u_clock_divider``, counts in the router's timer from that clock's
  source latency at the gate, so only the arrival below the gate is taken
  off. Without that the ``s_axi_*`` outputs read 411.5 ps too much setup
  and 355.6 ps too little hold at SS. With it they read as sign-off:
  OpenROAD's timer on the same DEF, parasitics and constraints reads
  +133.97 on ``s_axi_rdata[20]`` at SS, which is the reference register's
  early arrival (413.9) plus the hold uncertainty, the figure that the
  restated budget gives. It takes the late latency down to the gate and
  the early delays below it, less a credit for the path down to the gate,
  and the two net to the early arrival.
- With both corners loaded, the register that the constraints pick stands
  nearest the mean arrival over both corners and a few ps from each
  corner's own mean, where sign-off's register stands. Counted from that
  register, ``pb_group``'s outputs read 3.0 ps more setup at SS and 2.1 ps
  less hold at FF than sign-off. Its arrivals are therefore moved by its
  distance from each corner's mean (``mean_clock_arrival``), after which
  every output port of every level read sign-off within 0.7 ps at SS for
  setup and at FF for hold.
- One value serves both corners of a repair session, so the other corner
  reads each output budget off by the change of its register's arrival
  between the corners, and always in the optimistic direction. The repair
  logs give up to 68.7, 90.6 and 181.5 ps more setup slack at FF and
  54.7, 74.5 and 153.1 ps more hold slack at SS (``pb_group``,
  ``pb_reorder``, ``pb_top``). Sign-off reads at least +115.8 of output
  setup at FF and +65.6 of output hold at SS on every level of this
  build, so no repair is lost there. The final report's session with both
  corners loaded (clocks and cell mix) keeps the budgets as the
  constraints set them, because its fast setup would read up to 185 ps
  too much.

In the final report's own sessions every output port of the partitions
reads sign-off within 0.43 ps, port by port. At the top the ``clk``
outputs read up to 1.6 ps more than sign-off in the functional mode at SS
and 1.5 ps in the shift mode at FF, and the ``s_axi_*`` outputs within
0.6 ps. The top's register and sign-off's stand equally near the mean,
but the top's has the wider spread between early and late arrival, so its
late arrival is later and its early one earlier.

The inputs were checked the same way, path by path from every input
port. In the partitions they read sign-off within 0.83 ps, so their
budgets are left as set. At the top the ``clk`` inputs read 0.8 to 1.6 ps
less than sign-off in the same two sessions, from the same register. The
``s_axi_*`` inputs read 55.7 to 55.9 ps less at SS and 32.6 to 32.8 ps
less at FF in the functional mode, for setup and hold alike. At SS that
equals the spread between the late and early arrival at ``axi_clk``'s
gate (55.8 ps), and the cause was not traced further. Their worst hold,
``s_axi_arvalid`` into ``u_axi_slave.read_request`` at +7.9 in the flow
and +40.7 at sign-off, is the flow's worst functional hold at FF, and it
is also flat timing's.

A trial set those ``axi_clk`` input budgets again in the same way, plus
the register's arrival below the gate, in the top's repair and in the
final report. On the second run's layout the final report's functional
sessions then read every ``s_axi_*`` input within 0.11 ps of sign-off.
The top's repair times the functional mode only, though, and on the
repaired layout no longer padded these inputs for hold, so the shift
mode, in which they count from ``clk``, read -1.6 ps of hold at FF on
``s_axi_awaddr[7]`` (second run: +9.5 on the worst ``s_axi_*`` input).
The trial was not kept. The functional repair's short reading of these
inputs is what pads them for the shift mode's hold.

The table below is ``make timing-correlation
CORRELATION_SIGNOFF=build/signoff_repair/LEVEL`` on the second run. With
the budgets set again, the final report gives no spread or credit for the
output groups, so the last two columns are zero or equal the gap. Every
group of every level now reads sign-off within 3 ps: the output groups
within 0.3 ps in the partitions and 1.4 ps at the top, the register
groups within 0.3 ps in the partitions and 2.0 ps at the top, where the
``s_axi_*`` input above sets the flow's worst functional hold at FF
(+7.9) and sign-off's worst is a register path (+9.9).

==========  =====  ======  ============  =====  =========  =============  ==========  ===========  =======================  ==============
Level       Mode   Corner  Group         Check  Flow (ps)  Sign-off (ps)  Apart (ps)  Within 3 ps  Spread less credit (ps)  Remainder (ps)
==========  =====  ======  ============  =====  =========  =============  ==========  ===========  =======================  ==============
pb_group    func   FF      hold          hold   12.2       12.1           +0.1        yes
pb_group    func   FF      output hold   hold   14.0       14.0           -0.0        yes          +0.0                     -0.0
pb_group    func   FF      output setup  setup  115.7      115.8          -0.0        yes          +0.0                     -0.0
pb_group    func   FF      setup         setup  229.7      229.6          +0.1        yes
pb_group    func   SS      hold          hold   33.1       33.1           -0.0        yes
pb_group    func   SS      output hold   hold   65.4       65.6           -0.2        yes          +0.0                     -0.2
pb_group    func   SS      output setup  setup  35.9       36.1           -0.3        yes          +0.0                     -0.3
pb_group    func   SS      setup         setup  52.7       52.9           -0.1        yes
pb_group    shift  FF      hold          hold   12.2       12.1           +0.1        yes
pb_group    shift  FF      output hold   hold   14.0       14.0           -0.0        yes          +0.0                     -0.0
pb_group    shift  FF      output setup  setup  5394.4     5394.5         -0.1        yes          +0.0                     -0.1
pb_group    shift  FF      setup         setup  5377.1     5377.0         +0.1        yes
pb_group    shift  SS      hold          hold   33.1       33.1           -0.0        yes
pb_group    shift  SS      output hold   hold   65.4       65.6           -0.2        yes          +0.0                     -0.2
pb_group    shift  SS      output setup  setup  5306.9     5307.2         -0.3        yes          +0.0                     -0.3
pb_group    shift  SS      setup         setup  5270.6     5270.5         +0.1        yes
pb_reorder  func   FF      hold          hold   12.7       12.7           +0.0        yes
pb_reorder  func   FF      output hold   hold   44.6       44.4           +0.1        yes          +0.0                     +0.1
pb_reorder  func   FF      output setup  setup  121.9      122.1          -0.2        yes          +0.0                     -0.2
pb_reorder  func   FF      setup         setup  184.3      184.1          +0.2        yes
pb_reorder  func   SS      hold          hold   31.4       31.4           +0.0        yes
pb_reorder  func   SS      output hold   hold   91.6       91.3           +0.2        yes          +0.0                     +0.2
pb_reorder  func   SS      output setup  setup  46.6       46.7           -0.2        yes          +0.0                     -0.2
pb_reorder  func   SS      setup         setup  45.9       45.6           +0.3        yes
pb_reorder  shift  FF      hold          hold   12.7       12.7           +0.0        yes
pb_reorder  shift  FF      output hold   hold   44.6       44.4           +0.1        yes          +0.0                     +0.1
pb_reorder  shift  FF      output setup  setup  5352.7     5352.9         -0.2        yes          +0.0                     -0.2
pb_reorder  shift  FF      setup         setup  5319.4     5319.3         +0.1        yes
pb_reorder  shift  SS      hold          hold   31.4       31.4           +0.0        yes
pb_reorder  shift  SS      output hold   hold   91.6       91.3           +0.2        yes          +0.0                     +0.2
pb_reorder  shift  SS      output setup  setup  5211.8     5212.0         -0.2        yes          +0.0                     -0.2
pb_reorder  shift  SS      setup         setup  5206.9     5206.9         +0.0        yes
pb_top      func   FF      hold          hold   7.9        9.9            -2.0        yes
pb_top      func   FF      output hold   hold   60.2       60.2           -0.0        yes          +0.0                     -0.0
pb_top      func   FF      output setup  setup  245.8      245.9          -0.1        yes          +0.0                     -0.1
pb_top      func   FF      recovery      setup  629.8      629.7          +0.1        yes
pb_top      func   FF      setup         setup  248.8      248.8          +0.0        yes
pb_top      func   SS      hold          hold   31.6       31.5           +0.1        yes
pb_top      func   SS      output hold   hold   135.6      135.6          +0.0        yes          +0.0                     +0.0
pb_top      func   SS      output setup  setup  126.7      125.3          +1.4        yes          +0.0                     +1.4
pb_top      func   SS      recovery      setup  358.9      358.9          +0.0        yes
pb_top      func   SS      setup         setup  51.1       52.5           -1.4        yes
pb_top      shift  FF      hold          hold   9.5        9.9            -0.4        yes
pb_top      shift  FF      output hold   hold   58.6       57.6           +1.0        yes          +0.0                     +1.0
pb_top      shift  FF      output setup  setup  4781.3     4780.3         +1.0        yes          +0.0                     +1.0
pb_top      shift  FF      recovery      setup  4740.8     4740.7         +0.0        yes
pb_top      shift  FF      setup         setup  4728.7     4729.7         -1.0        yes
pb_top      shift  SS      hold          hold   31.6       31.5           +0.1        yes
pb_top      shift  SS      output hold   hold   130.1      130.1          +0.0        yes          +0.0                     +0.0
pb_top      shift  SS      output setup  setup  4659.2     4659.1         +0.1        yes          +0.0                     +0.1
pb_top      shift  SS      recovery      setup  4469.9     4469.9         -0.0        yes
pb_top      shift  SS      setup         setup  4488.0     4487.9         +0.1        yes
==========  =====  ======  ============  =====  =========  =============  ==========  ===========  =======================  ==============

Most of the top's layout changed in this run, because the partitions'
views changed and it was rebuilt from its floorplan. In ``pb_reorder``
the repair put more of its hold buffers on output branches. On the same
repair database, the repair step alone placed 354 hold buffers with the
budgets set again and 326 without, and 11 output buffers against 4 were
then driven by a hold buffer. Its output setup at SS fell from +60.1 to
+46.7 at sign-off and its output hold at FF rose from +39.7 to +44.4. The
level's worst setup (+45.6, ``eg1_ready`` into the egress registers) is
unchanged and stays below both.

Timing against release 1.3
--------------------------

Sign-off's setup and hold of each level (the slack runs above) and flat
timing (``make flat-timing FLAT_LEVEL_DIR=build/signoff_repair/LEVEL``),
against the figures of release 1.3's record. Change is the second run's
against release 1.3:

==============================  ===========  =========  ==========  ======
Figure                          Release 1.3  First run  Second run  Change
==============================  ===========  =========  ==========  ======
``pb_group`` setup, SS          +35.9        +36.2      +36.1       +0.2
``pb_group`` hold, FF           +12.2        +12.1      +12.1       -0.1
``pb_reorder`` setup, SS        +46.9        +45.6      +45.6       -1.3
``pb_reorder`` hold, FF         +12.3        +12.7      +12.7       +0.4
``pb_top`` setup, SS            +51.6        +45.4      +52.5       +0.9
``pb_top`` hold, FF             +8.8         +9.5       +9.9        +1.1
Flat setup, SS                  +47.8        +48.7      +52.7       +4.9
Flat hold, FF                   +7.5         +9.2       +7.9        +0.4
==============================  ===========  =========  ==========  ======

``make cell-mix`` gives hold buffers of 6.35%, 2.69% and 2.46% of the
cell area on the second run (``pb_group``, ``pb_reorder``, ``pb_top``;
first run 6.31%, 2.63%, 3.79%; release 1.3: 6.04%, 2.58%, 4.40%) and SLVT
cells of 2.50%, 7.62% and 2.69% (2.52%, 7.63%, 5.90%; 2.54%, 7.63%,
5.99%), within the specification's 10% and 25%. Flat hold at FF is the
``s_axi_arvalid`` input above, which the router's timer reads 32.7 ps
short of sign-off.

In the first run the top lost 6.1 ps of setup. The change of the
post-route stages alone does not explain it: on the base build's top (its
``8_global_route.odb`` and partition views, routed through the new stages
of ``ee25302`` in a folder of their own), the final report reads +57.3 of
setup and +7.5 of hold, where the base build's own final layout, on the
new report, reads +58.9 and +6.1. As the new report reads it, which gives
every register group within 0.3 ps of sign-off, the old stages thus left
that top 2.7 ps of hold short of release 1.3 where the router's own
extraction read +8.9, and the new ones give 1.4 ps of it back for 1.6 ps
of setup. The loss comes from the partitions' new views. ``pb_reorder``'s
macro root trim, now on OpenROAD's extraction, resized three roots where
it resized two, and the registers' clock latency behind its ``clk`` pin
grew from 227.3 to 230.2 (slow) and from 152.1 to 155.0 (fast). The top's
clock tree aims its registers at ``pb_reorder``'s over both corners in
whole delay buffers, and took four more top delay buffers and two more for
each of ``u_group0`` and ``u_group1``. The top's registers then stand 17.8
after ``pb_reorder``'s at SS (base build 11.2), and the read requests,
which count from the top's registers and end in ``pb_reorder``, lose that
time. The placement and repairs before routing took different paths from
there (global route: +24.9 of setup against the base build's +53.0). The
clock aim is left as it is here, since the top's clock root is reworked
apart from this change.

Not checked
-----------

The typical corner, which sign-off also times, has no counterpart in the
flow's report. Pulse width and minimum period are not compared. The input
budgets are read as the constraints set them, with the top's ``s_axi_*``
inputs 32.6 to 55.9 ps short of sign-off in the functional mode. Why the
top's second run regained 7.1 ps of setup against the first, with the
clock aim unchanged, was not traced. No whole sign-off run, hand-off or
read-back was made on this build.
