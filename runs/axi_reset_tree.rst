The AXI reset before a handshake, the reset tree, and the 160 MHz ECO on the new base
=====================================================================================

An AXI reset asserted after the slave raised its ready outputs, and before the edge that would take the
handshake, let the core perform a write that no master had issued. The slave's transfer state, which resets from
the synchronized copy of the AXI reset, stepped from HANDSHAKE to REQUEST at that edge although the reset had
already cleared the ready outputs, and the request registers took the address and data that the master drove in
reset. The configuration bus, whose view of the AXI reset still held the sample from before that edge, took the
request. The mend (commit 0124eaa) moved the RTL freeze, so the base was rebuilt on the fixed outline, pins, SRAM
places and keep-out. That rebuild was also used to find why the reset tree had lost its recovery margin and why
no ECO round survived routing on the base of 43ce3e2. Every layout stage ran with 8 threads and the ECO with 4.

Runs
----

- rtl-04: ``make bench``, ``make four-state``, ``make crossing-fanin``, ``make cfg-reset-cut`` and
  ``make cfg-reset-cut-fails`` on the mended RTL, and the locked bench's ``reset_axi`` run on 43ce3e2's RTL and
  on each half of the mend alone.
- tree-0: ``make final`` of 0124eaa, the mended RTL with the reset tree of 43ce3e2.
- mend-2: ``make final`` of 3c62229, the reset tree without single-fanout buffers and with its nets kept from
  repair, with ``make route-check``, ``make check-floorplan``, ``make cell-breakdown`` and ``make eco-budget``.
- eco-46: ``make eco`` on mend-2, and sign-off's slack check and frozen check of the ECO layout, each with its
  own ``--out``.
- eco-47 to eco-50: the ECO on mend-2 with one change each, in scratch worktrees outside the checkout. None of
  their changes is committed.
- whole-11: ``make signoff-base SIGNOFF_FLAGS=--record`` on a fresh clone of 3c62229.
- whole-12: ``make signoff-eco SIGNOFF_FLAGS=--record`` and ``make views`` on a fresh clone of 6096236.

The RTL (rtl-04)
----------------

The slave now goes back to IDLE from HANDSHAKE unless the master's valids are still high at the handshake
edge, since a master in reset drives its valids low. Where the reset falls inside the setup window of that edge,
the request registers can still load a mix of bits, so the bus now takes a request only at the third core edge
that sees it. Its view of the AXI reset then holds a sample of the port taken after the edge that formed the
request, and a cut request is seen with the slave in reset. An answer now comes one ``axi_clk`` cycle later,
well inside the 32-cycle bound.

On 43ce3e2's RTL the locked bench's ``reset_axi`` run failed in all four rounds:

.. code-block:: text

   BENCH FAIL reset_axi: route entry 1c24 reads 00000007 after an AXI reset asserted before the handshake of a
     write to 1c14, expected 00000018 (cycle 3872)

With the mend every run of the locked bench passed (16 of 16), and so did the four-state runs and the crossing
fan-in check (34 crossing registers on each clock). Either half of the mend alone also passes ``reset_axi``,
because in that zero-delay run the reset falls half a cycle before the edge. The setup-window case is covered
by the new bench of the configuration bus alone, ``make cfg-reset-cut``, in which the reset port falls 1 ps
after the edge that forms the request. The bus must then broadcast and answer nothing, and a plain write before
the cut and one after the reset must each be taken once. On a bus that takes a request at its first edge the
bench fails both cut cases (``make cfg-reset-cut-fails``). It checks the bus alone, with the slave's request
modelled by the bench, and a zero-delay simulation shows a metastable sample only as one taken high.

Why the reset tree lost its recovery margin (tree-0, mend-2)
------------------------------------------------------------

In whole-10 the worst recovery path ran through 13 tree buffers and 30 repair buffers, 5.0 ns from the
synchronizer to a crossbar register's reset pin, and met 6.510 ns by 0.165 ns (0.838 ns in whole-8):

- Above the second level, the branches' 300 um span let few points join, so levels 3 to 6 went from 176 to 58
  buffers. Most of them drove a single buffer at their own place, such as ``core_reset_buffer_5_46``, ``4_28``
  and ``3_93`` on the worst path.
- The tree's buffers were kept from repair, but its nets were not. On the global routes, where spaced tree nets
  had detoured round crowded tracks, the repair of slew, load and noise strung up to eight buffers along each
  detour. ``core_reset_6_46`` reached ``core_reset_buffer_5_46``, 90 um away, through eight buffers that ran
  340 um west and back.

The flow now passes a group of one point up to the next level without a buffer, hands a level of branches that
joins no two points over to the halving trunk, and keeps the tree's nets from repair as well as its buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Flow's wires, slow corner
     - tree-0
     - mend-2
   * - reset tree buffers
     - 4,989
     - 4,634
   * - worst recovery at 6.510 ns
     - +0.188 ns
     - +2.428 ns
   * - worst recovery at 6.250 ns, ECO round 0
     - n/a
     - +1.458 ns
   * - setup at 6.510 ns, routed
     - +0.034 ns
     - +0.054 ns
   * - hold at slow and fast, routed
     - +0.123, +0.072 ns
     - +0.234, +0.082 ns
   * - global routing overflow before detailed routing
     - 35 tracks on 33 edges
     - 45 tracks on 40 edges
   * - router violations
     - 0
     - 0

On mend-2 the worst recovery path takes 12 tree buffers and no repair buffer. The layout tool's noise estimate
still names a few tree nets, up to 6 at the routed repair (``core_reset_6_12``, 0.70 of the supply), against 1
in mend-1's logs. Its noise repair had answered the others with the buffers that made the detours. mend-2
has 162,747 cells without fill (5,873 hold cells on shift paths) and a placed utilization of 62.6%, and its
281,926 instances set the ECO budget at 8,137.

The ECO (eco-46)
----------------

At 6.250 ns mend-2 read -0.206 ns and -48.4 ns of TNS on the flow's wires, with recovery met by 1.458 ns, so the
ECO ran no recovery round. Three rounds of the routed repair were kept, and the fourth found no step worth its
cost:

.. code-block:: text

   eco round 1: setup WNS -0.225 ns, TNS -20.594 ns at slow; 3557 changed instances; kept
   eco round 2: setup WNS -0.144 ns, TNS -14.861 ns at slow; 4813 changed instances; kept
   eco round 3: setup WNS -0.137 ns, TNS -13.529 ns at slow; 4909 changed instances; kept
   eco round 4: the repair changed no cell

Sign-off's slack check of the ECO layout read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.045726 ns (at least 0), g_port[7].u_input_head.targetless[3]$_DFF_PP1_/Q
     to g_port[4].u_input_head.vc_request[14]$_DFF_PP0_/D; 39 of 57746 endpoints miss, by 0.6052 ns in all

Recovery is met, so its pending row was removed. Sign-off's frozen check, which had stopped on an ECO layout
equal to its base, passed 6 of 6 items on this one, and the goal on changed instances read 4,909 of 8,137, so
the two rows that listed them as faults of the command were removed too. The worst path ends in ``sg13g2_o21ai_1`` ``_170001_``, the only size of that
cell, which drives 53 fF with a 0.82 ns slew, because its net runs 257 um to the path's next gate
(``remap90518``, an ``sg13g2_nand3_1``). Its other load, the D pin of
``g_port[4].u_input_head.head_port_select[14]``, lies 25 um from it. The launch clock arrives 0.26 ns after the
capture clock with the derates.

So the rounds now survive routing on this base. On mend-1 the first round was the recovery round, whose
rerouted spaced reset nets detoured, and the routed repair's first round read -0.329 ns with its new wires. On
mend-2 no recovery round runs, and the routed repair's first round lost 0.019 ns of worst slack, inside the
0.03 ns tolerance, while cutting the TNS from -48.4 to -20.6 ns, and the rounds after it gained.

Single changes (eco-47 to eco-50)
---------------------------------

The repair's last round reported that no step gained more than it cost, so three changes to the ECO were each
tried once on mend-2:

- eco-47, speed priced at its top (``area_per_period`` 100 in place of 20), since the ECO's limit counts
  instances, not area: the first round changed 3,805 instances and read -0.363 ns, and was taken back.
- eco-48, a setup margin of zero in place of 0.04 ns, since the flow reads these ends worse than sign-off: the
  repair changed no cell in its first round.
- eco-49, a hold pad of 0.03 ns in the routed repair in place of 0.08 ns, since each round is extracted at
  both corners and taken back if hold fails: the first round cut the TNS to -18.1 ns but read -0.261 ns, and
  was taken back.

In eco-47 and eco-49 the first round's new wires moved the worst slack by more than its repair gained, as on
mend-1. A fourth try took the worst path's far load for one off the path:

- eco-50, a round after the routed repair that puts the far side loads of the worst 500 paths' nets behind a
  new ``sg13g2_buf_2`` at the driver, where the net runs 60 um or more to loads off every failing path and
  those loads keep 0.3 ns of slack. It buffered 47 nets and cut the TNS from -13.53 to -13.03 ns, but the worst
  slack stayed at -0.137 ns, since the far load of the worst path's net is the path's own gate, and the round
  was taken back because the router shut in a pin of a new buffer, which the ECO's retry can only mend for a
  cell that had a place before the round.

None of these changes was taken, and the ECO stays as committed. The setup miss stands in ``signoff/pending``
with eco-46's figure. It is short of the -0.017 ns on 1 end that eco-36 reached on the RTL before the last two
mends.

Clean sign-off runs (whole-11, whole-12)
----------------------------------------

whole-11 is ``make signoff-base SIGNOFF_FLAGS=--record`` on a fresh clone of 3c62229 with an empty build
folder, beside the project's checkout so that the lock check compares the lock, with sign-off command 1.6d. It
took 135 minutes, 7,360 s of them in sign-off's ``exceptions`` check. Its layouts came out byte for byte equal to
mend-2's (routed DEF and GDS). The base signed off:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  exceptions   3 of 3 items passed, 7360 s
   SIGNOFF PASS carvel_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup met 6.510 ns by 0.147872 ns, recovery by 1.473 ns (from ``core_rst_n`` to the synchronizer; the tree's
worst path has 2.46 ns), hold by 0.169 ns at slow and 0.059 ns at fast, and shift setup by 15.60 ns. The static
IR drop was 0.101% (1.21 mV) on VSS and 0.085% (1.02 mV) on VDD at 258.4 mW, under the block's limit of 2%.
Mutants caught 28 of 30, with survivors 9 and 10 as in rtl-03, and 20 of 20 in control. DRC, LVS and the
router's check passed. The project's own checks passed: four-state on the RTL, the crossing fan-in check, the
shift through all 32 chains, the clock report at both corners, the route check, the equivalence proof and the
cell breakdown. ``runs/signoff.csv`` holds the base's figures from this run.

whole-12 is ``make signoff-eco SIGNOFF_FLAGS=--record`` and then ``make views`` on a fresh clone of 6096236,
beside the checkout, with sign-off command 1.6d. Its first start, on 8c10db7, stopped sign-off's frozen check at
once on a missing base DEF, since ``make signoff-eco`` did not build the base's final layout when it ran alone.
Commit 6096236 makes it do so, and the run was started again. The sign-off took 128 minutes, 7,542 s of
them in the ``exceptions`` check. The ECO layout came out byte for byte equal to eco-46's, and the revision ended
open on its listed setup miss alone:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.045726 ns (at least 0), 39 of 57746 endpoints miss
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN carvel_xbar-eco160 (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels,
     faults, record

Recovery met 6.250 ns by 1.475 ns, hold by 0.212 ns at slow and 0.081 ns at fast, and shift setup by 15.59 ns.
The static IR drop was 0.106% (1.27 mV) on VSS and 0.089% (1.07 mV) on VDD at 270.3 mW. DRC, LVS and the
router's check passed. The ECO budget (4,909 of 8,137), the SRAM placement check, the equivalence proof of the
ECO netlist and its shift through all 32 chains passed. ``make views`` wrote both revisions' views, whose clock latency reports equal those that ``make views`` wrote in the checkout from mend-2 and eco-46, and their cover abstracts were equal.
``runs/signoff.csv`` holds the ECO revision's figures from this run.
