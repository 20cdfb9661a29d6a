Release 1.3
===========

Release 1.3 is commit 2d209f3. Against release 1.2 it synthesizes the base for speed under the base's own
constraints at 6.510 ns, and it gives the central island's registers and clock gates a clock subtree of their
own below the register tree's root buffer, balanced against the slices before the SRAM tree is timed (`The
160 MHz revision: synthesis for speed and a clock subtree for the island <speed_island.rst>`_, runs speed-1 and
island-4). The RTL (76eb290, ``ROUTE_DEPTH`` 32), the fixed outline (5,207 sites by 662 rows), the pins, the
SRAM places and orientations, the keep-out, the power grid, the constraints and the ECO's rules are release
1.2's. The ECO's instance budget is recounted from the new base (7,954). The later commit 2b92ed5 adds ``make
lef-compare`` and its failing cases; later commits add documents only.

The release runs
----------------

Run release-4 is ``make signoff SIGNOFF_FLAGS="--release"`` in a fresh clone of commit 2d209f3 under the build
cache's folder, next to the folder of the locked limits, with the build folder a link to an empty folder, on 8
sign-off jobs and the layout's pinned thread counts (8, and 4 for the ECO). It rebuilt the base from the RTL,
signed it off, ran its own checks, ran ``make eco`` and the ECO's sign-off and own checks, and wrote the views of
both revisions. The sign-off command was version 1.6d. The clean run with ``--record`` that comes before it is
whole-7 (`Clean sign-off run of the flow with the island's clock subtree <signoff_whole_7.rst>`_), on commit
5c94de5, whose flow and constraints equal 2d209f3's (the commits between them change documents and records
only).

The base
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 835 s
   PASS  lvs          10 of 10 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 1954 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2693 s
           note: survivor 9 (all): rtl/xbar_sram_2p.sv:15: ... inverted at pin A_CLK of g_port[5].u_input_rx.u_sram.u_macro
   PASS  ir           2 of 2 items passed, 2714 s
   PASS  sdc          21 of 21 items passed, 3910 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS carvel_xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed too (design, size, structure, bench, placement, grid, antenna, crossings, coverage,
equiv, macros, rtl, parasitics, electrical, corners, power, gatesim, routing, exceptions, clocks, constrained).
The report marks the run as a release. The record check compared the figures with ``runs/signoff.csv``, which
whole-7 wrote, and found them equal. The base's DEF, GDS and netlist are byte for byte those of whole-7 and
island-4 (``cmp``).

The project's own checks passed in the same clone:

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
     - PASS at the slow and fast corners; SRAM clock advance 0.93 to 1.02 ns at slow
   * - ``make route-check``
     - PASS, 0 router violations; setup +0.073 ns, hold +0.314 ns slow and +0.090 ns fast on the flow's wires
   * - ``make equiv``
     - equivalent (exit 0), 17 s
   * - ``make cell-breakdown``
     - 159,072 standard cells without fill, 6,075 hold cells on shift paths, 669 at the SRAM inputs

The ECO revision
----------------

``make eco`` rebuilt eco-33's rounds on the base (round 3 kept, -0.080 ns and -0.549 ns of TNS on the flow's
wires, 5,645 changed instances of 7,954, 217 s; a fourth round changed no cell), and sign-off then ran
``signoff run signoff/carvel_xbar_eco.toml -D eco_layout=build/eco/final -j 8 --out
build/signoff/carvel_xbar-eco160 --release``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  slack        38 of 39 items passed, 776 s
     fail setup/func/slow_1p08V_125C: -0.041352 ns (at least 0), g_port[4].u_input_head.vc_request[35]$_DFF_PP0_/Q
          to g_port[4].u_input_head.vc_request[40]$_DFF_PP0_/D; 5 of 57742 endpoints miss, by 0.09917 ns in all
   PASS  frozen       6 of 6 items passed, 842 s
   PASS  lvs          10 of 10 items passed, 1835 s
   PASS  drc          3 of 3 items passed, 2148 s
   PASS  ir           2 of 2 items passed, 2609 s
   PASS  sdc          21 of 21 items passed, 3218 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL carvel_xbar-eco160 (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

As in releases 1.1 and 1.2, the ECO revision fails the release bars on its one listed miss alone, since a release
allows no open item (whole-7 read the same miss as SIGNOFF OPEN), and every other check passed. The figures
equal whole-7's, and the record check found them equal to ``runs/signoff.csv``. The ECO layout's DEF, GDS and
netlist are byte for byte those of whole-7 and eco-33. The ECO's own checks passed in the same clone: the budget
(7,954 recounted from the base DEF), all 16 SRAMs in place, the ECO netlist's equivalence to the RTL (16 s), and
the scan shift through all 32 chains. ``make signoff`` then ended with exit status 2, on the failed ECO sign-off
step alone, after ``make views`` had written every view of both revisions. The whole run took 132 minutes.

The views
---------

``make views`` wrote both revisions' views in the same run. Every file of them (GDS, LEF, Liberty and SPEF at
three corners, netlists with and without supplies, SDC by mode and resolved, and the clock latency reports)
equals the one that whole-7 wrote, byte for byte (``cmp``). Each corner's timing model
is written in a session of its own, since with several corners loaded a fast model would take the slow corner's
clock-to-output. In release-4's base models the clock-to-output from ``core_clk`` to a rising
``port00_out_flit[0]`` at the smallest load and transition is 2.734 ns at slow, 1.753 ns at typical and
1.201 ns at fast (first entry of each ``cell_rise`` table, read with a short script outside ``make``).

Before and after
----------------

Release 1.2's figures are those of its release runs (release-3 and release-3 ECO, `Release 1.2
<release_1_2.rst>`_), and its starting utilization that of util-01, which rebuilt release 1.2's layout bit for
bit. Skew and the mean ``core_clk`` register clock arrival are sign-off's own figures (``clock_skew_ns`` and
``clock_latency_ns`` of its report); the base's insertion delay is the clock report's ``core_clk`` register
arrivals at slow (min / mean / max). The starting utilization is the floorplan's figure of the free core and
that of ``make check-floorplan`` on the placed design with its scan flops.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Base synthesized cells (sign-off's count)
     - 113,070
     - 117,232
   * - Base starting utilization, floorplan and placed
     - 55.9% and 63.8%
     - 56.8% and 62.7%
   * - Base placed cells, without fill
     - 156,821
     - 159,072
   * - Base setup slack at 6.510 ns, slow
     - +0.152 ns
     - +0.0747 ns
   * - Base hold slack, slow and fast
     - +0.326 and +0.098 ns
     - +0.307 and +0.088 ns
   * - Base scan shift setup slack at slow
     - +13.49 ns
     - +14.67 ns
   * - Base clock skew, sign-off's figure
     - 0.274 ns
     - 0.258 ns
   * - Base ``core_clk`` register insertion delay at slow (clock report)
     - 2.124 / 2.244 / 2.396 ns
     - 2.170 / 2.275 / 2.421 ns
   * - Base SRAM clock advance at slow (clock report)
     - 1.07 to 1.16 ns
     - 0.93 to 1.02 ns
   * - Base IR drop and power
     - 0.092% (1.10 mV), 255.9 mW
     - 0.089% (1.06 mV), 260.7 mW
   * - ECO setup slack at 6.250 ns, slow
     - -0.094 ns, 51 ends
     - -0.041 ns, 5 ends
   * - ECO hold slack, slow and fast
     - +0.337 and +0.0995 ns
     - +0.332 and +0.099 ns
   * - ECO scan shift setup slack at slow
     - not in release 1.2's records
     - +14.68 ns
   * - ECO placed cells, without fill
     - 159,936
     - 163,554
   * - ECO changed instances
     - 4,828 of 7,841 (3.1% of 156,837)
     - 5,645 of 7,954 (3.5% of 159,088)
   * - ECO clock skew, sign-off's figure
     - 0.300 ns
     - 0.309 ns
   * - ECO mean ``core_clk`` register clock arrival at slow
     - 2.288 ns
     - 2.305 ns
   * - ECO IR drop and power
     - 0.094% (1.13 mV), 267.2 mW
     - 0.093% (1.12 mV), 272.5 mW

The base gives up 0.077 ns of its setup margin at 6.510 ns and 4,160 synthesized cells (+3.7%) for the ECO
revision, whose miss at 6.250 ns falls from 0.094 ns on 51 ends to 0.041 ns on 5 ends. The synthesized netlist is
no longer limited by the allocation loop (`The 160 MHz revision: synthesis for speed and a clock subtree for the
island <speed_island.rst>`_, section "Synthesis for speed"), while the base is still repaired to 6.510 ns and
its margins, which leaves the loop's data path at about 5.40 ns of cells. The SRAM clock advance moved from
1.07 to 1.16 ns to 0.93 to 1.02 ns, within the specification's 0.8 to 1.2 ns.

The abstract against release 1.1
--------------------------------

``make lef-compare`` (commit 2b92ed5), which exited 1, compared release-4's base abstract with that of
release 1.2's layout rebuilt in util-01 (commit bdf8869, release 1.2's flow). util-01's routed figures equal
release-3's, and release-3's abstract equals release 1.1's byte for byte (`Release 1.2 <release_1_2.rst>`_,
section "Views against release 1.1"); util-01's abstract itself was not compared with release 1.1's files.

.. code-block:: text

   pins        1402   1402  equal
   outline   2507.04 x 2509.92 | 2507.04 x 2509.92  equal
   Metal1        29     29 rectangles,      5872502      5872502 um2 covered  equal
   Metal2      1120   1164 rectangles,      6037550      6016098 um2 covered  differ
   Metal3      1885   2034 rectangles,      5975266      5957576 um2 covered  differ
   Metal4      5573   6549 rectangles,      5755931      5659703 um2 covered  differ
   Metal5      3696   3980 rectangles,      5662075      5600113 um2 covered  differ
   TopMetal1     36     36 rectangles,      6190983      6190983 um2 covered  equal
   lef_compare: DIFFER in Metal2, Metal3, Metal4, Metal5

The outline, all 1,402 pins with their direction, use, layers and shapes, the Metal1 obstructions and the
TopMetal1 straps equal release 1.1's. The obstructions of Metal2 to Metal5 do not: they are drawn from the
block's own wiring, as the integration notes specify, so they follow the new layout. Release 1.3 therefore
misses one of its own conditions, an abstract whose obstructions equal release 1.1's; the difference stays
listed. A chip top keeps its floorplan and its connections to the block, since outline and pins are unchanged,
but its router must read the new abstract. The Liberty views' clock latency moved with the tree: at slow the
``core_clk`` registers' insertion delay in the base's views is 2.032 / 2.136 / 2.283 ns (min / mean / max)
against release 1.2's 1.990 / 2.109 / 2.262 ns (Carvel-XBAR integration notes, section "Clock latency in the
timing models"), so a top that balanced its clock to release 1.2's models must be timed again.

What this release leaves open
-----------------------------

- The ECO revision is not signed off. Setup at 6.250 ns misses by 0.041 ns on 5 ends in the allocation loop,
  the best figure of a layout that keeps every target of the base, among the runs of `The 160 MHz revision:
  synthesis for speed and a clock subtree for the island <speed_island.rst>`_. The miss stands in
  ``signoff/pending`` with its runs and what limits it: the loop's data path, which the base leaves at about
  5.40 ns of cells as it repairs to 6.510 ns, and the ECO's moves, which skew the loop's clock.
- The abstract's Metal2 to Metal5 obstructions differ from release 1.1's (above).
- Global routing overflows by 31 tracks on 28 edges before detailed routing (release 1.2: 1 track), at the west
  slice mouth of port 14 and one edge of the south-east slice mouth. Detailed routing is clean.
- 6,075 hold cells sit on shift paths (2,483 in release 1.2), since the scan chains are stitched by location
  and cross between the island's subtree and the slices' (design review finding I3, not taken).
- The layout tool's noise estimate warns at the clock tree stage's repair of 5 nets ahead of reset pins (the
  worst by 0.68 of the supply) and 31 SRAM inputs that could exceed their slew limit (Carvel-XBAR README, section "Status");
  sign-off's electrical and timing checks pass.
- Mutant 9 (one SRAM's write clock inverted) survives the bench, as in release 1.2.
