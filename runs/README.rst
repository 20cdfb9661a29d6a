Runs
====

This table lists the runs that decided something, newest last. WNS and TNS are setup slack at the slow corner
(1.08 V, 125 C) with the 5% derate and the locked uncertainty, in ns. Hold is the worst hold slack at the slow and
fast corners where the run reached a clock tree. Each run with a name has a record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 9 10 9 9 8 15

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - syn-01
     - 4834a1e
     - synthesis, depth 16 and 32
     - -1.20
     - -2,302
     - n/a
     - n/a
     - n/a
     - 2.11 mm2 at 32
   * - place-01
     - before 4834a1e
     - placement, depth 96
     - -1.32
     - -855
     - n/a
     - n/a
     - n/a
     - 4.19 mm2 with SRAMs

   * - syn-02
     - 76eb290
     - synthesis, depth 32
     - +0.09
     - 0
     - n/a
     - n/a
     - n/a
     - 113,086 cells
   * - route-01
     - tree of 22:50
     - detailed routing, GDS, sign-off timing, layout and decks
     - -0.374
     - -5.85
     - met
     - 68 to 352
     - 0
     - 3.03 mm2 of cells

Records
-------

- ``syn-01``: `First synthesis and route table depth <synthesis_route_depth.rst>`_
- ``place-01``: `First placement and the one-cycle loops <placement_first.rst>`_
- ``route-01``: `First routed database and sign-off <route_first.rst>`_
