Timing views against the timing they stand for
===============================================

The read-back of release 1.1 found the ``pb_top`` views reading more hold
than sign-off on the inputs (``rd*`` 18.2 against 3.0 ps, ``eg*`` 26.2
against 11.0, ``wr*`` 31.6 against 21.4, ``scan_*`` 32.6 against 26.1), and
sign-off's hold on ``rd*`` had fallen from +7.4 ps (release 1.0) to
+3.0 ps. These runs trace both, start from the release 1.1 build, and
rebuild only the route and finish stages of ``pb_top``.

Derates in the models
---------------------

The model writer keeps the derates of the session in every check arc and
leaves them out of every delay arc. ``pb_reorder``'s fast model, written
from release 1.1's database once with the functional constraints and once
with their ``set_timing_derate`` lines removed, differs in all 4,988 setup,
hold, period and pulse width tables and in none of its 2,972 clock to output
and clock tree tables. The check arcs equal the session's own derated timing
at zero slew, for example on ``rd0_valid``::

    hold, port falling    113.52 ps in the model, 113.53 ps in the session
    setup, port falling   -28.83 ps in the model, -28.83 ps in the session
    hold, port rising     106.46 ps in the model, 94.01 ps without the derates

The global derates are therefore not dropped from the checks, and no
lib-cell form of them is needed. At the top, the constraints' global
``-cell_delay`` derate applies to a partition's delay arcs, which carry
none, and not to its check arcs, which would take ``-cell_check``. Each arc
is thus derated once. Sign-off's ``library hold time`` on
``u_reorder/rd0_valid`` (114.45 ps) equals the model's table at the pin's
slews, with no second derate.

The read-back context
---------------------

Two differences were in the read-back, not in the models. It took the
driving cell off the clock port, so the clock reached the cell with no
slew and 7 ps earlier than in sign-off. It also counted every budget from
the register that the hand-off constraints name, which the writer finds at
the slow corner, while sign-off finds the register nearest the mean at each
corner (``u_reset_sync_egress.reset_out_n`` at 247.6 ps against
``g_spine[0].u_spine.wr1_data[121]`` at 251.5 ps, fast). The read-back now
keeps the driving cell, finds the register nearest the mean at each corner
and derates the cell's delay arcs with the global derates of the level's
constraints.

With that, no group of the partitions reads more than 2.3 ps over its own
sign-off. The top's views still read up to 9 ps more input
hold than flat timing and sign-off. Part of it is the register that the
read-back finds nearest the mean (``g_lane[0].u_lane.slot[234]``, early
248.9 ps, where sign-off takes ``g_spine[0].u_spine.wr1_data[121]`` at
251.5 ps). The rest lies in the model's hold arcs, which read 7.7 ps less
than sign-off on ``rd0_addr[8]``. The top's model is written on the
hand-off's extraction, whose feed nets carry about 5% less capacitance than
sign-off's, and every stage of the ``pb_reorder`` feed is 1 to 3.5 ps faster
there. This was not traced further.

Hold on the read requests
-------------------------

Flat timing counts each budget from the mean over every register of the
slice, and sign-off, which sees the partitions as cells, from the mean over
the top's own registers. At the fast corner the first sits 8.9 ps later
(release 1.1: ``g_spine[3].u_spine.wr0_data[209]`` at 260.5 ps early, against
251.6 ps), so flat timing reads about 9 ps more hold on every input. Moved
to the register that the read-back takes, flat timing reads 1.3 ps on
``rd*`` for release 1.1, where sign-off reads 3.0 ps. Worst hold paths, fast
corner, in ps:

=============  ===========  =========  =============  ==========  ===========  =====
Port, release  Reference    Top data   ``u_reorder``  Arc in      Arc inside,  Slack
               (early)      path       clock pin      the view    flat         view
=============  ===========  =========  =============  ==========  ===========  =====
rd0_valid 1.0  252.1        20.6       136.7          111.3       116.1        16.7
rd1_valid 1.0  252.1        20.4       136.7          120.1       125.1        7.7
rd0_valid 1.1  251.6        12.7       138.7          114.5       113.5        3.1
rd1_valid 1.1  251.6        12.4       138.7          113.9       112.9        3.4
=============  ===========  =========  =============  ==========  ===========  =====

The arc inside is derived from the flat slack, with the flat register moved
to the views' one. The flat figures are 18.5 and 9.4 ps (1.0) and 12.9 and 13.2 ps (1.1). In
release 1.0 the view's arc read about 5 ps less than the flat path inside
``pb_reorder`` (view optimistic), and in release 1.1 about 1 ps more. Hold
fell by 4.3 ps on ``rd1_valid`` because the top's data path from the port to
``u_reorder`` became 8.0 ps shorter and its clock pin 2.0 ps later, against
6.2 ps less in the view's arc. The top's flow loads both corners and finds another register nearest the mean,
from which it read 8.2 ps on ``rd0_valid`` where sign-off reads 3.0 ps, so
its hold repair at a 1 ps margin left the paths alone.

The route stage now lowers the early budget of ``rd*`` by 13 ps for one
hold repair of its own after the usual one (a first run with 7 ps padded
nothing). ``rd0_valid`` and ``rd1_valid`` also carry the level's worst setup,
and each buffer on their port path costs setup at the slow corner. With the
repair free to choose, it added 3 ``BUFx2_ASAP7_75t_R``, which give 12 ps at
the fast corner and 30 ps at the slow one: sign-off read +34.7 ps of setup
and +8.9 ps of hold (run ``build/signoff_views12/pb_top_rvt_pad``). With
only SLVT buffers allowed for this repair it added 6 of them, and sign-off
reads +46.4 ps and +9.8 ps, with +11.1 ps on ``rd*``. This is the build
that the patch makes.

Results
-------

Sign-off is ``signoff run signoff/pb_top.toml --only timing --out
build/signoff_views12/pb_top`` (``SIGNOFF PARTIAL``, the 8 checks that it
ran passed), flat timing is ``make flat-timing
FLAT_LEVEL_DIR=build/signoff_views12/LEVEL`` with the partitions' release
1.1 sign-off folders linked there, and the read-back is ``make
handoff-readback READBACK_SIGNOFF=build/signoff_views12`` after ``make
handoff``. The release 1.1 views were read back by the same scripts from
the release build's hand-off folder. The partitions were not rebuilt, so
their figures are release 1.1's. The route stage reports +38.8 ps of setup
and +10.4 ps of hold with 29,539 cells.

=================================  ===========  ===========
Figure, ps                         Release 1.1  This build
=================================  ===========  ===========
``pb_top`` setup, sign-off, SS     +64.4        +46.4
``pb_top`` hold, sign-off, FF      +3.0         +9.8
``rd*`` hold, sign-off, FF         +3.0         +11.1
``rd*`` hold, flat, FF             +12.9        +21.0
``rd*`` setup, flat, SS            +51.7        +33.6
Flat setup, SS, all paths          +49.7        +33.6
Flat hold, FF, all paths           +8.5         +8.5
``pb_group`` setup, SS             +33.3        +33.3
Hold buffers, SLVT (``pb_top``)    2.5%, 3.8%   2.5%, 3.8%
=================================  ===========  ===========

Read-back of the views (``make handoff-readback``), fast corner hold in ps:
the view, flat timing moved to the views' register, and sign-off.

==================  =====================  =====================
Group               Release 1.1 views      This build's views
==================  =====================  =====================
``rd*`` inputs      8.6, 1.3, 3.0          16.8, 9.4, 11.1
``wr*`` inputs      23.2, 18.7, 21.4       23.2, 18.7, 21.4
``eg*`` inputs      16.6, 9.9, 11.0        16.6, 9.9, 11.0
``s_axi_*`` inputs  11.5, 6.6, 39.9        11.5, 6.6, 39.9
==================  =====================  =====================

What failed or went unchecked
-----------------------------

- ``pb_top``'s setup falls by 18.0 ps, against the 5 ps that a change may
  cost. Hold on ``rd*`` and setup on the same two ports can't both hold
  their marks with a buffer on the port path.
- ``make handoff-readback`` fails. ``pb_group`` passes. ``pb_reorder``
  reads 2.3 ps more hold than its sign-off on ``g*_rt_*`` and ``rd_hold`` at
  the slow corner, where the read-back finds another register nearest the
  mean than sign-off does. ``pb_top`` reads up to 9.1 ps more input hold and
  up to 15.2 ps more output setup (``scan_*``) than flat timing, for the
  causes above, which were not fixed.
- ``make checks-bad-readback`` passed, the new optimistic ``rd*`` input
  among its four.
- Flat timing covers the functional mode at the slow and fast corners
  only. The shift mode and the typical corner of ``pb_top`` are held
  against sign-off.
- No whole sign-off of ``pb_top`` was run, only its timing checks.
