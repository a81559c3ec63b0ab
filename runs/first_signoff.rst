First whole sign-off of every level
===================================

This record covers the runs that took the committed scripts of every level
to a whole sign-off run: the top's sixteenth to nineteenth routes, three
more routes of ``pb_reorder`` and the whole runs of both partitions. Each
fault below was found by the sign-off command or the router's report, and
each fix went into the scripts or constraints before the next run.

Stale partition views
---------------------

The fifteenth route of the top read ``pb_reorder``'s timing views from a
layout 40 minutes older than the partition's final database, because the
views were not rebuilt after the last partition run. With views written
again from the final databases, one corner a session, the sixteenth route
reached -62.1 ps of slow setup in the router's report instead of -89.2 ps.
Its worst paths ran from ``pb_reorder`` to the top's ``scan_out[19]`` and
``scan_out[20]``, and the last whole run of the top had failed electrical
on the same pins::

   fail slew/func/SS: 6 pins over; worst wire12590/A 0.5383 ns (at most 0.32),
        u_reorder/scan_out[3] 0.5382 ns (at most 0.32)

Three of ``pb_reorder``'s five chains ended 120 to 180 um from their
``scan_out`` pins, all of which lie low on the west edge. Its timing view
lumps the wire behind an output onto the driver, so the view gave 0.40 ns
of slew at its smallest load. The stitch script now spreads repeaters from
a chain end that lies 60 um or more from its pin up to the pin, and the
rebuilt view gives 10 to 11 ps. ``pb_group``'s chains end within 43 um of
their pins, and its stitched database came out unchanged.

Routed setup repair
-------------------

The repeaters' wires share the strip of rows west of the regfile columns
with the hash inputs, and one of them, ``hash_row[3]`` to
``u_hash.row[3]``, lost 80 ps from global to detailed routing (slow WNS
+11.6 ps at global route, -46.4 ps after). The route stage now repairs
setup on the extracted wires before the hold repair and routes the new
cells incrementally.

A whole run of the rebuilt ``pb_reorder`` then failed electrical on
eleven pins of its ``scan_en`` tree (0.330 ns against 0.32 ns). The
functional constraints hold ``scan_en`` low by case analysis, so the
router saw no slew on that tree. The route stage repairs slew with a 10%
margin with ``scan_en`` freed for that step. ``pb_group``'s routed
database came out unchanged by both steps.

Clock offsets at the ports
--------------------------

The groups' clocks are aimed at ``pb_reorder``'s return buffers, which lead
its own registers, so ``pb_reorder``'s registers end 40 to 60 ps ahead of
the top's at the slow corner and ``u_group3``'s up to 56 ps ahead. Two
port paths failed sign-off of the top for that reason, each in an
``--only slack,electrical`` run:

==========================================  ============  ==============================
Path                                        Slack         Fix
==========================================  ============  ==============================
``eg1_ready`` to ``u_reorder``              -24.6 ps      egress ready budget of
                                                          ``pb_reorder`` from 450 to
                                                          500 ps
``scan_in[13]`` to ``u_group3`` (func)      -19.7 ps      functional ``scan_in`` budget
                                                          of the top from 445 to 300 ps
==========================================  ============  ==============================

The router's report is up to 35 ps more pessimistic than sign-off here,
because the constraints place the budgets at one register near the mean
arrival, which lay at 487 ps against a mean of 452 ps.

Grid widths
-----------

The last whole run of the top failed two width rules that stock blocks
never break. The M5 to M8 via stacks of the top's grid left M6 pads
1.536 um tall at 1,863 strap crossings, over the 0.64 um maximum width of
M6 (601 markers). Six rows of cuts at 0.098 um make them 0.544 um. The
other rule, M4.W.3 (126 markers), fires on the 0.096 um tall M4 pads of
``pb_reorder``'s grid vias onto the regfiles' supply pins. In the
partition's own run the regfiles' pins are drawn and enclose them, and
drc passes. At the top the command draws the pins of the top's own macros
only, so the pads are judged alone. That item stands in
``signoff/pending`` as a tool row. The clock feed rule of the top, which
doubled the wire width, now doubles spacing only, because twice the
minimum width is an even multiple that the kit forbids.

Runs
----

=========================  ==========  ==========  ==========  ==========
Run                        Slow WNS    Slow TNS    Fast hold   Source
=========================  ==========  ==========  ==========  ==========
Top, fifteenth route       -89.2 ps    -197.6 ps   +6.8 ps     router
Top, sixteenth route       -62.1 ps    -99.7 ps    +7.9 ps     router
``pb_reorder``, third      -46.4 ps    -56.2 ps    +10.5 ps    router
``pb_reorder``, fourth     +9.7 ps     0           +10.5 ps    router
Top, seventeenth route     -24.6 ps    \-          +9.0 ps     sign-off
``pb_reorder``, fifth      +32.1 ps    0           +11.8 ps    router
Top, eighteenth route      -19.7 ps    \-          +9.5 ps     sign-off
``pb_reorder``, sixth      +32.2 ps    0           +11.8 ps    router
Top, nineteenth route      -7.2 ps     -29.9 ps    +7.3 ps     router
Top, nineteenth route      +1.8 ps     \-          +9.4 ps     sign-off
=========================  ==========  ==========  ==========  ==========

Whole runs
----------

With the views rebuilt from the sixth ``pb_reorder`` and the fourth
``pb_group``, each level had one whole run, partitions first, on the
layouts that the scripts of commit ``12c9589`` build. Their last lines::

   SIGNOFF PASS pb_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pb_reorder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL pb_top (not signed off): 26 passed; failed: ir, electrical; open: drc;
                not applicable: frozen, antenna, rebuilt, faults, record

The first ``pb_reorder`` run of this layout stopped at the run record,
which had no row for the level. It was run again with ``--record``. The
top's three misses::

   fail drop/VDD: 1.5771 % (at most 1.4), 11 mV at u_group1 (345.195, 192.679)
   fail drop/VSS: 1.4899 % (at most 1.4), 10.4 mV at u_reorder (445.392, 119.043)
   fail slew/func/SS: 1 pins over; worst g_spine[3].u_spine.u_clock_gate0.u_cell/SE 0.342 ns (at most 0.32)
   fail rule/M4.W.3: 126 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The drop rose from 0.48% in the top's previous whole run, which found no
whole run of the partitions and so left their power out, to 1.58%, now
that their runs give 4 x 45.0 mW and 160.8 mW. It peaks where that power
enters the partitions' M6 supply pins from the top's M7 joins. The grid
over the partitions was not reworked in this series. The slew miss lies
on the top's ``scan_en`` tree, hidden from the router by the functional
case analysis, as in ``pb_reorder``. The same repair at the top cleared it
in a trial route but cost 177 ps of setup on the functional path from
``u_reorder`` to ``scan_out[18]``, so it was not kept. Both stand in
``signoff/pending``, with the drc tool row.

Flat timing and own checks
--------------------------

Flat timing read the three levels' final netlists and the whole runs'
parasitics, one corner a session:

=====================================  ==========  ==========
Paths                                  Slow        Fast
=====================================  ==========  ==========
Setup, all paths                       +5.9 ps     +196.7 ps
Hold, all paths                        +29.4 ps    +7.5 ps
Setup, group returns to ``u_reorder``  +120.7 ps   +454.3 ps
Hold, group returns to ``u_reorder``   +199.3 ps   +86.1 ps
=====================================  ==========  ==========

The scan shift simulation passed every chain of every level and of the
slice, the four-state reset simulation found no unknown control output,
and utilization (56.3% and 56.2%) and cell mix (hold buffers 6.2%, 3.7%,
5.5% of area, SLVT 2.0%, 6.3%, 4.7% of cells) passed. The clock insertion
check failed 16 pairwise skews of up to 177.6 ps, but its latencies inside
the partitions read 45 to 114 ps below those of the sign-off command and
the views, so its figures are not used and the fault is listed as open.
Each of these checks failed once on its bad input (``make
checks-bad-inputs``) after the flat check was split by corner.

RTL freeze
----------

No RTL or macro model changed in this series. The RTL is frozen at commit
``2b86a4f``, the last change to ``rtl/`` and ``models/``.
