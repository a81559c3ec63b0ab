First clock trees and routes of the partitions
==============================================

Both partitions went from their placed databases through the clock tree,
global route, detailed route, fill and GDS, at the slow and fast corners
with the macros' typical views derated by 10%. ``pb_group`` routed clean and
met timing. ``pb_reorder`` routed with 281 violations left, all at the east
edge of its macro columns, and is not ready for sign-off.

Clock trees
-----------

The register tree is built of BUFx12f cells with clock wires estimated on
M5. The tree builder is given no macro, because it would put their clock
pins on a macro tree of its own. Each macro gets a leaf buffer beside its
pins and every five leaves a driver. The drivers are hung on the register
tree net, and given the size, that brings the macros nearest the registers'
mean arrival less the planned lead (none in ``pb_group``, 35 ps in
``pb_reorder``).

The first tries hung each macro's buffer straight on a tree net. In
``pb_group`` the macros came out 24 to 31 ps late, because a BUFx4f takes
57 ps to drive a 25 fF clock pin. In ``pb_reorder`` the 20 taps on inner
tree nets moved the registers' own mean by 31 ps, and the macros ended
between 19 ps early and 65 ps late. A branch of three levels built by the
tree builder on its own took 150 ps from its root and could not lead. The
branch of two levels hung at one net per driver settled within 6 ps in
``pb_group``.

The lead of ``pb_reorder`` was first aimed at the slow corner, and the
return paths still missed hold by up to 35 ps at the fast one::

   g1_rt_data[37] -> g_group[1].u_return_buffer.g_word[0].u_rf.u_regfile/wdata_in[37]   -34.95 (VIOLATED)
   macro_clock_0_driver3/Y  39.57  119.73   macro_clock_0_leaf17/Y  61.90  181.63

The long branch wires take the same time at both corners while the cells
speed up, so the lead is now aimed at the fast corner, where hold binds,
and aimed again on the global routes. Three of the four drivers lead by 20
to 42 ps there. The top five return buffer macros stay within 1 to 10 ps
of the mean, because the early tree nets end near the clock pin at the
south and the wire to the top of the 235 um stack eats the lead.

Congestion of ``pb_reorder``
----------------------------

Buffering every port overflowed global routing on 1,600 gcell edges. The
return inputs feed the regfile write pins alone, whose pins face the 3 um
channels between the macro columns, so a buffer could only stand east of
the columns and each wire crossed the macros twice. These 1,100 inputs
now stay bare and untouched by repair, as the plan has them. Hold
buffers on the same nets had made the same detour and cost 163 ps of
setup at global route.

The first detailed route then left 2,560 violations, most of them over the
east column of macros ("more nets than tracks"). Synthesis had given each
of the 1,280 tied mask pins a tie cell of its own, beyond the columns.
Merging them to one tie cell a macro took the route to 281 violations,
which remain in the same strip.

Pins on the supply straps
-------------------------

The grid is built after the pins are placed, and the M5 straps of VDD run
to the top edge, so 69 M5 pins of ``pb_group`` sat on or next to a strap.
The first detailed route left 40 shorts and 33 spacing violations there,
and extraction refused the layout (``RCX-0577 34 faults``). The clock tree
stage now moves such pins to the nearest free track two pitches clear of a
strap. The scan enable tree names nets and buffers alike, which Verilog
readers refuse, so the finish stage renames those 27 nets.

Results
-------

============================  ============  ============  ===============
Figure                        pb_group      pb_reorder    Limit
============================  ============  ============  ===============
Setup WNS, slow (extracted)   +21.7 ps      -84.1 ps \*   0
Hold WNS, fast (extracted)    +9.1 ps       -16.0 ps \*   0
Hold TNS, fast                0             -3,108 ps \*  0
Mean register clock, slow     154 ps        247-276 ps    about 250
Mean register clock, fast     91 ps         153-171 ps
Macro clocks from the mean    -3 to +6 ps   -57 to -21    planned lead
                                            ps slow,      0 and 35 ps
                                            -42 to -1 ps
                                            fast
Hold buffers                  5.2% area     0.4% area     10%
SLVT                          0.2% cells    4.2% cells    25%
Routing violations            0             281           0
Cell area                     2,867 um2     3,323 um2
============================  ============  ============  ===============

\* ``pb_reorder`` could not be extracted because of the shorts left by the
router, so its figures rest on the global routes.

The whole sign-off run of ``pb_group`` passed 25 checks, timing included
(setup +26.3 ps at SS, hold +9.0 ps at FF, clock skew 8.4 ps, slew 28 ps),
and failed three::

   FAIL  ir       drop/VDD fail 0.66157 % (at most 0.6), 4.63 mV at macro_clock_0_leaf2 (50.76, 41.85)
   FAIL  mutants  all fail 83.333 % (at least 85), 25 of 30 caught
   ERROR record   runs/signoff.csv has no row for pb_group

The whole run of ``pb_reorder`` passed 21 checks, the clocks among them
(latency 248 ps at SS, skew 19 ps, slew 30 ps), and failed seven::

   FAIL  routing     305 router violations, 114 shorts, between x = 28 and 45 um
   FAIL  lvs         67 shorts
   FAIL  drc         11 markers beyond a stock block's (M3 to M6 spacing, V5 spacing)
   FAIL  slack       setup -114.7 ps at SS, g0_rt_slot[3] to waddr_in[3]
                     hold -27.8 ps at FF and -62.8 ps in shift, g1_rt_data[245] to wdata_in[53]
   FAIL  electrical  1,100 return inputs meet the macros with no buffer, one slew of 372 ps at hold4738/A
   FAIL  ir          1.82% on VSS and 1.54% on VDD (at most 0.6)
   ERROR record      runs/signoff.csv has no row for pb_reorder

The hold misses on the returns come from the five macros that do not lead,
and in the shift mode from the 0 ps minimum delay that its constraints
give the return inputs. The voltage drop of both partitions peaks beside
the macro columns, at 0.66% in ``pb_group``.

Not checked: flat timing of the return paths with ``pb_group`` at the top,
the partitions' timing views from the routed databases, and any figure of
``pb_reorder`` on the router's own extraction. ``pb_reorder`` needs room
at the east edge of its macro columns, or macros whose pins face the west
edge where the returns enter, before its route can close.
