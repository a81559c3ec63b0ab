First run of the project's own checks
=====================================

The checks that the sign-off command does not make were run with
``make -k checks`` on the layouts of the first pass: ``pb_group`` after
fill, ``pb_reorder`` after detailed routing and ``pb_top`` after detailed
placement, with its partitions as blocks. ``make checks-bad-inputs`` then
gave each check one input that it must reject. The reports lie in
``build/checks_own``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Level and layout
     - Result
   * - Scan shift
     - ``pb_group``, final netlist
     - Pass, chains of 930, 930, 930 and 928 flops
   * -
     - ``pb_reorder``, placed netlist
     - Pass, chains of 873 (four) and 869 flops, inverting
   * -
     - ``pb_top``, partitions as stubs
     - Pass, own chains of 890 (four) and 887 flops, 21 chains through the
       partition ports
   * -
     - ``pb_top`` with the partitions' netlists
     - Pass, all 26 chains at their full length
   * - Control outputs after reset
     - RTL of the slice
     - Fail, ``eg0_err`` and ``eg1_err`` unknown for 68 and 69 cycles
   * - Utilization at floorplan
     - ``pb_group``, ``pb_reorder``
     - Pass, 56.0% and 55.9% against 56%
   * - SLVT share of cells
     - all three levels
     - Pass, 0.20%, 6.93% and 4.66% against 25%
   * - Hold buffer share of cell area
     - ``pb_group``, ``pb_reorder``
     - Pass, 5.21% (1,783 cells) and 0.44% (181 cells) against 10%
   * -
     - ``pb_top``
     - Not run, no hold repair at the top yet
   * - Insertion delay and skew
     - partitions
     - Measured from each partition's ``clk`` port
   * -
     - ``pb_top``
     - Not run, the top has no clock tree yet
   * - Flat timing
     - slice
     - Not run, no level has its sign-off netlist and parasitics yet

Error bits after reset
----------------------

From unknown registers and a joint reset of the minimum length, every ready
and valid output was known from the first cycle after release. The two
egress error bits were not:

.. code-block:: text

   reset: eg0_err unknown in 68 cycles, from cycle 2 to 69
   reset: eg1_err unknown in 69 cycles, from cycle 2 to 70

The error bit is stored with the data and tag in the egress word of
``pb_reorder_egress``, which has no reset, so it stays unknown until the
first cell leaves each lane. The interface leaves the error bit undefined
while ``egL_valid`` is low, but the check holds every control output known
after reset. The miss stands in ``signoff/pending``.

Clock arrival in the partitions
-------------------------------

Measured from each partition's own ``clk`` port at the slow corner, the
registers of ``pb_group`` see 108.9 ps on average, and its bank macros
107.2 ps. In ``pb_reorder`` the registers see 253.7 ps, and the return
buffers of groups 0 to 3 lead them by 57.7, 12.1, 51.7 and 53.5 ps. Their
lead over the return registers of each group, which the plan sets at 30 to
40 ps, depends on the top's tree and is not measured yet.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Message
   * - Scan shift
     - ``tests/cases/scan_broken_chain.v``, a chain that skips a flop
     - ``port 1 FAILS ... expected 3 flops inverting, but the pattern
       arrives after 2 cycles``
   * - Control outputs after reset
     - ``tests/cases/reset_sync_ignored.sv``, a reset synchronizer without
       its clear
     - ``cycle 2: wr0_ready is unknown``
   * - Utilization
     - ``tests/cases/bad_block.def``, one macro and nine cells
     - ``utilization: pb_group misses its target`` (0.1%)
   * - Hold buffer and SLVT shares
     - the same block
     - ``SLVT share 44.4% exceeds 25%; hold buffer share 41.67% exceeds 10%``
   * - Insertion delay and skew
     - ``pb_group`` as placed, before its tree
     - ``build/pb_group/6_place.odb has no clock tree``
   * - Flat timing
     - placed netlists without parasitics
     - ``flat: 6 inputs are missing``

Notes
-----

Utilization takes the halos that the flow builds, 1.5 um. With the 2 um of
the specification's partition table the figures would be 57.7% and 57.4%.
After routing, ``pb_group`` holds 64.3% and ``pb_reorder`` 61.8% of the same
free core.
