Power baseline of release 1.0
=============================

The sign-off power check takes its activity from the testbench's workload
run (``+test=workload +seed=1`` at 0.889 ns). Up to release 1.0 it averaged
the whole run of 1793.7 ns, which holds reset, the prefill of 512 cells, 100
cycles of warm-up, the 1500 measured cycles and the drain after traffic
stops. Over the whole run the ports accept 1.838 writes and 1.386 reads a
cycle, so the figure mixed the sustained traffic with idle and
half-loaded stretches. Each level's configuration now gives the power check
a window, and this record measures release 1.0 (commit ``0f6a21b``) on it
as the baseline for later power work.

Window
------

The window is the workload's own measured stretch, which starts after the
prefill and warm-up and ends where traffic stops. Its times were taken from
the simulation that the power check runs. The check's activity build was
repeated outside the repository with a probe module bound into the
testbench, and the testbench itself was left unchanged. The probe prints
when ``measuring`` rises and falls and counts the handshakes at every
rising edge of ``clk``, reading the pins at the falling edge as the
testbench does. It gave the same times in the RTL build of the testbench
and in the activity builds of all three levels (each partition as a netlist
in the top's RTL, and the top's netlist), so one window serves every level.

=========================================  ===========
Event in the workload run                  Time (ns)
=========================================  ===========
``rst_n`` released at the top's pin        5.001
Prefill done, both read lanes offered      237.919
``measuring`` rises (``from_ns``)          326.819
``measuring`` falls, traffic stops         1660.319
Last egress cell                           1680.655
End of the run                             1793.669
=========================================  ===========

Rising edges fall at 0.445 ns plus a multiple of 0.889 ns in every build.
The window is 1333.5 ns, exactly 1500 periods, and both ends lie 0.111 ns
after a rising edge, before the testbench drives its next inputs at 0.121
ns, so every edge and every input change of the 1500 cycles is counted
once. The probe counted inside it:

==================  ============  ==============
Per cycle           Whole run     Window
==================  ============  ==============
Clock edges         2017          1500
Writes accepted     1.838         1.997 (2996)
Reads accepted      1.386         1.747 (2621)
Egress cells        1.386         1.736 (2604)
==================  ============  ==============

The window's rates equal the testbench's own ``FIGURE write_rate 1.997`` and
``FIGURE read_rate 1.747``, so the slice sustains two writes and more than
the specification's 1.6 reads a cycle throughout it. The egress count is 17
cells below the read count because more cells are in flight at the end of
the window than at its start.

Configuration
-------------

``signoff/pb_group.toml``, ``signoff/pb_reorder.toml`` and
``signoff/pb_top.toml`` each hold:

.. code-block:: toml

   [power]
   from_ns = 326.819
   to_ns = 1660.319

The locked limits of the partitions already hold a ``[power]`` table with
the macro estimates, and the top includes one with its supply sources. The
sign-off command merges the two tables key by key.
``signoff validate`` accepts all three files, and it refuses a key that the
project file sets to another value than the included file does
(``SIGNOFF ERROR: ... power.macro_mw.fakeram_256x128 is already set, to
another value, by an included file``), so no limit can be changed this way.
The check's notes confirm the window at every level::

   PASS  power        3 of 3 items passed, 163 s
           note: activity is counted from 326.819 to 1660.32 ns of the run's 1793.67

Partition runs for the top
--------------------------

The top counts each partition with the power of the partition's own run,
and finds that run by the digest of the partition's GDS among the run's
inputs. The first partition runs, made with ``--only power``, read no GDS,
so the top found no run for them and counted each partition at its Liberty
power, which is zero. Its figure, 17.66 mW, was the top's own cells alone,
and its note said so::

   note: the power of pb_group, pb_reorder is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The partitions were then run with ``--only power,lvs``, because lvs reads
the GDS, and the top was run again on those runs. Their power figures are
the same as those of the first partition runs.

Sign-off power on the window
----------------------------

Every level was measured by the sign-off command's own power check on
release 1.0's layouts, read in place. The inputs that each run lists
(netlists, layouts, GDS, constraints, RTL and models) have the same
digests as those of release 1.0's whole runs.

==========================  ==============  ==============  ==========
Level, typical corner       Whole run       Window          Change
==========================  ==============  ==============  ==========
``pb_group``, each          44.96 mW        45.56 mW        +1.4%
``pb_reorder``              104.56 mW       123.32 mW       +17.9%
``pb_top``, own cells       16.27 mW        17.66 mW        +8.5%
Slice (``pb_top``)          300.65 mW       323.24 mW       +7.5%
==========================  ==============  ==============  ==========

The whole-run figures are those of release 1.0's whole sign-off runs (run
record Release 1.0). The window figures come from these runs::

   signoff run signoff/pb_group.toml --only power,lvs -j 2 --out build/signoff/pb_group
   signoff run signoff/pb_reorder.toml --only power,lvs -j 1 --out build/signoff/pb_reorder
   signoff run signoff/pb_top.toml --only power -j 4 --out build/signoff/pb_top

The top's own cells are its figure less the partitions' (305.58 mW of
``macro_power_mw``), and the top's notes name the partitions' windowed
runs::

   PASS  power        3 of 3 items passed, 294 s
           note: activity is counted from 326.819 to 1660.32 ns of the run's 1793.67
           note: each pb_group counts with the 45.56 mW of its own run
           note: each pb_reorder counts with the 123.3 mW of its own run
   figures: power_mw=323.24

``pb_reorder`` rises most because its return buffers' clock gates pass an
edge only in a cycle that writes or reads the buffer, and at the sustained
read rate more cycles do. The regfile clock pins draw 84.44 mW on the
window against 67.74 mW over the whole run, close to the estimate of about
84 mW at the regfile clock pins and 121 mW for the partition in run record
Clock gates of the return buffers. The bank macros of ``pb_group`` are
clocked in every cycle, so their clock pins draw 18.93 mW in both, and the
group rises only by its data activity.

Breakdown
---------

``make power-report`` now reports ``pb_top`` as well. The top's own cells
are given by hierarchy, kind and clock network, and each partition instance
counts with the power of its own sign-off run, as in the sign-off figure.
The slice's breakdown below adds the partitions' reports to the top's, with
the macro estimates of the limits (3 mW a 256x128 macro, 1.5 mW a 256x32,
1 mW a regfile) in a row of their own:

=====================================  ========  ======  ==========
Contributor, slice                     Window    Share   Whole run
=====================================  ========  ======  ==========
Return buffer regfile clock pins       84.44     26.1%   67.74
Macro estimates added by sign-off      80.00     24.7%   80.00
Bank macro clock pins, four groups     75.72     23.4%   75.72
Combinational cells                    30.42     9.4%    26.23
Register clock pins                    24.39     7.5%    24.34
Clock tree buffers                     14.74     4.6%    14.61
Register data                          11.38     3.5%    10.25
Macro data pins                        2.12      0.7%    1.73
Clock gates                            0.06      0.0%    0.05
Total                                  323.27            300.67
=====================================  ========  ======  ==========

Figures are in mW. The three largest contributors are clock pins of macros
or the estimates that stand in for the macros' own power. Together they
take 74% of the slice on the window. In the standard cells the
combinational cells draw most, and the register clock pins follow with
16.52 mW in the four groups, 4.85 mW in ``pb_reorder`` and 3.02 mW at the
top. The totals differ from the
sign-off figures by 0.03 and 0.02 mW, from rounding and from the top's own
cells, which the breakdown reads 0.05 mW higher than the sign-off check
does.

Each level on the window, in mW, with the whole run after the slash:

==============================  ===============  ===============  ===============
Network                         ``pb_group``     ``pb_reorder``   ``pb_top`` cells
==============================  ===============  ===============  ===============
Macro clock pins                18.93 / 18.93    84.44 / 67.74    \-
Macro data pins                 0.20 / 0.17      1.32 / 1.05      \-
Register clock pins             4.13 / 4.13      4.85 / 4.85      3.02 / 2.97
Clock tree buffers              2.19 / 2.19      3.46 / 3.37      2.52 / 2.48
Clock gates                     0.00 / 0.00      0.05 / 0.04      0.01 / 0.01
Register data                   1.70 / 1.53      2.30 / 2.00      2.28 / 2.13
Combinational cells             3.41 / 3.00      6.90 / 5.50      9.88 / 8.73
Cells and macros                30.56 / 29.96    103.32 / 84.56   17.71 / 16.32
Macro estimates                 15.00            20.00            \-
==============================  ===============  ===============  ===============

The largest rows of the top's own hierarchy on the window are the cells
outside any submodule (12.40 mW), the two ingress lanes (1.06 mW each), the
register block (0.75 mW) and the four spine registers (0.46 to 0.47 mW
each). The whole-run
columns were made by the same target with ``POWER_LEVEL_DIR`` set to
release 1.0's sign-off folders.

The breakdown fails when an input is missing and when a sign-off report
can't be parsed or lacks its power figure. Both were seen once: with no
sign-off run it stopped with ``power: 1 inputs are missing``, and on
``tests/cases/power_unparsed`` with ``power:
tests/cases/power_unparsed/pb_group/report.json cannot be parsed``. Both
cases are in ``make checks-bad-inputs``, and only they were run from it.

Static drop
-----------

The higher power raises the static drop. ``pb_reorder``'s drop, measured
by ``signoff run signoff/pb_reorder.toml --only ir`` with the window, is
0.269% on VDD and 0.312% on VSS, against 0.268% and 0.305% over the whole
run and the limit of 0.6%.

Not run
-------

No whole sign-off of any level was run with the window, so no level has a
``PASS`` on it yet, and the levels check was not run. The drop of
``pb_group`` and of the top was not measured on the window. Glitch power is
left out, because the activity comes from a simulation without cell delays.
Every macro figure rests on the kit's macro views and the limits'
estimates, so macro power and the totals above are estimates.
