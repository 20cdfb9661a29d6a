Closing rounds for the 160 MHz ECO on the new base
==================================================

On the base of the AXI reset mend (mend-2) the ECO kept three rounds of the layout tool's routed repair and
stopped where the repair found no step worth its cost: -0.137 ns and -13.5 ns of TNS on the flow's wires, and
-0.0457 ns on 39 ends in sign-off's slack check (eco-46, whole-12). This record gives the tries that followed on
the same base and the clean sign-off run of the ECO revision with the change that was taken. The base, its
sign-off (whole-11) and the ECO's rules are as in `The AXI reset before a handshake, the reset tree, and the
160 MHz ECO on the new base <axi_reset_tree.rst>`_. Every ECO ran with 4 threads.

Runs
----

- eco-51 to eco-55 and eco-57: ``make eco-route`` on mend-2 with one change each, in scratch worktrees outside the
  checkout (eco-54 started from eco-52's routed database), and sign-off's slack check of eco-52's layout with its
  own ``--out``. None of their changes is committed.
- eco-56: ``make eco`` on mend-2 with the closing rounds (commit 225310e), and sign-off's slack check of its
  layout with its own ``--out``.
- whole-13: ``make signoff-eco SIGNOFF_FLAGS=--record`` and ``make views`` on a fresh clone of 225310e.
- eco-58 to eco-66: the ECO's rounds on mend-2 with one change each, run outside make in scratch worktrees of
  24542f2; eco-61 to eco-66 started from eco-56's routed design. None of their changes is committed.
- cpl-1: timing of whole-13's ECO layout in the layout tool on sign-off's slow parasitics of that run, and on
  copies of them with the coupling of chosen nets scaled.

The worst path of eco-46
------------------------

The worst path in both the flow and sign-off runs from ``g_port[7].u_input_head.targetless[3]`` to
``g_port[4].u_input_head.vc_request[14]``. Timed in the layout tool on sign-off's own parasitics of the eco-46
layout, it reads -0.0465 ns against sign-off's -0.0457 ns, and -0.137 ns on the flow's. Its slowest stage is
``sg13g2_o21ai_1`` ``_170001_``, the only size of that cell, which drives 53 fF at a 0.82 ns slew (0.72 ns), so the
next gate takes 0.38 ns as well:

.. code-block:: text

   _170001_/Y output (sg13g2_o21ai_1) (1867, 1903)
   g_port[4].u_input_head.head_port_select[14]$_DFF_PP0_/D input (1844, 1915)
   remap90518/A input (sg13g2_nand3_1) (1650, 1865)

The net runs 257 um to the path's own next gate, and its other load, a register, lies 25 um away. The record of
eco-46 had named the register as the far load, and eco-50 buffered far loads off the failing paths, which left
this path as it was.

The tries (eco-51 to eco-55, eco-57)
------------------------------------

- eco-51, the layout tool's high effort for the ECO session: each round came out equal to eco-46's, since the
  ECO keeps the logic and high effort adds only logic rebuilding and placement of new logic.
- eco-52, more internal rounds in each call of the routed repair: two rounds were kept, at -0.161 and -0.131 ns
  (TNS -11.0 ns, 4,782 changed instances). Sign-off's slack check read -0.047279 ns on 32 ends, 0.539 ns in all,
  against eco-46's -0.045726 ns on 39 ends, 0.605 ns in all: fewer ends, but a worse worst slack.
- eco-53, a buffer (``sg13g2_buf_4``) at a tenth of the way along each wire of a failing path that runs 100 um or
  more from a driver slower than 0.3 ns, after the routed rounds: 216 buffers. The legalizer, with every other
  cell locked, placed them up to 177 um from their points, and the round read -0.583 ns and was taken back.
- eco-54, the same buffers placed only in a free place within 10 um of a point at a tenth to half of the way, on
  eco-52's rounds. With every driver, 141 buffers read -0.557 ns (169 on eco-46's rounds read -0.605 ns), since a
  ``sg13g2_buf_4`` put behind ``sg13g2_buf_4`` and ``sg13g2_inv_8`` drivers of 500 to 700 um nets only added its
  own delay. Held to drivers of strength 2 or less on wires of 100 to 400 um, 106 buffers read -0.162 ns, since a
  buffer behind a ``sg13g2_buf_2`` cost more than it gained. Held to logic gates, 78 buffers read -0.155 ns and
  -14.3 ns of TNS against -0.131 and -11.0 ns. Every form was taken back.
- eco-55, the logic gate form as the first round on the base: 160 buffers, kept at -0.206 ns with 1.4% less TNS,
  but the routed round after them read -0.309 ns and was taken back, so the ECO ended at -0.206 ns.
- eco-57, the closing rounds below after eco-52's rounds: the first closing round changed no cell, so the ECO
  ended at eco-52's -0.131 ns.

The worst path's own gate got no buffer in any form of eco-54 and eco-55: no free place for a
``sg13g2_buf_4`` (3.84 um) lay within 40 um of any point along its wire. In the rows from x 1640 to 1880 um and
y 1880 to 1925 um only 107 um of row length is free, about 4%, in gaps narrower than that buffer. The buffers
that were placed moved the paths around them by as much as they gained: in eco-54's last form the worst path's
cells were unchanged, yet its capture clock came 0.010 ns earlier and its data 0.029 ns later, from the new
wires' coupling.

The closing rounds (eco-56)
---------------------------

The layout tool prices 1% of the period at up to 81% of cell area where a clock is narrowly missed, while the
ECO gives 20%. At an even higher price from the first round (100%, eco-47), the repair lost 0.157 ns of worst
slack to its new wires. Once the routed rounds stop, the remaining changes are few, so closing rounds run the same routed
repair at the near miss's price. On mend-2 three closing rounds were kept, and the fourth changed no cell:

.. code-block:: text

   eco round 3: setup WNS -0.137 ns, TNS -13.529 ns at slow; 4909 changed instances; kept
   eco round 4: the repair changed no cell
   eco round 5: closing, setup WNS -0.141 ns, TNS -12.044 ns at slow; 4976 changed instances; kept
   eco round 6: closing, setup WNS -0.122 ns, TNS -11.699 ns at slow; 5024 changed instances; kept
   eco round 7: closing, setup WNS -0.124 ns, TNS -10.777 ns at slow; 5072 changed instances; kept
   eco round 8: the repair changed no cell

Hold stayed at +0.242 ns at slow and +0.084 ns at fast, recovery at +1.461 ns, and the router left no
violation. ``make eco`` in the checkout and in the scratch worktree wrote the same routed DEF byte for byte.
Sign-off's slack check of the ECO layout read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.045123 ns (at least 0), g_port[2].u_input_head.targetless[0]$_DFF_PP1_/Q
     to g_port[7].u_input_head.vc_request[13]$_DFF_PP0_/D; 26 of 57746 endpoints miss, by 0.4408 ns in all

That is better than eco-46 on each count (-0.045726 ns on 39 ends, 0.6052 ns in all), though by only 0.0006 ns
on the worst end, and still short of the -0.017 ns on 1 end that eco-36 reached on the RTL before the last two
mends. The closing rounds were taken (commit 225310e): ``make eco`` now runs ``ECO_ENGINE = routed closing``.

Clean sign-off run (whole-13)
-----------------------------

whole-13 is ``make signoff-eco SIGNOFF_FLAGS=--record`` and then ``make views`` on a fresh clone of 225310e,
beside the checkout, with sign-off command 1.6d. Its build folder began with whole-12's synthesis and base layout
stages, whose inputs had not changed, so ``make`` redid the ECO and its final stage alone. Its first start ran out
of memory ten minutes into sign-off, while a CI dry run, a slack check and ECO tries shared the machine; the
kernel stopped the sign-off process, and the ``make views`` that followed wrote both revisions' views. The
sign-off was started again alone in the same clone and took 133 minutes, 7,909 s of them in the ``exceptions``
check. The ECO layout came out byte for byte equal to eco-56's (routed DEF and GDS), and the revision ended open
on its listed setup miss alone:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.045123 ns (at least 0), 26 of 57746 endpoints miss
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN carvel_xbar-eco160 (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels,
     faults, record

Recovery met 6.250 ns by 1.475 ns, hold by 0.216 ns at slow and 0.082 ns at fast, and shift setup by 15.59 ns.
The static IR drop was 0.105% (1.27 mV) on VSS and 0.089% (1.07 mV) on VDD at 270.3 mW. DRC, LVS and the
router's check passed. The ECO budget (5,072 of 8,137), the SRAM placement check, the equivalence proof of the
ECO netlist (EQUIVALENT) and its shift through all 32 chains passed. The base's clock latency reports of the
views equal whole-12's, the ECO's mean register insertion delay at slow is 2.201 ns (2.196 ns in whole-12), and
the cover abstracts of both revisions were equal. ``runs/signoff.csv`` holds the ECO revision's figures from this
run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - eco-46
     - eco-52
     - eco-56
     - whole-13 ECO
   * - flow's wires, WNS and TNS (ns)
     - -0.137, -13.53
     - -0.131, -11.02
     - -0.124, -10.78
     - -0.124, -10.78 (the ECO rounds of the run)
   * - sign-off setup at 6.250 ns (ns)
     - -0.0457, 39 ends
     - -0.0473, 32 ends
     - -0.0451, 26 ends
     - -0.0451, 26 ends
   * - changed instances of 8,137
     - 4,909
     - 4,782
     - 5,072
     - 5,072

The tries after whole-13 (eco-58 to eco-60)
-------------------------------------------

- eco-58, the layout tool's option that keeps tracks free beside long late nets, in the ECO's options: rounds 1 to
  6 came out equal to eco-56's, and the run was stopped. As in the flow (wide-1), the option changed nothing.
- eco-59, the cells within 8 um of the failing paths' cells left free to move in the routed rounds (35,824 cells,
  still under dont_touch), so that the legalizer could make room beside the weak gates: the first round's repair
  placed 1,325 buffers, the legalizer moved cells up to 195 um, 6,280 nets lost their wires, and the layout
  tool's own timing of the new wires read -0.255 ns, so it took its round back. The first two rounds changed no
  cell, and the run was stopped.
- eco-60, the routed repair with the last steps for near misses that the ECO leaves out, since they may change
  the clock tree: rounds 1 to 6 came out equal to eco-56's, and the run was stopped.

Coupling on the failing paths (cpl-1)
-------------------------------------

Timed in the layout tool on sign-off's slow parasitics, whole-13's ECO layout reads -0.0450 ns on 26 ends, as
sign-off does. The worst paths to these 26 ends cross 552 nets, 116 of them 100 um long or more. On those 116 the
coupling capacitances make up a median 33% of the net's wire capacitance in sign-off's SPEF, which times them as
grounded. With the coupling capacitances of the 424 nets of 100 um or more on the worst paths to the 109 ends under
+0.03 ns scaled in a copy of that SPEF, the same timing read:

.. code-block:: text

   coupling as extracted   WNS -0.0450 ns, TNS -0.4531 ns, 26 failing ends
   coupling x 0.75         WNS +0.0004 ns, TNS  0.0000 ns,  0 failing ends
   coupling x 0.5          WNS +0.0084 ns, TNS  0.0000 ns,  0 failing ends

This is an estimate of how much the coupling on those nets weighs, not a layout: a quarter less of it would close
the revision.

Routing the long nets again (eco-61 to eco-66)
----------------------------------------------

Each of these ran one kind of round on eco-56's routed design: the long nets (100 um or more) of the worst paths
to the N worst ends under the ECO's setup margin lost their wires and were routed again, with every cell as it
was, most of them with a routing rule of twice each layer's spacing.

- eco-61, the rule given before global routing: for N = 100 (372 nets) global routing dropped the rule on 368
  nets for congestion and rerouted nets around them, and the round read -0.890 ns and -400.4 ns of TNS on the
  flow's wires and was taken back. For N = 300 (882 nets, the rule dropped on 877) the run was stopped during
  detailed routing.
- eco-62, the rule given after global routing, so that the detailed router alone keeps it: N = 100 (372 nets)
  read -0.795 ns, N = 30 (111 nets) -0.643 ns. For N = 30 the router could not keep the spacing at 902 places
  beside fixed wires, nor on 1,075 um of 63 nets' wire near their pins. Both were taken back.
- eco-63, the same 111 nets routed again without the rule: -0.314 ns and -25.1 ns of TNS, taken back.
- eco-64, the 111 nets' wires taken off after global routing, so that the detailed router routes them along
  their earlier global routes: -0.568 ns with the rule and -0.295 ns without it, both taken back.
- eco-65, the 111 nets also held to Metal4 and Metal5 by the layout tool's per-net layer setting: -0.454 ns with
  the rule given after global routing, -0.464 ns along their earlier global routes with the rule, and -0.384 ns
  without the rule, all taken back.

- eco-66, the other way round, in one session outside the ECO's rounds: the 116 long nets of the 26 failing paths
  kept their wires and got the rule, and 210 of their neighbours (nets on the next track over 10 um or more, with
  0.2 ns of slack or more, no clock net) lost their wires and were routed again along their earlier global routes.
  The router kept the victims' own wires at the default spacing, and the TNS on the flow's wires rose from -10.4
  to -16.0 ns (397 failing ends, from 301). With the 424 nets of cpl-1 and 788 neighbours it rose to -42.4 ns.

In eco-56 the long nets of the 26 failing paths run 85% of their length on Metal4 and Metal5, against 48% for all
nets. Routed again within the ECO, in every form above, they came out slower than the routes that they had, and
the wider spacing made them slower still, so the ECO cannot take the coupling off them.

What is open
------------

The ECO revision is not signed off: it misses 6.250 ns by 0.045 ns on 26 ends, which stands in
``signoff/pending``. Within the ECO's rules (sizes, buffers and moves on a frozen clock tree and placement of the
SRAMs), the repair stops with 3,065 of the 8,137 allowed changes unspent, because the island's rows have no room
for the buffers that the worst stages need, and new wires there moved the paths around them by up to 0.04 ns
(eco-54), about what a round gains. Coupling on the failing paths' long nets weighs enough that a quarter less of
it would close the revision (cpl-1), but every reroute of those nets within the ECO lost more than it saved
(eco-61 to eco-66). Room near the loop's weak gates, or free tracks beside its long nets, would have to be left by
the base's placement and routing, which changes the base and its sign-off, and was not tried in this record.
