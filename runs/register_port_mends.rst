Register port and status mends
==============================

Six faults of ``pb_top``'s register port, reset handling and status bits
were found at the ports of release 1.4 (RTL of ``934eed6``). The RTL changes
of all six are in ``5305b24`` and ``76ce6a9``, the testbench's checks in
``fb8c20e`` and ``dc33799``, and the top's layout was run again on them. The
partitions' RTL is unchanged, and their final DEFs are byte-equal to
release 1.4's.

Faults and mends
----------------

==  ===========================================  ==============================================
#   Fault on ``934eed6``                         Mend
==  ===========================================  ==============================================
1   ``rst_n`` closed the AXI readies at once,    The readies close from ``port_open_q``, a
    through the asynchronously cleared           register on ``axi_clk`` that samples the
    ``axi_clk`` synchronizer of ``rst_n``, so    ``clk`` synchronizer's output and the register
    the master and the slave could see a         block's distributed reset. The ``axi_clk``
    handshake differently                        synchronizer of ``rst_n`` is removed
2   ``rst_n`` took ``s_axi_bvalid`` and          Both valids are forced low by the AXI reset
    ``s_axi_rvalid`` low before their            only
    handshakes
3   The ``clk`` domain qualified the register    The qualifier is dropped. The requests come
    requests with the raw AXI synchronizer       from ``axi_clk`` registers, which the AXI
    output, so ``axi_rst_n`` could half-apply    reset clears at its next edge
    a write
4   HASH_ROW and HASH_KEY writes were dropped    The shadow registers take every write. The
    while commit busy was 1                      commit copies the matrix and key as its check
                                                 starts and applies the copy
5   Commit busy fell one edge before the         The outcome is given in the cycle that ends the
    outcome bit was set                          commit, so both change at one edge
6   STATUS.idle read 1 for three to four edges   A register beside the read ports flags each
    after a read was accepted                    accepted read, and a second stage in the
                                                 register block holds it until pb_reorder's busy,
                                                 registered twice, takes over
==  ===========================================  ==============================================

The first stage of the read flag sat in the register block at first, which
is placed in the south-west corner, so ``76ce6a9`` moved it beside the
north read ports. The mends add 132 flops for the commit's copy and four
for the read flags, and remove the two flops of the AXI-side ``rst_n``
synchronizer.

Note that ``port_open_q`` samples an asynchronously asserted signal
without a second stage. It has about 1 ns to settle before the master
samples the readies. A second stage would close the port one ``axi_clk``
edge later, after the register block is already in reset.

Testbench
---------

Each fault has a check in the testbench that fails on the RTL of
``934eed6`` and passes on the mended RTL. The old RTL was run with the new
testbench in a scratch copy of the project (the four changed files of
``rtl/top`` taken from ``934eed6``), ``signoff run signoff/pb_top.toml
--only design,bench``. The first failing lines:

==  ===================  =========================================================================
#   Run                  First failing line on ``934eed6``
==  ===================  =========================================================================
1   every run, monitor   ``reset_clk cycle 26: AXI output changed at 28.115 ns, neither at a
                         rising axi_clk edge (last at 28.004 ns) nor as axi_rst_n fell``
2   ``reset_clk``        ``cycle 3504: s_axi_bvalid dropped before s_axi_bready``
3   ``reset_axi``        ``register 08 reads 0000055b, expected 000004bc``
4   ``commit``           ``commit cycle 9312: register 1c reads 00000628, expected 00000425``
5   ``commit``           ``cycle 4538: STATUS 00000041 ... commit busy 0 with no outcome bit``
6   ``registers``        ``registers cycle 6298: STATUS.idle reads 1 when sampled 2 edges
                         after a read was accepted``
==  ===================  =========================================================================

The output monitor (fault 1) is on in every run from the first reset: an
AXI output may change only in the time step of a rising ``axi_clk`` edge or
of a falling ``axi_rst_n``. It relies on the zero-delay simulation that the
bench and the gate simulations use. ``reset_clk`` drops ``rst_n`` at eight
points of an AXI period while every channel is offered, and with B and R
held. ``reset_axi`` drops ``axi_rst_n`` at eight points of the ``clk`` cycle
in which a completed write acts, for HASH_KEY, HASH_ROW, INJECT and a CTRL
commit. ``commit`` writes HASH_ROW3 and HASH_KEY 0 to 16 cycles after the
strobe and reads STATUS back to back through applied, refused and singular
commits, and the reference model keeps every matrix the shadow registers
held, so that an applied mapping must be one they held whole by the end of
the drain. ``registers`` sweeps the STATUS sampling edge from 1 to 6 edges
after a read's acceptance.

Checks that described the old behaviour were changed: the pin rules take
the AXI readies low under ``rst_n`` only from the first ``axi_clk`` edge
after it falls, the held-response rules stay on through ``rst_n``, a write
accepted at the closing edge is allowed to be lost, and the commit's poll
fails on a STATUS value with busy 0 and no outcome bit. The twelve runs
take about 3.3 s together.

Fault 3 is checked without data traffic, and fault 5 shows on the old RTL
only when a poll lines up with the commit's last cycle (two of six trials
of each kind). Four hand-made mutants of the mended RTL (the commit
applying the live shadow registers, the read flag's second stage removed,
the port closed by the late reset term only, ``s_axi_bvalid`` gated by the
port again) were each caught by the new checks.

Layout of the top
-----------------

The top was laid out again on the mended RTL. The first run lost setup on
the read requests, and two more changes were needed to bring it back.

===========  ==========================================  ===========  ==========  ===================
Run          Change                                      Setup (SS)   Hold (FF)   Top registers from
                                                                                  ``pb_reorder``'s,
                                                                                  SS / FF
===========  ==========================================  ===========  ==========  ===================
release 1.4  as released                                 +51.7        +6.4        +19.8 / -1.7
mends 1      new RTL                                     +39.2        +7.7        +13.9 / -20.1
mends 2      pads followed through the read flags'       +32.1        +7.2        +13.9 / -20.1
             branch
mends 3      general hold pass leaves the read           +39.7        +7.2        +13.9 / -20.1
             requests to the SLVT pad
mends 4      return repeaters BUFx12f or BUFx16f         +48.4        +9.3        +13.6 / -10.7
mends 5      pins kept at release 1.4's places           +43.3        +8.5        +8.3 / -13.1
===========  ==========================================  ===========  ==========  ===================

Setup and hold are the flow's final report in ps (functional mode). The
worst setup path of every run is ``rd0_valid`` or ``rd1_valid`` into
``u_reorder``.

The new RTL's register tree came out faster, so the clock aim sized the two
return repeaters down to BUFx2 and BUFx3 to keep the top's registers at
``pb_reorder``'s over both corners. Those cells slow most from the fast to
the slow corner, so the top's registers stood 34 ps further behind
``pb_reorder``'s at the slow corner than at the fast one, against 21.5 ps in
release 1.4. The read requests count their budgets from the top's
registers, are padded for hold at the fast corner and pay that spread in
setup at the slow one::

  rd1_valid (in)                 2.8   0.9165
  rebuffer7334/Y (BUFx3_SL)     19.0   0.9355
  hold13832/Y (BUFx2_R)         26.9   0.9624
  hold15044/Y (BUFx2_SL)        17.4   0.9797
  u_reorder/rd1_valid                  slack +39.2 ps (sign-off, mends 1)

The route repair's pass that takes the inputs' pads off followed single
chains only, so the read flags' branch kept the RVT pad ``hold13832``.
Following the branch (mends 2) took it off, but the general hold pass then
padded ``rd1_valid`` again with an RVT buffer. With the read requests left
to the SLVT-only pad (mends 3) the pads are SLVT, and with the return
repeaters held to the two largest sizes and three SLVT delay buffers ahead
of the root making up the balance (mends 4) the spread is 24.3 ps.

The top's pins had been placed from the netlist, and the mended RTL moved
584 of them against release 1.4, the write lanes' pins on the west edge by
up to 56 um, which would change the slice's LEF for the chip. The floorplan
now places every top pin from ``flow/pb_top/pins.tcl``, which ``make
freeze-pins-top`` wrote from the routed top of release 1.4 (``934eed6``
rebuilt in an empty build, final DEF sha256 ``315c11d4a4ea3863``, the
release's). With those pins (mends 5) the write lanes' flops and the top's
clock tree came out differently. The spread is 21.4 ps, but the top's
registers lead ``pb_reorder``'s by 13.1 ps at the fast corner, so the read
requests carry more hold pad, and the flow reads 5.1 ps less setup than
in mends 4. Mends 5 is the layout signed off below.


Sign-off
--------

A whole sign-off of mends 4 in the working build of ``ff50832``
(``make -j3 THREADS=4 signoff``) gave ``SIGNOFF PASS`` at every level, with
``pb_top`` at +48.3 ps of setup and +9.2 ps of hold and flat timing at
+49.4 ps (SS) and +10.1 ps (FF). The layout of record is mends 5, commit
``2ec15ed``, which was built and signed off in a fresh clone with
``build/`` empty:

1. ``make -j3 THREADS=4 SIGNOFF_FLAGS=--record signoff`` (69 minutes, exit
   0). ``pb_group`` and ``pb_reorder`` gave ``SIGNOFF PASS`` (28 passed) and
   ``pb_top`` ``SIGNOFF PASS`` (29 passed), and ``make -k checks`` passed.
   The partitions' final DEFs are byte-equal to release 1.4's, and
   ``pb_top``'s (sha256 ``1a459ac660cde8df``) equals that of the working
   build of the same commit.
2. ``make THREADS=4 handoff`` (exit 0) and ``make THREADS=4
   handoff-readback``, which failed on ``pb_top``'s ``s_axi_*`` inputs alone,
   53.6 ps under sign-off in setup at SS and 32.2 ps in hold at FF (release
   1.4: 54.9 and 34.2 ps). ``make THREADS=4 checks-bad-inputs`` passed.
3. ``make placed-cells spare-inventory clock-table handoff-readback-table
   route-pictures doc/images/pb_top_route.png doc/images/pb_top_small.png
   scan-unscanned power-report`` wrote the tables and pictures committed
   with this record, and ``runs/signoff.csv`` is that run's record.

No release run (``--release``) was made.

==============================  =================  =================
Figure                          Release 1.4        ``2ec15ed``
==============================  =================  =================
``pb_top`` setup / hold         +52.0 / +7.1 ps    +42.8 / +9.8 ps
Flat setup (SS) / hold (FF)     +8.3 / +6.4 ps     +40.6 / +8.5 ps
Flow against sign-off           51 of 52 groups    52 of 52 groups
Slice power                     254.38 mW          254.16 mW
``pb_top`` static drop          0.82%              0.81%
``pb_top`` hold buffers / SLVT  3.69% / 2.26%      2.67% / 3.18%
``clk`` spread, SS / FF         74.3 / 62.3 ps     72.9 / 62.3 ps
Return hold (FF), worst         +73.8 ps           +77.7 ps
Unscanned flops of the top      8 of 4,457         6 of 4,588
``pb_top`` cells at synthesis   13,684             14,229
Top pins moved against 1.4      \-                 none of 1,351
==============================  =================  =================

The partitions' figures equal release 1.4's. ``pb_top``'s worst setup is
``rd0_valid`` into ``u_reorder``::

  42.8 u_reorder/rd0_valid <- rd0_valid
  48.8 u_reorder/rd1_valid <- rd1_valid
  62.4 u_reorder/rd1_addr[5] <- rd1_addr[5]

It stands 9.2 ps below release 1.4, which is the top's largest loss here.
With the pins placed from the netlist (mends 4) sign-off read +48.3 ps,
and the 5.5 ps between the two is the price of keeping the slice's pins.
Flat setup at the slow corner is +40.6 ps where release 1.4 read +8.3 ps,
because the route repair no longer pads the ``axi_phase`` port.

Not run: the typical corner, pulse width and minimum period in the
correlation, and any gate simulation with cell delays.
