First synthesis and route table depth
=====================================

Run ``syn-01`` synthesized the full RTL of commit 4834a1e with the project's synthesis script at the slow corner,
every register and clock gate kept, at ``ROUTE_DEPTH`` 16 and 32. The timing figures are synthesis estimates with
ideal clocks and fan-out wire loads, before any repair, with 0.18 ns of setup margin for the scan flops to come.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``ROUTE_DEPTH``
     - cells
     - registers
     - area with SRAMs
     - estimated WNS
   * - 16
     - 106,727
     - 24,726
     - 3.546 mm2
     - -1.31 ns
   * - 32
     - 111,617
     - 26,006
     - 3.647 mm2
     - -1.20 ns

A depth of 32 comes nearest the planned 110,000 cells. Its standard-cell area is 2.11 mm2, and 2.48 mm2 with the
flops counted at their scan size, inside the 3.0 mm2 bound of review finding R10. Depth 160 would have needed about
150,000 cells and 3.3 mm2, over that bound, because the logic outside the route tables is about 8,000 flops larger
than the plan estimated.

The worst estimated path runs from the allocator's output ownership flags to an input head's occupancy count,
which is the allocation loop. The placement record follows it up.
