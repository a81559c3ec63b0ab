Release 1.3
===========

Release 1.3 is commit ``9a55072``. It adds the ECC summary bits STATUS[5]
and STATUS[6] as a metal-only ECO on release 1.2's routed ``pb_top``
(run record ECO of the ECC summary bits). The partitions and the top's
base layers are release 1.2's. The frozen design keeps release 1.2's RTL,
testbench and scripts, and ``eco/status_seen.patch`` carries the change to
the RTL, the reference model and the testbench, applied by make to a copy
in ``build/eco``.

The release run was made in a fresh clone of ``9a55072`` with ``build/``
empty, in these steps:

1. ``make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff`` (69 minutes,
   exit 0). Every level was built from nothing, the base and then the ECO.
   ``pb_group`` and ``pb_reorder`` gave ``SIGNOFF PASS`` (28 passed) and
   ``pb_top`` ``SIGNOFF PASS`` (30 passed), and the own checks that the
   target runs after them (``make -k checks``) passed.
2. ``make THREADS=4 handoff``, ``make THREADS=4 handoff-readback`` and
   ``make checks-bad-readback checks-bad-eco-base checks-bad-eco-lef
   checks-bad-eco-compare`` passed. ``make eco-compare`` failed, as under
   Slack below.
3. ``make placed-cells spare-inventory clock-table handoff-readback-table
   doc/images/pb_top_eco.png scan-unscanned power-report`` wrote the tables
   and the picture. Each written file equals the one committed with the
   record.
4. ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``
   for ``pb_group``, ``pb_reorder`` and ``pb_top``, one after another.

A first release run, of the same steps in another clone, found two faults
that ``f96fb96`` and ``9a55072`` mend: the splice left ``_04234_`` and
``clknet_leaf_22_clk`` with partial parasitics, because their branches ran
along the whole tapped segment and the net held it twice, and the LEF check
stopped the hand-off, because the ECO's LEF lists the supply pins first. Its
build was lost with its machine before the top's release run ended, so the
release was run again from an empty folder at ``9a55072``. The ECO DEFs of
the two runs are byte-equal.

Base and ECO
------------

=================================  ==================================================================
DEF                                sha256
=================================  ==================================================================
8934a62, built apart, ``pb_top``   ``12bd1ed6ad0ab7be4c401c9f47d770253b627a5eafcdf8df8c88ac230cecbae5``
Release 1.2 record, ``pb_top``     ``12bd1ed6ad0ab7be4c401c9f47d770253b627a5eafcdf8df8c88ac230cecbae5``
This build, base ``pb_top``        ``12bd1ed6ad0ab7be4c401c9f47d770253b627a5eafcdf8df8c88ac230cecbae5``
This build, ECO                    ``7d7880662bbdbd410081f87ee1cd62935e387c1f24f3840e1975e729c06206d9``
=================================  ==================================================================

Commit ``8934a62`` was built once more in a clone of its own with an empty
build folder (``make -j2 THREADS=4 build/pb_top/final.def``, 6 minutes,
beside step 1), and its
partitions' DEFs also equal this build's (``dc3ba9da...`` for ``pb_group``,
``904b0496...`` for ``pb_reorder``). ``eco/base.sha256`` holds the top's
digest, and the ECO stage stops on any other base.

The frozen check of ``pb_top``'s sign-off:

=====================  =======
Figure                 Value
=====================  =======
cells_added            0
cells_removed          0
cells_resized          0
cells_moved            0
nets_rerouted          83
=====================  =======

It held the base layers, pins, pin order, outline, ports and every layer
from V3 to Pad unchanged (19 of 19 items).

Verdicts
--------

==========  ==============================================  ==========================
Level       ``make signoff``                                ``--release``
==========  ==============================================  ==========================
pb_group    SIGNOFF PASS, 28 passed                         SIGNOFF PASS, 29 passed
pb_reorder  SIGNOFF PASS, 28 passed                         SIGNOFF PASS, 29 passed
pb_top      SIGNOFF PASS, 30 passed                         SIGNOFF PASS, 31 passed
==========  ==============================================  ==========================

The check lines and verdicts of the release runs stand in
``release_1.3_signoff.txt``. ``frozen`` is judged at ``pb_top`` and has
nothing to judge at the partitions.

Slack
-----

==========  ===========  ===========  ===========  ===========
Level       Setup 1.2    Setup 1.3    Hold 1.2     Hold 1.3
==========  ===========  ===========  ===========  ===========
pb_group    +35.9        +35.9        +12.2        +12.2
pb_reorder  +46.9        +46.9        +12.3        +12.3
pb_top      +54.0        +51.6        +8.9         +8.8
==========  ===========  ===========  ===========  ===========

The paths through the change keep +54.2 ps (``read_data[5]``) and
+56.0 ps (``read_data[6]``) of setup at SS, and the summary flops +112.6
and +95.1 ps; at FF they keep at least +59.2 ps of hold (the summary flops
+81.4 and +135.4 ps). No hold buffer was needed. Flat timing of the slice
gives setup +47.8 ps at SS and hold +7.5 ps at FF (release 1.2: +47.4 and
+7.5 ps).

Outside the change, against release 1.2 (``make eco-compare``, 140
groups): the four groups of input ports in the functional mode lose 2.3 to
2.4 ps of setup at SS (``wr*`` 81.9 to 79.5, ``rd*`` 54.0 to 51.6,
``eg*`` 63.8 to 61.5, ``scan_*`` 155.9 to 153.5 ps), every group of output
ports gains 2.3 to 2.4 ps, and no other group loses more than 0.6 ps. The
check fails on the four input groups, so the target of at most 2 ps is
missed. Sign-off budgets the ports from the register whose clock arrival is
nearest the mean, and after the ECO it took
``g_spine[3].u_spine.wr1_data[139]`` in place of
``g_lane[1].u_lane.entry_valid[0]``: their mid arrivals are 0.002 ps apart,
their late arrivals 2.4 ps. No path changed.

Clock
-----

=======================  =============  ===============  =============  ===============
Figure                   Release 1.2    Release 1.3      Limit          Target
=======================  =============  ===============  =============  ===============
``clk`` latest, SS       493.8 ps       493.8 ps         595 ps         within 2 ps
``axi_clk`` latest, SS   479.9 ps       480.1 ps         714 ps
``clk`` spread, SS       75.8 ps        75.8 ps          100 ps         within 2 ps
``clk`` spread, FF       60.6 ps        60.6 ps          100 ps         within 2 ps
Top registers            4,373 sinks    4,375 sinks
=======================  =============  ===============  =============  ===============

The two new sinks hang on ``clknet_leaf_22_clk`` and arrive at 431.2 ps
(SS) and 271.6 ps (FF), against 430.0 to 431.4 ps and 270.4 to 271.8 ps
at the leaf's 49 other sinks, a skew of at most 1.2 ps. The register
block's sinks span 425.1 to 458.2 ps at SS.

Power and drop
--------------

==========  ===========  ===========  ============
Level       Release 1.2  Release 1.3  Static drop
==========  ===========  ===========  ============
pb_group    35.53 mW     35.53 mW     0.35%
pb_reorder  94.03 mW     94.03 mW     0.26%
pb_top own  17.95 mW     17.96 mW     0.82%
Slice       254.08 mW    254.09 mW
==========  ===========  ===========  ============

The slice draws 0.004% more than release 1.2, within the 0.5% of the
change's target, and the top's drop stays under 0.84%.

Own checks
----------

=====================  ============================================================  =======
Check                  Result                                                        Verdict
=====================  ============================================================  =======
Scan shift             all 4, 5 and 26 chains, and the slice's 26 chains linked      pass
Unscanned flops        10 of the top's 4,457 functional flops, the two summary       reported
                       flops and eight reset synchronizer flops
Reset, four-state      patched RTL, no control output unknown in 94 cycles           pass
Utilization            56.3% and 56.3%                                               pass
Cell mix               SLVT 2.54%, 7.63%, 5.99%; hold buffers 6.04%, 2.58%, 4.40%    pass
Flat timing, SS        setup +47.8 ps, hold +30.9 ps                                 pass
Flat timing, FF        setup +207.4 ps, hold +7.5 ps                                 pass
Clock insertion, skew  493.8 and 480.1 ps latest, ``clk`` spread 75.8 and 60.6 ps    pass
Return hold (DR-8)     at least 74.3 ps at FF                                        pass
Spare inventory        34 spares in use, the rest tied and dont_touch, reach 23.5    pass
Read-back              every level at most 1.2 ps over its reference                 pass
LEF against the base   1,351 pins and the blockages equal                            pass
Slack against 1.2      input port groups lose 2.3 to 2.4 ps                          fail
=====================  ============================================================  =======

Spare inventory
---------------

The top uses 34 of its 236 spares. Left per kind: 65 of 77 ``BUFx3``, 41
of 43 flops, 41 of 44 inverters, 11 of 15 NAND2, 10 of 14 NOR2, 12 of 14
OAI21, 8 of 14 AOI22 and 14 of 15 XOR2, 202 in all. The reach, measured to the spares left, is still 23.5 um over the spine
and the west column. ``doc/spare_cells.rst`` lists each spare in use with
its cluster and the net it drives.

Views
-----

``pb_top``'s netlist, SPEF, timing views, constraints and GDS were written
from the ECO database; its LEF equals the base's pin for pin. Every level
reads back at most 1.2 ps over its reference (``pb_top``'s ``s_axi_*``
inputs, hold, shift mode, slow corner; ``pb_group`` and ``pb_reorder`` 0.7
and 0.8 ps). The top's input groups read 2.4 ps less in their views and at
sign-off than in release 1.2, for the reason given under Slack, and its
output groups' flat references moved by up to 19 ps with the same change
of register.

What failed or went unchecked
-----------------------------

- The slack target outside the change is missed by up to 0.4 ps on the four
  input port groups, as above.
- Setting a summary bit while its counter is saturated is not tested.
