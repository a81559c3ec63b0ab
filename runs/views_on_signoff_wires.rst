Views on sign-off's wires
=========================

This record traces the optimism that the read-back of release 1.2's first
run (commit ``7aab3d9``, run record Release 1.2, section First run) found in
the views of ``pb_reorder`` and ``pb_top``, and the three commits that
closed it. Every figure is in ps and comes from the runs named beside it.

Port by port at the slow corner
-------------------------------

The read-back compares port groups. Port by port on the first run's
``pb_reorder`` (its views against its sign-off run, worst hold of each
input), the differences went both ways: ``hash_row[4]`` read 102.7 in the
view against 84.1 at sign-off (18.6 more), ``hash_key`` 16.6 more, and
``g0_rq_credit`` 73.7 against 89.0 (15.3 less). A scatter of that size
points at the wires and cells of single paths, not at a derate or at the
clock, which would move every port alike.

The two paths were timed again in the router's session, on the level's
netlist and constraints:

=====================================  ==============  ============  ============  ========
Path, hold at SS                       Router's wires  Sign-off's    Sign-off's    Sign-off
                                                       wires         wires, each
                                                                     input alone
=====================================  ==============  ============  ============  ========
``g0_rq_credit`` to ``credit[1]``      73.2            75.0          88.8          89.0
``hash_row[4]`` to ``u_hash.row[4]``   91.8            84.0          84.0          84.1
=====================================  ==============  ============  ============  ========

Two causes stand out, each recorded with its figures in
``tools/logs/timing_against_signoff.txt``:

- The router's extraction of the final DEF reads 5 to 7% more wire
  capacitance than sign-off's on the same rules and via resistances
  (``hash_row[4]``: 19.21 fF against 17.97 fF). Every extraction version
  that the router offers gave the same 19.01 fF.
- The router's timer takes the inputs of a gate that carry one signal as
  switching together and shortens their early delay; sign-off's timer does
  not. On ``_32277_`` (AO32x1) that took 5.5 ps off the early delay of
  ``g0_rq_credit``'s path.

With sign-off's extraction and each input timed alone, the router's
session reads the level's worst hold at SS as 30.68 ps, against sign-off's
30.67 ps.

Commit ``f7bedbe`` puts the extraction of every routed level into the
extractor that sign-off runs, reading the final DEF, and a timing setting
into ``tools/timing.tcl``. Commit ``b5ab5ac`` writes every view on that
extraction with that setting, and the read-back and flat timing with it.
The read-back also takes the register that sign-off counts each budget
from at each corner, from sign-off's own record, and times each partition
port on its netlist, since sign-off keeps the worst path of each endpoint
only and names no path from ``rd_hold``.

Port wires
----------

On views written so, the ungrouped inputs of ``pb_reorder`` still read up
to 11.7 ps more hold than the level's own timing (``hash_key``). Those ports
ran 20 to 22 fF of wire to their first cell. A Liberty pin has one
capacitance, so the view carries that wire as a lumped load, and a driver
outside reads it faster than on the real wire: 49.5 ps for ``BUFx2`` into
the lumped 18.8 fF of ``hash_row[4]``, against 60.0 ps in sign-off into the
wire. Commit ``eb37a34`` keeps each partition port's buffer, and commit
``8934a62`` moves each input's sole buffer beside its pin after the routed
repair of every level (71 in ``pb_reorder``, 5 in ``pb_group``, 600 in
``pb_top``), so that no input's first load stands more than 5 um from its
pin.

The same commit lowers the ``rd*`` hold pad of the top's route stage from
13 to 8 ps, since with the views on sign-off's wires 13 ps had left 14.0 ps
of hold at sign-off, where 7.4 ps is the aim.

Runs on the integration build
-----------------------------

Each step was judged by ``signoff run ... --only slack`` on the rebuilt
levels, flat timing and the read-back of the rebuilt views.

===============  ==========  ==========  ==========  ===========  =================================
Run              pb_group    pb_reorder  pb_top      Flat, SS/FF  Read-back, worst over reference
===============  ==========  ==========  ==========  ===========  =================================
views 1          +35.7/12.1  +46.8/12.3  +36.9/10.0  +32.7/+7.6   ``pb_top`` ``scan_*`` hold 3.4
views 2          +35.9/12.2  +46.9/12.3  +51.6/9.2   \-           ``pb_top`` ``wr*`` hold 2.4
views 3          +35.9/12.2  +46.9/12.3  +54.0/8.9   +47.4/+7.5   1.2 (pass at every level)
===============  ==========  ==========  ==========  ===========  =================================

Levels give sign-off setup at SS and hold at the worst corner; flat gives
setup at SS and hold at FF. Views 1 is commit ``eb37a34``; views 2 is
``8934a62`` with the top still routed by ``eb37a34``'s top route script;
views 3 is ``8934a62``. In views 3 the partitions' route stage ran again
when the pin step moved into a file of its own, and gave the router's
figures and moved counts of views 2, so their sign-off and read-back were
not run again and the partition figures of views 3 are those of views 2. In views 3
``pb_top``'s worst setup is ``rd1_valid`` (+54.0), its worst outside the
read requests ``eg1_ready`` (+63.8), and ``rd*`` hold at FF +13.6.

The router's own final figures for these runs stand in ``README.rst`` of
this folder.
