Clean sign-off run after the loop work
======================================

Run whole-5 is ``make signoff SIGNOFF_FLAGS="--record"`` on a fresh clone of commit d76226d, beside the locked
limits, with an empty build folder. Commit d76226d holds the RTL and constraints of release 1.1, the floorplan
with the outline of the RTL freeze fixed, the GDS written without dates and the checks of ``FLOW_HOME`` and
``PDK_ROOT``; later commits add documents and run records only.

The base
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 833 s
   PASS  drc          3 of 3 items passed, 2419 s
   PASS  sdc          21 of 21 items passed, 4394 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carvel_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, size, structure, bench, placement, grid, coverage, antenna, crossings, equiv, macros, rtl,
parasitics, electrical, corners, lvs, power, gatesim, routing, mutants, ir, exceptions, clocks, constrained and
goals passed as well. The 20 figures equal whole-4's, so ``runs/signoff.csv`` did not change: setup +0.152 ns at
6.510 ns, hold +0.098 ns, 255.9 mW, 156,821 placed cells on a die of 6.292 mm2. Sign-off took 4,394 s. The
project's own checks passed in the same clone: four-state 3 of 3, scan shift 32 of 32 chains, the clock report
at both corners, 0 router violations, equivalence (19 s), and the cell breakdown (2,483 hold cells on shift
paths, 266 at the SRAM inputs).

Outputs against release 1.1
---------------------------

The base of release 1.1 (commit 4f1fc80) was built again in a clone of its own (``make final`` and ``make
views-base``), and its views were compared with those that whole-5's ``make views`` wrote.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Compare
   * - LEF abstract (pins and obstructions)
     - byte for byte equal to release 1.1's
   * - netlists (with and without supplies), Liberty and SPEF at all three corners
     - byte for byte equal to release 1.1's
   * - routed DEF and GDS of whole-5
     - byte for byte equal to those of the CI dry run of commit bad3bc0, a separate build
   * - GDS of whole-5 against release 1.1's
     - equal length (226,506,536 bytes); 3,528 bytes differ, all in the date fields of the library header
       (BGNLIB) and of the 251 structure headers (BGNSTR), which release 1.1 still wrote

The GDS compare against release 1.1 read both files record by record with a short script that was not kept.
Since commit 7adeebe the merge writes no dates, so two builds of one commit give the same GDS.

The ECO revision
----------------

``make eco`` rebuilt eco-11's rounds on the base (round 5 kept, -0.137 ns on the flow's wires, 4,828 changed
instances of 7,841), and sign-off then ran the ECO configuration on its final layout.

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 927 s
     fail setup/func/slow_1p08V_125C: -0.094016 ns (at least 0), g_port[10].u_input_head.vc_request[16]$_DFF_PP0_/Q
          to g_port[6].u_input_head.vc_request[12]$_DFF_PP0_/D; 51 of 57742 endpoints miss, by 1.316 ns in all
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN carvel_xbar-eco160 (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels,
     faults, record

This is the first run of the ECO configuration outside the release bars since the stale record row went, and it
reads SIGNOFF OPEN: the listed setup miss is the one open item, and every other check passed, frozen (6 of 6),
goals (5 of 5, ``eco_cells_changed`` 4,828), DRC, LVS, routing, antenna, power (267.2 mW) and IR among them.
The 21 figures equal whole-4's. Sign-off took 3,990 s. ``make eco-budget`` recounted 7,841 from the base DEF.
The ECO's own checks passed in the same clone: the budget (7,841), all 16 SRAMs in place, the ECO netlist's
equivalence to the RTL, and the scan shift through all 32 chains of the ECO layout.

Run time
--------

``make signoff`` took 155 minutes on 15 cores, both layouts, both sign-off runs, the own checks and ``make views``
included, against 244 minutes for whole-4. A CI dry run of commit bad3bc0 (code as in d76226d) on a clean clone
with an empty ``HOME`` passed all 22 steps in 17 minutes (1,013 s) beside it.
