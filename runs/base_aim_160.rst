The base laid out at the 160 MHz clock
======================================

On the base of the AXI reset mend (mend-2), laid out with placement, the clock trees and every repair timed at
6.510 ns, the 160 MHz ECO stopped at -0.0451 ns on 26 ends of the allocation loop (whole-13). Its tries showed
that coupling on the loop's long Metal4 and Metal5 nets decides the miss, and that no reroute within the ECO takes
it off them (`Closing rounds for the 160 MHz ECO on the new base <eco_closing.rst>`_). The specification designs
every stage for 6.250 ns, since the ECO may only size, buffer and move cells, but the layout was still timed at the
base clock. This record gives the base laid out at the ECO's clock. The synthesized netlist is mend-2's, since
synthesis did not change. Every layout stage ran with 8 threads and the ECO with 4.

Runs
----

- base-1: the flow from mend-2's netlist with the ECO's layout constraints (6.250 ns, AXI at 12.500 ns) in place
  of the base's for floorplan, placement, clock trees and routing, in a scratch worktree of ff1dde5.
- base-2: base-1 with the layout tool's option that keeps tracks free beside long late nets, from base-1's
  clock trees on.
- base-3: the base's constraints with the repairs' setup margins raised by the 0.26 ns between the two clocks
  (0.36 ns before routing, 0.26 ns in the routed repair).
- eco-67: ``make eco`` on base-1, and sign-off's slack check of its layout with the ECO's configuration and its
  own ``--out``. ``make eco`` in the worktrees of whole-14 (87528b9) and of d9f37b8 gave the same layout, and
  ``make views`` ran in the latter.
- whole-14: ``make signoff-base SIGNOFF_FLAGS=--record`` in a clean worktree of commit 87528b9, which makes
  base-1's constraints the flow's; its build folder began with mend-2's synthesis, whose inputs had not changed.
  Its routed DEF is byte for byte equal to base-1's.

The layouts (base-1 to base-3)
------------------------------

Timed on the flow's wires, base-1 meets the base clock with more than four times mend-2's margin, and reads
-0.013 ns on 3 ends at 6.250 ns, where mend-2 reads -0.206 ns on 786 ends (the ECO's round 0). The lines below
come from mend-2's route log and from whole-14's, whose layout equals base-1's:

.. code-block:: text

   mend-2 routed: setup WNS 0.054 ns at slow (6.510 ns); 162731 cells, 3202793 um2 of standard cells
   base-1 routed: setup WNS 0.247 ns at slow (6.510 ns); 166128 cells, 3239751 um2 of standard cells
   base-1 routed_aim: setup WNS -0.013 ns at slow, tns max -0.023 (6.250 ns)

base-2 came out byte for byte equal to base-1 (routed DEF), so the option again changed nothing. base-3 kept the
base's constraints and only aimed the repairs further. It read +0.125 ns at 6.510 ns with 161,057 cells, which is
about -0.135 ns at 6.250 ns for paths between registers, so placing and building the trees at the tighter clock,
not the repairs' margin alone, gave most of base-1's gain. That is read from these two runs, not taken apart
further.

The ECO on base-1 (eco-67)
--------------------------

The ECO's routed repair and closing rounds each changed no cell on base-1's three failing ends, so no round was
kept and the ECO layout is the base's. Sign-off's slack check of that layout at 160 MHz passed every item:

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.043323 ns (at least 0), g_port[0].u_input_head.vc_request[12]$_DFF_PP0_/Q
     to g_port[9].u_input_head.vc_request[43]$_DFF_PP0_/D
   pass recovery/func/slow_1p08V_125C: 0.62403 ns (at least 0)
   pass hold/func/fast_1p32V_m40C: 0.073978 ns (at least 0)
   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
     carvel_xbar-eco160:slack:setup/func/slow_1p08V_125C: remove the row

Hold at slow read +0.2701 ns and shift setup at slow +15.897 ns. The pending row of the 160 MHz setup miss is
removed. Recovery at 6.250 ns fell from mend-2's +1.475 ns to +0.624 ns and is still met. Its worst path now runs
from the core reset synchronizer to ``g_port[14].u_input_rx.remaining[4]``; why it lost that margin was not taken
apart.

Clean sign-off run of the base (whole-14)
-----------------------------------------

whole-14 is ``make signoff-base SIGNOFF_FLAGS=--record`` in a clean worktree of commit 87528b9, beside the
checkout, with sign-off command 1.6d. Its build folder began with mend-2's synthesis, and ``make`` built the layout
stages, whose routed DEF came out byte for byte equal to base-1's. The run took 132 minutes, 7,712 s of them in
the ``exceptions`` check, alone on the machine, whose memory in use peaked at 40 GB. The base signed off:

.. code-block:: text

   PASS  slack        39 of 39 items passed
           setup/func/slow_1p08V_125C: 0.30332 ns (at least 0), g_port[0].u_input_head.vc_request[12]$_DFF_PP0_/Q
             to g_port[9].u_input_head.vc_request[43]$_DFF_PP0_/D
           recovery/func/slow_1p08V_125C: 0.88403 ns (at least 0)
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.089917 % (at most 2), 1.08 mV; drop/VSS: 0.088583 % (at most 2), 1.06 mV
   SIGNOFF PASS carvel_xbar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the worktree, which lies outside the project's folder; ``signoff lock``
in the checkout passed. Hold was +0.2701 ns at slow and +0.0740 ns at fast, shift setup +15.897 ns, power 259.7 mW
(258.4 mW on mend-2), and DRC, LVS, the router's check, the bench (throughput 1.00, head latency 6 cycles) and the
mutants (28 of 30, 20 of 20) passed. The own checks that ``make signoff-base`` runs after it passed: the
four-state runs, the crossing fan-in, the shift through all 32 chains, the clock report, the routed gate and the
equivalence of the final netlist. The cell breakdown counts 4,648 hold cells on shift paths (5,873 on mend-2) and
21,637 setup repair buffers and inverters. ``runs/signoff.csv`` holds the base's figures from this run.

``make views`` on base-1's and eco-67's layouts, in a worktree of commit d9f37b8, wrote both revisions' views in
5 minutes. Their clock latency reports are equal, since the layouts are, and the mean ``core_clk`` register
insertion delay at slow is 2.254 ns (2.156 ns on mend-2). The cover abstracts of both revisions are equal.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - mend-2 (whole-11, whole-13)
     - base-1 (whole-14, eco-67)
   * - flow's wires, setup WNS at 6.510 ns (ns)
     - +0.054
     - +0.247
   * - flow's wires, setup WNS and TNS at 6.250 ns (ns)
     - -0.206, -48.36 (786 ends) before the ECO
     - -0.013, -0.023 (3 ends)
   * - sign-off setup at 6.510 ns, base (ns)
     - +0.1479
     - +0.3033
   * - sign-off setup at 6.250 ns, ECO layout (ns)
     - -0.0451, 26 ends
     - +0.0433
   * - recovery at 6.250 ns, ECO layout (ns)
     - +1.475
     - +0.624
   * - cells placed
     - 162,731
     - 166,128
   * - global routing overflow before detailed routing
     - 45 tracks on 40 edges
     - 33 tracks on 30 edges
   * - ECO changed instances
     - 5,072 of 8,137
     - 0 of 8,307

What is open
------------

The ECO revision on this base has had sign-off's slack check alone. Its whole sign-off run with ``--record``
(``make signoff-eco``), with the frozen, budget, equivalence and scan checks of the ECO, has not been run, so it is
not signed off yet. The ECO's budget in its sign-off configuration follows the new base: 8,307 instances, 5% of
166,144 without fill cells (``make eco-budget``).
