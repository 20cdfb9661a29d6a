Clean sign-off run of the flow with the island's clock subtree (whole-7)
========================================================================

Run whole-7 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 5c94de5 with an empty build
folder, on 8 sign-off jobs, the layout at its pinned thread counts. The flow is release 1.2's with the
synthesis for speed and the island's clock subtree of run island-4 (`The 160 MHz revision: synthesis for
speed and a clock subtree for the island <speed_island.rst>`_). The run rebuilt the base and the ECO layout
from the RTL, and their DEF and GDS equal island-4's and eco-33's byte for byte (``cmp``). A dry run of CI
on the same commit with an empty ``HOME`` passed 22 of 22 steps in 1,273 s beside it.

Base
----

.. code-block:: text

   PASS  slack        39 of 39 items passed, 950 s
   PASS  lvs          10 of 10 items passed, 2020 s
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  mutants      2 of 2 items passed, 2734 s
           note: survivor 9 (all): rtl/xbar_sram_2p.sv:15: ... inverted at pin A_CLK
   PASS  ir           2 of 2 items passed, 2877 s
   PASS  sdc          21 of 21 items passed, 3696 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carvel_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too (lock, design, size, structure, bench, placement, grid, antenna, crossings, equiv,
coverage, rtl, macros, parasitics, electrical, corners, power, gatesim, routing, exceptions, clocks,
constrained). The project's own checks passed in the same clone: ``make four-state`` 3 of 3, ``make
scan-check`` on 32 chains and 967 shifts, ``make clock-report`` at both corners, ``make route-check`` (0 router
violations, setup +0.073 ns, hold +0.314 ns slow and +0.090 ns fast on the flow's wires) and ``make equiv``
(EQUIVALENT, exit 0, 16 s).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2 (whole-5, release-3)
     - whole-7
   * - synthesized cells (sign-off's count), placed cells
     - 113,070, 156,821
     - 117,232, 159,072
   * - standard-cell area
     - 3.103 mm2
     - 3.184 mm2
   * - setup at 6.510 ns, slow, functional
     - +0.152 ns
     - +0.0747 ns
   * - hold, slow and fast
     - +0.326 ns, +0.098 ns
     - +0.307 ns, +0.088 ns
   * - shift setup at slow
     - +13.49 ns
     - +14.67 ns
   * - recovery at slow
     - +0.229 ns (whole-3)
     - +0.854 ns
   * - clock skew, mean insertion delay at slow (sign-off)
     - 0.274 ns, n/a
     - 0.258 ns, 2.269 ns
   * - power, static IR drop
     - 255.9 mW, 0.092%
     - 260.7 mW, 0.089% (1.06 mV)
   * - wire length
     - 12.25 m
     - 11.54 m
   * - mutants caught, in control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - hold cells on shift paths (cell breakdown)
     - 2,483
     - 6,075

ECO revision
------------

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 834 s
   PASS  frozen       6 of 6 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1884 s
   PASS  lvs          10 of 10 items passed, 1976 s
   PASS  ir           2 of 2 items passed, 2355 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN carvel_xbar-eco160 (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels,
   faults, record

The open item is the listed setup miss: -0.041352 ns at 6.250 ns, from ``g_port[4].u_input_head.vc_request[35]``
to ``g_port[4].u_input_head.vc_request[40]``, 5 of 57,742 ends missing by 0.099 ns in all. Hold is +0.332 ns slow
and +0.099 ns fast, shift setup +14.68 ns, recovery +0.588 ns. The ECO changed 5,645 instances of the 7,954
allowed, 163,554 cells are placed, power is 272.5 mW and the static IR drop 0.093% (1.12 mV). The ECO's own
checks passed: ``make eco-budget`` (7,954), ``make sram-placement-check`` (16 SRAMs in place), ``make
eco-equiv`` (EQUIVALENT, exit 0) and ``make eco-scan-check``.

Views
-----

``make views`` then wrote both revisions' views. The base LEF and the clock latency reports of both revisions at
the slow and fast corners equal those that ``make views`` wrote from island-4's and eco-33's layouts (``cmp``);
their pins and obstructions against release 1.1's are compared in `The 160 MHz revision: synthesis for speed and
a clock subtree for the island <speed_island.rst>`_, section "The abstract". ``make signoff`` took 134 minutes
and exits 1, since the ECO revision is not signed off. ``runs/signoff.csv`` holds the figures that this run
wrote with ``--record``.
