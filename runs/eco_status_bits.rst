ECO of the ECC summary bits
===========================

These runs built the metal-only change of release 1.3 on release 1.2's
routed top, on the integration build, whose base DEF has release 1.2's
digest. Each run took the ECO stages (``make eco``) and then
``signoff run signoff/pb_top.toml --only frozen,slack,electrical`` in a
folder of its own. The stages take about a minute together, because the
scratch route wires only the ECO's nets.

Route of the branches
---------------------

A net that gains a pin keeps its wires, and its new pins are routed to a
piece of its nearest wire, drawn as a pin of a branch net. The first tries
drew a 100 nm piece of a segment. The router left 61 violations: shorts and
end-of-line rules between the piece and the rest of its own net, which are
one shape in the real layout, and two shorts with other nets where the
piece was hemmed in, one of which (``_04240_`` against
``clknet_leaf_22_clk`` on M2) survived into the spliced layout. Drawing the
whole segment as the pin, of at least 400 nm, took the false violations
down to minimum areas of the leftover via pads. ``_04240_`` has no such
segment, so nets that gained a pin and lie on M1 to M3 alone are now
rewired whole; only nets with wires above M3 keep them and take a branch.
The spliced layout then had no routing violation.

Layers
------

The first configuration listed M1, V1, M2, V2 and M3 under ``[frozen]
layers``, as the layers that the change may alter. The frozen check failed
on every one of them (``layer/M1: 64 changes`` and so on): the check holds
the listed layers unchanged. The configuration now lists V3 to Pad, and
the check passes with 19 of 19 items.

Timing
------

==========================  ========================  =====================================
Run                         Failed                    Cause and fix
==========================  ========================  =====================================
1, spares by nearness       setup -179.3 ps           The read path of bit 6 took four
                            (``read_data[6]``), slew  gates up to 95 um apart. The read term
                            0.333 ns on               now enters the read gate's B input
                            ``spare_3_nor2_0/B``      through one AOI22, two gates after the
                                                      decode, and those gates take their
                                                      spares first, nearest the read gates.
2, read path first          slew 0.326 ns on          Write data bit 6 reached an AOI22 65 um
                            ``spare_27_aoi_0/A2``     away from an inverter with 8 loads. Long
                                                      branches now go through a spare buffer
                                                      taken nearest the net's cells.
3, with buffers             none                      setup +51.6 ps, hold +8.8 ps (the
                                                      design's worst, outside the change)
==========================  ========================  =====================================

In run 2 the counters of ``uncorrectable_q[3]`` also lost 96 ps of setup
(432.8 to 336.6 ps), from the load of a 50 um branch on their register's
output. The buffers of run 3 take that load off the existing nets.

In run 3 the change's own endpoints keep +54.1 ps (``read_data[5]``) and
+55.9 ps (``read_data[6]``) of setup at SS and at least +59.2 ps of hold at
FF, and the two summary flops +94.8 and +81.6 ps. Equivalence with the new
RTL's synthesis, the RTL check and the structure check passed on this
database, and so did the grown testbench, coverage, mutants and gate
simulation.

Against release 1.2, every group of input ports loses 2.3 to 2.4 ps of
setup at SS and every group of output ports gains as much. Sign-off budgets
the ports from the register whose clock arrival is nearest the mean of all
sinks. The two new sinks and a shift of 0.001 to 0.08 ps at most other
sinks moved that mean by 0.002 ps, and sign-off took
``g_spine[3].u_spine.wr1_data[139]`` (440.331 ps) in place of
``g_lane[1].u_lane.entry_valid[0]`` (440.329 ps before, 440.336 ps after).
The paths themselves did not change. No other group outside the change
loses more than 0.6 ps.
