Checks of the placement flow on bad inputs
==========================================

The flow that CI runs on ``pb_group``, and the floorplan and scan check
that follows it, were each given one bad input to show that they stop. Each
ran in a scratch build folder from a copy of the placed ``pb_group``, and
every input was put back afterwards.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Where the run stopped, and its message
   * - An output delay on a port that does not exist
     - Floorplan: the router warned that the port was not found, and make
       turned the warning into an error
   * - ``busy`` left out of the output delays
     - Global placement: ``unconstrained endpoints, see
       reports/global_place.unconstrained``, which names ``busy``
   * - Bank 1 placed in R180
     - Floorplan: ``macro u_bank1.u_data_high.u_macro stands in R180, not
       upright``
   * - VSS connected to a pin that no cell has
     - Power grid: ``14676 supply pins are unconnected``
   * - A macro turned to R180 and one SI tied back to its own QN
     - Floorplan and scan check: ``macro u_bank0.u_data_low.u_macro stands in
       R180``, ``chain 1 breaks after u_fifo.data[930]`` and ``245 scan flops
       are in no chain``

The first version of the floorplan and scan check failed on the good
``pb_group`` database too. The power grid had made supply pins on M1 and M2
where the rails above the macros meet the block edge, and on M5, although
only M6 was asked for. The power grid stage now keeps the M6 pins alone.
The chain trace also stopped one net short where the router had put a
buffer in front of a ``scan_out`` port, and the ``scan_en`` trace gave up
where repair had rebuilt the enable tree of ``pb_reorder`` with up to nine
levels of inverters. Both traces now follow buffers and inverter pairs to
the port.

The flow through detailed placement, the check and the equivalence proof
take 20 s together on ``pb_group`` from a clean build folder. The tools'
own messages from these runs stand in ``tools/logs``.
