The mended VC pick and reset crossing, with a new base and 160 MHz ECO
======================================================================

Two defects of the RTL frozen at 76eb290 were mended together, which moved the RTL freeze to 43ce3e2. An input
picked the ready VC that came last in its round-robin order, so the VC that won last kept winning while it stayed
ready (08543c9). A reset asserted just before a clock edge could load a mix of old and new bits into the
registers that cross to the other domain, since the state that fed them cleared at once (43ce3e2). These runs
rebuilt the base from the mended RTL on the fixed outline, pins, SRAM places and orientations, keep-out and grid,
signed it off at 6.510 ns and ran the 160 MHz ECO on it. Every layout stage ran with 8 threads and the ECO with 4.

Runs
----

- rtl-03: ``make bench``, ``make mutants``, ``make four-state`` and ``make crossing-fanin`` on the mended RTL,
  and ``scripts/crossing_fanin.py`` on the synthesized netlist of 38d0360 (the RTL before the mend).
- mend-1: ``make final`` from the mended RTL, ``signoff run --only slack`` with its own ``--out``, ``make
  clock-report``, ``make loop-clock``, ``make cell-breakdown``, ``make check-floorplan``, ``make route-check``,
  ``make scan-check``, ``make equiv`` and ``make eco-budget``.
- eco-37: ``make eco`` on mend-1, and sign-off's slack check of the ECO layout with its own ``--out``.
- eco-38 to eco-45 and wide-1: the ECO's rounds on mend-1 with one change each, run outside make on scratch
  folders, to find why no round was kept. None of their changes is committed but the report of each round's
  worst paths.
- whole-9: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of d15a3e8, whose records were lost
  with the machine.
- whole-10: ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of dc08319.

The RTL (rtl-03)
----------------

The locked bench passed all 16 runs. Its ``interleave`` run, in which inputs 0 and 1 keep VC 0 and VC 1 busy
with one-flit packets into output 0, counted 512 flits on each of the four input VCs in 2,000 cycles, where
input 0's VC 1 had passed none. A new assertion in the input head holds the pick to the round robin in every
run. The mend keeps the allocation loop's depth: a one-off count outside ``make`` of the logic cells on the
longest path into the ``vc_request`` registers of the synthesized netlists gave 42 on the mended RTL against 43
before it. The four-state runs passed. Coverage passed, and the mutants check passed with two survivors:

.. code-block:: text

   survivor 9 (all): rtl/xbar_reset_sync.sv:37: u_core_reset_sync.sync_second stuck at 1 in
     'test_mode ? rst_n_in : sync_second', in the logic of u_cfg_bus.u_axi_reset_sync.rst_n_sync
   survivor 10 (all): rtl/xbar_sram_2p.sv:15: ... inverted at pin A_CLK of g_port[5].u_input_rx.u_sram.u_macro

Survivor 10 is the SRAM write clock that earlier releases listed as survivor 9. Survivor 9 is new. The core's
synchronized reset copy now also clears the configuration bus's access tracking and return register and holds
its view of the AXI reset low, and with that copy stuck high a core reset leaves them to the next access. The
locked bench has no run that answers an access across a core reset at that moment, so the mutant is listed.

``make crossing-fanin`` traces the synthesized netlist from every register that drives the other clock domain
(34 on each clock) back through logic, two register stages deep. On the mended RTL it passes. On the netlist of
38d0360 it fails with 162 findings:

.. code-block:: text

   68  takes its input from u_axil_slave.state[i]
   34  takes its input from u_cfg_bus.in_flight[i]
   32  takes its input from u_cfg_bus.return_rdata[i]
   18  takes its input from u_axil_slave.access_write
    5  takes its input from u_cfg_bus.identification_read
    1  each from u_cfg_bus.access_fault, both views' second_stage, s_axil_rvalid and s_axil_bvalid

``make crossing-fanin-fails`` runs it on ``tests/cases/crossing_fanin_bad.v``, in which one crossing register
samples a cleared register and another samples a register without reset that samples it. It finds both.

The base (mend-1)
-----------------

Synthesis gave 116,900 cells (117,248 before the mend). The floorplan started at 56.8% and the placed design
with scan flops stood at 62.7%, as before. Global routing read -0.108 ns, +0.218 ns after its repair, and
overflowed by 17 tracks on 14 edges before detailed routing (31 on 28 edges in corr-2). The routed repair ended
at +0.029 ns on the flow's wires. Sign-off's slack check:

.. code-block:: text

   setup func slow  +0.072701 ns at 6.510 ns     hold func slow +0.129259, fast +0.060676 ns
   setup shift slow +12.754576 ns at 40 ns

The clock report passed, with the SRAMs' clocks 0.83 to 0.89 ns ahead of the register tree at their write
pins and 0.92 to 1.02 ns ahead of their read registers, and the register tree's insertion delay at 2.098,
2.295 and 2.499 ns (least, mean, most). The island used 57.0% of its area and the core 68.7%. The cell
breakdown counted 159,560 cells without fill and 4,659 hold cells on shift paths (6,086 in corr-2). The route
check, the scan shift through all 32 chains, the equivalence proof and the floorplan check passed. The base has
280,517 instances, 120,941 of them fill cells, so the ECO budget is 7,978.

The ECO (eco-37)
----------------

At 6.250 ns the base read -0.231 ns and -79.6 ns of TNS on the flow's wires, with recovery at -0.092 ns. No
round was kept:

- Round 1, the recovery round, sized 28 cells of the core reset tree and brought recovery to -0.083 ns before
  routing. Routed, the reset nets that it touched, which keep double spacing, came out longer: 39 of them went
  from 6,639 to 8,328 um in all, and single nets from 222 to 429 um. Recovery fell to -0.137 ns and the round
  was taken back.
- Round 2, the layout tool's routed repair, worked on 8,437 cells of the failing paths, added 2,126 buffers and
  3,740 hold cells on ends that met hold by less than its margin, and estimated -0.187 ns before routing. With
  its new wires it read -0.322 ns and -45.1 ns of TNS, and after mending the new late ends -0.329 ns, so the
  tool undid the round. The ECO then had no engine left.

Sign-off's slack check of the ECO layout, which is the base's, read two misses:

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -0.095062 ns (at least 0), u_core_reset_sync.release_second$_DFF_PN0_/Q
     to u_crossbar.cross_flit[190]$_DFFE_PP0P_/RESET_B; 2 of 26895 endpoints miss, by 0.1895 ns in all
   fail setup/func/slow_1p08V_125C: -0.1873 ns (at least 0), g_port[14].u_input_head.vc_request[50]$_DFF_PP0_/Q
     to g_port[7].u_input_head.vc_request[46]$_DFF_PP0_/D; 543 of 57742 endpoints miss, by 34.24 ns in all

Against island-6 the base enters the ECO with a loop of the same make: ``make loop-clock`` gives the 200 worst
loop paths a mean launch 0.308 ns after capture with derates (0.080 ns without), 5.47 ns of cells and 33.9 cells
on the data path.

Why no round was kept (eco-38 to eco-45, wide-1)
------------------------------------------------

Each change below ran the ECO on mend-1 once. The rounds that were taken back were kept on disk for these
reads.

- eco-38, the ECO's own setup repair in place of the routed repair: 360 changed instances, TNS -71.1 ns, but the
  worst slack fell to -0.308 ns on ``g_port[14].u_input_head.held[1]`` to ``g_port[3].u_input_head.vc_request[2]``.
  That path read -0.069 ns on the base. Its net ``net15183``, 465 um long and driven by an ``sg13g2_inv_1``,
  kept its wire (463.9 um before, 465.3 um after) and one load went up a size, but its coupling capacitance rose
  from 46 to 104 fF, since new wires of the round ran beside it. Its driver's delay rose from 0.568 to 0.768 ns.
  The round's 3,493 rerouted nets were 0.5% longer in all, so the loss came from coupling, not from detours.
- eco-39, the ECO's move-and-size engine: 3,340 changed instances and -1.173 ns.
- eco-40, the routed repair padding only the ends that miss hold: -0.294 ns with its new wires, -0.304 ns
  mended, undone.
- eco-41, as eco-40 with a second try of the routed repair in the same round: -0.304 ns, undone.
- eco-42, as eco-40 without the routed repair's first step, which routes late long nets again on faster layers:
  -0.304 ns, undone.
- eco-43, the flow's routing capacity adjustments set in the ECO: the same figures as eco-37.
- eco-44, as eco-43 with a global route of the whole base before the rounds: the same figures as eco-37.
- eco-45, the ECO's own setup repair with a slack tolerance of 0.1 ns in place of 0.03 ns: it kept rounds at
  -0.308 and -0.223 ns and stopped at -0.223 ns and -67.5 ns of TNS. Sign-off's slack check of that layout, in a
  scratch clone, read setup at -0.16543 ns on 479 ends (22.73 ns in all, worst on a crossbar path) and recovery
  at -0.086339 ns on 2 ends, against -0.1873 and -0.095062 ns on the base's layout. That gain is too small to
  change the ECO's rule for it.
- wide-1, the flow with the layout tool's option that keeps tracks free beside long late nets, gave a layout
  equal to mend-1's, byte for byte, so the option did nothing there.

On this base, every round's routing lost more worst slack than its repair gained, because the new wires coupled
onto long late nets that the round did not touch, and the recovery round's rerouted reset nets detoured. On
corr-2's base the same ECO lost 0.003 ns in its first round and then gained (eco-36). The ECO's settings were
left as they were, and both misses stand in ``signoff/pending`` with these figures.

Clean sign-off run (whole-9)
----------------------------

whole-9 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit d15a3e8 with an empty build
folder. It took 85 minutes. Its layouts came out byte for byte equal to mend-1's (DEF, GDS, netlist and the
flow's SPEF), and its ECO layout equal to its base. The base signed off:

.. code-block:: text

   SIGNOFF PASS carvel_xbar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's checkout. It passed in ``make bench``
on the checkout (3 of 3). The static IR drop was 0.177% (2.12 mV) on VSS, at a hold cell near the south edge, and
0.083% (1.00 mV) on VDD, at 263.5 mW, under the block's limit of 2%. Mutants caught 28 of 30 with survivors 9 and
10, and 20 of 20 in control. The project's own checks passed: four-state on the RTL, the crossing fan-in check,
the shift through all 32 chains, the clock report at both corners, the route check, the equivalence proof and the
cell breakdown. For the ECO revision the ECO budget, the SRAM placement check, the equivalence proof of its
netlist and its shift check passed. ``make views`` wrote both revisions' views, and their cover abstracts were
equal.

The ECO revision failed on its two listed slack misses and on two checks that stop on a layout equal to its base:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 335 s
           error run: frozen.start is the final layout itself
   ERROR goals        4 of 5 items passed, 0 s
           error eco_cells_changed: this run measured no figure cells_added; ...
   SIGNOFF FAIL carvel_xbar-eco160 (not signed off): 26 passed; failed: frozen, goals; open: slack; ...

Those two items were then listed as faults of the command, with the ECO's own count of changes standing in
(commit dc08319), and ``make signoff-eco SIGNOFF_FLAGS=--record`` was started again in the same clone. The
machine was replaced while that run's sign-off was still working, and the clone, with the figures that whole-9
had written to its ``runs/signoff.csv``, was lost with it. whole-10 repeats the whole run.

Clean sign-off run (whole-10)
-----------------------------

whole-10 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit dc08319 with an empty build
folder, beside the project's checkout so that the lock check compares the lock, with sign-off command 1.6d. It
took 257 minutes, most of them in sign-off's ``exceptions`` check, which took 7,471 s on the base.
Synthesis, floorplan, placement, clock trees, routing and GDS took 10 minutes, and the layouts came out with
the same figures as mend-1's and whole-9's: 159,560 placed cells, setup +0.072701 ns at 6.510 ns, hold
+0.129259 ns at slow and +0.060676 ns at fast, shift setup +12.754576 ns. The base signed off:

.. code-block:: text

   SIGNOFF PASS carvel_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed (3 of 3). The static IR drop was 0.17675% (2.12 mV) on VSS and 0.083% (0.996 mV) on
VDD at 263.5 mW, under the block's limit of 2%. Mutants caught 28 of 30, with survivors 9 and 10 as in
rtl-03, and 20 of 20 in control. DRC ran 590 rules with no marker, LVS compared 280,517 instances and the
router's checker found 0 violations. The project's own checks passed: four-state on the RTL, the crossing
fan-in check, the shift through all 32 chains, the clock report at both corners, the route check, the
equivalence proof and the cell breakdown.

The ECO stage kept no round again (-0.231 ns on the flow's wires at 6.250 ns), and the ECO revision's
sign-off ended open on the listed items alone:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  slack        37 of 39 items passed
           fail recovery/func/slow_1p08V_125C: -0.095062 ns (at least 0), 2 of 26895 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.1873 ns (at least 0), 543 of 57742 endpoints miss
   OPEN  goals        4 of 5 items passed
           error eco_cells_changed: this run measured no figure cells_added; ...
   SIGNOFF OPEN carvel_xbar-eco160 (not signed off): 27 passed; open: frozen, slack, goals; not applicable:
     rebuilt, levels, faults, record

So sign-off command 1.6d still stops its frozen check on a layout equal to its start, and both rows stay. The
ECO layout's static IR drop was 0.184% (2.21 mV) on VSS and 0.086% (1.04 mV) on VDD at 274.4 mW, the power at
6.250 ns. Its DRC, LVS and router check passed as the base's did. The ECO budget, the SRAM placement check,
the equivalence proof of the ECO netlist and its shift through all 32 chains passed. ``make views`` wrote both
revisions' views with the same clock insertion delays, and the cover abstracts were equal.

``runs/signoff.csv`` holds the figures that whole-10 wrote for both revisions.
