First placement and the one-cycle loops
=======================================

Run ``place-01`` placed an RTL snapshot from before commit 4834a1e at ``ROUTE_DEPTH`` 96 on the designed floorplan,
with timing-driven global placement and design repair but no timing repair. Placement took 19 s.

.. code-block:: text

   Design area 4192373 um^2 62% utilization.
   wns max -1.320
   tns max -855.311

The failing registers fell into three groups, read from the failing-register report.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Path
     - slack
     - gates
     - cause
   * - ``output_unit.marker_count`` to another output's ``done``
     - -1.32 ns
     - 13
     - the advance crosses the island twice, 1.5 mm of wire
   * - ``switch_alloc.output_owned`` to ``input_head.occupancy``
     - -1.26 ns
     - 29
     - 4.0 ns of logic from the ownership flags through the VC pick, the 16-way grant and the pop
   * - ``output_unit.credit_available`` to another output's ``credit_available``
     - -1.00 ns
     - 28
     - the same allocation loop, seen from the credit flags

Both are the one-cycle loops that the plan names as risks. The fix is in the RTL, because the logic alone fills
two thirds of the period: each VC's readiness is registered from next-state values so that allocation starts at
flops, and each output's done bit is registered from its next-state counts so that the advance is a 16-input AND of
flops.
