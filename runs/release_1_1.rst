Release 1.1
===========

Release 1.1 is commit 4f1fc80. It holds the RTL, constraints and flow of release 1.0, the ECO stage of commits
206c6e3 and bbd3dd8 and the records of run whole-4, and it runs each revision's own checks whatever sign-off's
verdict. Later commits add run records and documents only.

The release runs
----------------

Both runs were made in a fresh clone of commit 4f1fc80 under the build cache's folder, next to the folder of
the locked limits, with the build folder a link to an empty folder. ``make signoff-base`` rebuilt the base
layout from the RTL, and ``make eco`` the ECO layout from it, before the ECO's sign-off. Both layouts came out
bit for bit equal to whole-4's (the same checksums of the base's and the ECO's DEF and of the ECO netlist).

Run release-2, the base
-----------------------

``make signoff-base SIGNOFF_FLAGS="--release"``, which runs ``signoff run signoff/carvel_xbar.toml -j 8
--release`` and then the project's own checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 3215 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 4484 s
   PASS  sdc          21 of 21 items passed, 7177 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS carvel_xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release. The record check compared the run's figures with whole-4's in
``runs/signoff.csv``: setup +0.152 ns at 6.510 ns, hold +0.098 ns at fast, 255.9 mW, IR drop 0.092% (1.10 mV),
156,821 placed cells, 0 DRC and router violations. Sign-off took 7,177 s (about 120 minutes); a CI dry run and the
ECO stage shared the machine with its first half hour.

The project's own checks then passed in the same clone:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make four-state``
     - 3 passed, 0 failed
   * - ``make scan-check``
     - 32 passed, 0 failed
   * - ``make clock-report``
     - PASS at the slow and fast corners; ``core_clk`` insertion delay 2.124 / 2.244 / 2.396 ns at slow
   * - ``make route-check``
     - PASS, 0 router violations
   * - ``make equiv``
     - equivalent (exit 0), 35 s
   * - ``make cell-breakdown``
     - 156,821 standard cells without fill, 3.103 mm2

Run release-2 ECO, the ECO revision
-----------------------------------

``make signoff-eco SIGNOFF_FLAGS="--release"`` in the same clone, which ran ``make eco`` first (13 minutes, a
rebuilt layout equal to eco-11's), then ``signoff run signoff/carvel_xbar_eco.toml -D
eco_layout=build/eco/final -j 8 --out build/signoff/carvel_xbar-eco160 --release`` and the ECO's own checks.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   FAIL  slack        38 of 39 items passed, 1328 s
     fail setup/func/slow_1p08V_125C: -0.094016 ns (at least 0), g_port[10].u_input_head.vc_request[16]$_DFF_PP0_/Q
          to g_port[6].u_input_head.vc_request[12]$_DFF_PP0_/D; 51 of 57742 endpoints miss, by 1.316 ns in all
          [open: misses 6.250 ns by 0.094 ns on 51 ends (runs eco-12 and whole-4) in the allocation loop; ...]
   PASS  frozen       6 of 6 items passed, 1630 s
   PASS  drc          3 of 3 items passed, 3461 s
   PASS  lvs          10 of 10 items passed, 3159 s
   PASS  sdc          21 of 21 items passed, 6973 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL carvel_xbar-eco160 (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

The ECO revision fails the release bars on its one listed miss: a release allows no open item, so the setup
miss that ``signoff/pending`` lists reads FAIL here where whole-4's and eco-12's non-release runs read it open.
The miss is the one of eco-12 and whole-4 to the picosecond. Every other check passed, among them frozen
(all six kept items), goals (``eco_cells_changed`` 4,828 against 7,841: 3,115 added, 765 resized, 948 moved,
0 removed), equiv and rtl, DRC, LVS, routing, antenna, power (267.2 mW at the 6.25 ns workload), IR drop
(0.094%, 1.13 mV), and the record check, which compared the run's figures with whole-4's in
``runs/signoff.csv`` and found them equal. Hold is +0.0995 ns, the worst of slow and fast. Sign-off took
6,973 s.

``make signoff-eco`` then ran the ECO's own checks behind the failed sign-off step, as commit 4f1fc80 makes
it, and all passed, so the target failed on sign-off alone:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make eco-budget``
     - PASS: 285,884 instances in the base, 156,837 without fill cells, budget 7,841
   * - ``make sram-placement-check``
     - PASS, 16 SRAMs in place (location and orientation as in the base)
   * - ``make eco-equiv``
     - equivalent (exit 0)
   * - ``make eco-scan-check``
     - 32 passed, 0 failed

The views
---------

``make views`` then ran in the same clone (about 5 minutes) and wrote every view of both revisions. The LEF,
netlists, Liberty models and SPEF have the same checksums as whole-4's; the GDS files have the same length
and differ only in 1,512 bytes from byte 18 on, the date stamps that each GDS structure carries (the layout
GDS of both revisions differs from whole-4's in the same way). The ``core_clk`` register insertion delay that
the base's slow model carries reads 1.990 / 2.109 / 2.262 ns (min / mean / max), as in whole-4.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit 4f1fc80, with HOME an empty folder and the machine's
environment otherwise kept, passed 22 of 22 steps in 1,595 s (27 minutes) beside the base's release run; the
memory in use peaked at 40.5 GB of 47. A first dry run started from an emptied environment (``env -i``) failed
15 of 22 steps in 640 s, since the synthesis script reads a variable of the machine's environment that the
emptied one lacked; CI keeps that environment, so that start was not a test of the project.

What this release leaves open
-----------------------------

- The ECO revision is not signed off: setup at 6.250 ns misses by 0.094 ns on 51 ends of the allocation loop,
  after four approaches (`Timing ECO for 160 MHz <eco_160.rst>`_), and stands in ``signoff/pending``.
- The base's listed items: 1 track of global-route overflow before detailed routing, one reset net in the
  layout tool's noise estimate, 2,483 hold cells on shift paths in this run's cell breakdown, and the
  surviving mutant (one SRAM's write clock inverted, which sign-off's mutants check reads as survivor 9 here).
- The release runs read the locked limits through a link beside the clone; ``signoff lock`` in the working
  checkout passed too.
