Second routes of the partitions
===============================

The first whole sign-off runs left ``pb_reorder`` unroutable at the east
edge of its regfile columns and both partitions over their share of the
static voltage drop. Both were taken again from synthesis to GDS with a new
floorplan of ``pb_reorder``, a power grid designed from the drop map of
each level, a buffer at every port and the flow faults below mended. The
outlines and all 2,931 signal pins are those of the first routes, on which
the top is floorplanned. Both partitions now route with no violation, and
both whole sign-off runs pass.

Return buffer floorplan
-----------------------

The first floorplan turned the regfile pins east into the 3 um channels
between the columns. The strip east of the last column then took that
column's 211 pins, its 71 returns coming down from M6 and the read wires of
the two other columns coming down to the logic. The router stopped there
with 305 violations between x = 28 and 45 um, and the return inputs, left
bare so as not to cross the columns twice, failed the port buffer check::

   Metal Spacing/M6: _04874_ and g0_rt_data[251] at 32.340 150.672 um
   fail shorts: 67 shorts: _04700_ to g0_rq_addr[5] to net4372, g0_rq_addr[6] to net5964, ...
   fail port_buffers: 1100 ports meet logic with no buffer or pad between: g0_rt_addr[0], ...
   fail setup/func/SS: -0.11471 ns (at least 0), g0_rt_slot[3] to ...g_word[2].u_rf.u_regfile/waddr_in[3]

The regfiles now face west, where the 1,150 return wires arrive, so that
each return meets its write pins first and only the read side crosses the
columns toward the head selection and egress logic. A strip of rows west of
the first column holds the port buffers of the returns, about 80 um2 over
the 164 um of return pins. Each channel between columns has rows for the
clock leaves of the column east of it, a BUFx12f and two end caps. The
column pitch is therefore the smallest whole number of strap pitches that
holds a macro, two halos and 1.2 um of rows, 5 x 2.7 = 13.5 um, and each
channel is centred on a strap pair so that its short rows have a strap of
their own:

=========================  =============  =============
Item                       First route    Second route
=========================  =============  =============
Pins of the regfiles       east           west
First column at            1.5 um         5.67 um
Column pitch               11.36 um       13.5 um
Rows between columns       none           2.14 um
Rows east of the columns   18.6 um        10.2 um
=========================  =============  =============

The router now finishes ``pb_reorder`` in 40 s with no violation, against
12 minutes and 281 violations before. Every port, the 1,100 return inputs
included, has a buffer. The slot inputs, which fan out to five regfiles and
the slot logic, no longer limit setup, where ``g0_rt_slot[3]`` had missed by
115 ps. The worst setup path now runs from ``eg1_ready`` into the egress
lane, with 48 ps to spare.

The pins of both partitions are read back from a list written from the
first routed layouts, so that the top's routing on those abstracts stays
valid. The floorplan stops when a pin on M5 lies within two tracks of a
strap that the grid will draw.

Power grid
----------

The drop was analysed at the voltage drop check's power, which charges each
regfile 7.2 mW (6.1 mW of its Liberty's internal power and the 1 mW of the
specification's estimate), 10.3 mA at 0.7 V. The twenty regfiles draw
144 of the 159 mW of ``pb_reorder``. The solver draws a macro's current at
the middle of its 18 VDD stripes on M4. The first grid crossed each regfile
with one 0.12 um M5 strap of each net, 0.9 um from that middle. Setting one
layer's resistance to zero at a time split the 10.8 mV at the worst regfile
into 3.6 mV on M5, 3.3 mV in the V4 cuts, 2.7 mV along the M4 stripes and
1.4 mV in V5. The limit is 0.6% of 0.7 V, 4.2 mV.

Each regfile now carries its own strap pair on M5, 0.216 um wide and
centred on the macro, which takes the kit's single-bar V4 cuts and leaves
0.14 um of stripe to the middle. That strap carries the whole macro current
to the M6 straps, about 0.37 mA per um of its length at 2.14 ohm per um, so
its drop grows with the square of the M6 pitch, 2.9 mV at 5.4 um and
0.7 mV at 2.7 um. The M6 pitch of ``pb_reorder`` is therefore 2.7 um.

The standard cells drew far less, but the worst cell drops sat at the ends
of short rows beside the macros, where a clock buffer of 35 to 51 uA stood
3.5 to 4.9 um from its first strap on rails of 28 ohm per um (M1 and M2,
0.018 um each). That gave 12.7 mV on VSS in ``pb_reorder`` and the 0.66% of
``pb_group``. With about 1 mV in the via stack up to M5, such a buffer may
stand at most about 2 um from a strap. ``pb_reorder`` has M5 straps every
2.7 um, and its channels and clock leaves sit on strap pairs. The pins on
the spine edge of ``pb_group`` lie between the M5 straps of 5.4 um that
reach that edge, so there the pitch stays, and the gap between the macros of
each bank (2.65 um in bank 0, 3.62 um in bank 1) is chosen to end the rows
beside the tag macro 0.16 to 0.25 um short of a strap pair.

=============================  ==================  ==================
Drop (limit 0.6%)              First route         Second route
=============================  ==================  ==================
``pb_reorder`` VDD             1.54% at a regfile  0.35%
``pb_reorder`` VSS             1.82% at a leaf     0.35%
``pb_group`` VDD               0.66% at a leaf     0.41%
``pb_group`` VSS               0.53%               0.42%
=============================  ==================  ==================

Flow faults
-----------

* The grid was built after the pins were placed, and the clock tree stage
  moved the pins that landed on M5 straps. The pins are now fixed before
  the grid and checked against it, and the move is gone.
* The VDD rails at the south and north die edges carried via stacks whose
  pads reached 23 nm past the die (GRT-0041). The core now leaves one row
  free at both edges, and the power grid stage stops on any supply shape
  outside the die.
* The scan enable buffers and their nets had the same names, which the
  finish stage renamed. The nets now take names of their own, and the
  finish stage stops on a net that shares an instance's name.
* Each chain now ends in a BUFx6f of its own beside its last flop, which
  repair may not remove, so that the wire to ``scan_out`` no longer hangs on
  a functional net. The first try with a BUFx2 lost three of them to setup
  repair, and the long wires came back.
* A scan enable leaf took 32 flops in chain order across bands, and beside
  the macro columns one leaf then spanned a column: 406 SE pins had 425 ps
  of slew. Repair does not see these nets, because ``scan_en`` is constant
  in both modes, so a leaf now stays within one band and the roots are
  BUFx12f.
* Repair after placement gives every tied regfile pin a tie cell of its
  own. They are merged per macro at the end of detailed placement, before
  the placement is measured, instead of after the clock tree, which put the
  placed utilization of ``pb_reorder`` at 64.5%, over the flow's ceiling of
  64%. A run that merged them before placement, where there is nothing to
  merge yet, kept all 1,372 and missed setup by 118 ps at global route.
* The shift constraints gave the return inputs a minimum delay of 0 ps and
  failed hold by 62.8 ps. The returns leave the output registers of
  ``pb_group``, which its shift constraints now hold 35 ps after the mean
  edge as in the functional mode, and the return inputs take that minimum.
* Repair keeps 20 ps of setup and 10 ps of hold in hand, because routing and
  extraction moved the worst slack by up to 25 ps between runs.

Results
-------

The figures come from the sign-off runs on extracted wires, with the
fast corner's hold and the slow corner's setup, and no endpoint failing
in the second routes, so every TNS is 0.

=============================  ============  ============  ============  ============
Figure                         pb_group      pb_group      pb_reorder    pb_reorder
                               first         second        first         second
=============================  ============  ============  ============  ============
Setup WNS, SS                  +26.3 ps      +28.0 ps      -114.7 ps     +48.3 ps
Setup WNS, FF                  +111.2 ps     +107.8 ps     +49.0 ps      +125.6 ps
Hold WNS, FF                   +9.0 ps       +10.0 ps      -27.8 ps      +10.1 ps
Hold WNS, shift FF             +9.0 ps       +10.0 ps      -62.8 ps      +10.1 ps
Router violations              0             0             305           0
LVS shorts                     0             0             67            0
Cell area                      2,840 um2     2,854 um2     3,269 um2     3,479 um2
Hold buffers                   5.2%          6.2%          0.4%          3.0%
Sign-off                       FAIL          PASS          FAIL          PASS
=============================  ============  ============  ============  ============

Not checked
-----------

The partitions' abstracts and timing views were not written again, and the
return paths were not timed flat with the top. The supply pins on M6 moved
with the grid (2.7 um pitch in ``pb_reorder``, one row higher in both), while
the signal pins and outlines stayed. The regfiles and SRAMs have typical
views only, so the timing of paths that touch them and their voltage drop
are estimates. The regfiles' clocks lead the register mean by 13 to 29 ps
at the fast corner, short of the planned 30 to 40 ps, and the returns meet
hold through their port buffers. The floorplan check counts end caps as
cells, and they make 3.5 of the 63.3% placed in ``pb_reorder``, against
that check's ceiling of 64%.
