The ECO on the base laid out at the 160 MHz clock
=================================================

The base is laid out at 6.250 ns (`The base laid out at the 160 MHz clock <base_aim_160.rst>`_), and on it the
timing ECO keeps no round, so the ECO revision's layout is the base's. Sign-off's frozen check then has no
second layout to judge, and the instance count of the ECO's goal, which comes from that check, has no figure.
A run of sign-off's ``frozen`` and ``goals`` checks alone on that layout printed:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 43 s
           error run: frozen.start is the final layout itself
   ERROR goals        0 of 5 items passed, 0 s
           error eco_cells_changed: this run measured no figure cells_added; it has none

The other four goal errors of that run came from leaving out the checks that measure their figures. This
record gives the rounds that were tried on the base, why none was kept, and the whole sign-off run of the ECO
revision that followed. The machine had been replaced, so ``make final`` first rebuilt the base from an empty
build folder at commit 4f83cbe; its route log gives the same routed lines as base-1's, and the ECO starts from
the same three failing ends.

Runs
----

Each ECO ran with 4 threads on that rebuilt base, in a build folder of its own.

- eco-68: ``make eco`` at commit 4f83cbe, with the engines ``routed closing``.
- eco-69: the same with ``ECO_ENGINE=repair``, the ECO's setup repair.
- eco-70: the same with ``ECO_ENGINE=loop``, which moves the failing paths' cells toward their pins and sizes
  the worst paths.
- eco-71: eco-68 with the routed repair's hold repair padding only the ends that miss the margin (commit
  a7037c3). ``make eco`` at that commit gave the same rounds.
- whole-15 ECO: ``make signoff-eco SIGNOFF_FLAGS=--record`` in a clean clone of commit a9ad64b beside the
  checkout, whose build folder began with the synthesis, layouts and ECO of eco-71, which ``make`` found
  current.

The rounds
----------

On the ECO's own wires the base misses 6.250 ns by 0.013 ns on 3 ends of the allocation loop, all from
``g_port[0].u_input_head.vc_request[12]`` to ``g_port[9].u_input_head``. The worst of these paths has 45 cells,
and its capturing clock arrives 0.27 ns before the launching one. Sign-off's slack check of the same layout
passes it by 0.0433 ns (eco-67).

.. code-block:: text

   eco round 0: setup WNS -0.013 ns, TNS -0.023 ns at slow; hold WNS 0.236 ns at slow, 0.070 ns at fast
   eco round 0: recovery WNS 0.588 ns at slow

In eco-68 the routed repair sized 24 cells and added 35 buffers on the failing paths, which its estimate put
at +0.001 ns. Its hold repair then padded 3,517 ends that met hold by less than the routed margin of 0.08 ns
with 3,820 hold buffers, and 2,747 nets lost their wires. Routed again, the round read -0.042 ns, and the
layout tool undid it. The closing round did the same. The ECO's own hold repairs already pad only the ends that
miss the margin; the routed repair now gets the same hold options (eco-71). Its round then changed 100 cells
and 91 nets, routed to -0.019 ns with the TNS at -0.023 ns, and the layout tool undid it again, since its new
wires cost more worst slack than it gained. The closing round, with 47 buffers, ended the same way.

.. code-block:: text

   eco-68 routed round:  With the new wires: setup slack -0.042, total -0.078, hold slack 0.072
   eco-71 routed round:  Round 1 undone: what it won weighs less than what it lost in total slack, hold or
                         limits: setup slack -0.019, total -0.023, hold slack 0.081

The setup repair of eco-69 found 29 ends under its margin, and took back each of its steps as no gain. The
loop round of eco-70 moved 723 cells and sized 424, and its rerouted nets took setup to -1.038 ns, so the ECO
took it back. The ECO's rounds are judged within 0.03 ns of routing noise, and on this base every repair that
was tried stays inside that noise or loses more, so no round is kept and the ECO layout's DEF equals the base's
byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Run
     - Engine
     - Round
     - Outcome
   * - eco-68
     - routed, closing
     - 35 buffers, 24 sizes, 3,820 hold buffers
     - -0.042 ns routed, undone by the layout tool
   * - eco-69
     - repair
     - no step that gained
     - no cell changed
   * - eco-70
     - loop
     - 723 cells moved, 424 sized
     - -1.038 ns, TNS -259.4 ns, taken back
   * - eco-71
     - routed, closing, hold pads only on misses
     - 35 buffers, 24 sizes
     - -0.019 ns routed, undone by the layout tool

The whole sign-off run (whole-15 ECO)
-------------------------------------

With both items listed in ``signoff/pending``, ``make signoff-eco`` with ``--record`` took 115 minutes in all,
alone on the machine. Sign-off ended open on those two items alone:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1259 s
   OPEN  frozen       0 of 1 items passed, 508 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN carvel_xbar-eco160 (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt,
     levels, faults, record

Setup at 6.250 ns read +0.043323 ns, recovery +0.62403 ns, hold +0.2701 ns at slow and +0.073978 ns at fast,
the same as in eco-67. Power on the workload at 6.25 ns was 270.5 mW, and the static drop 0.094% (1.12 mV) on
VDD and 0.092% (1.11 mV) on VSS. DRC, LVS, the router's check, the bench and the mutants (28 of 30, 20 of 20)
passed, and so did the lock check, since the clone lies beside the checkout. The own checks that ``make
signoff-eco`` runs after sign-off passed: the instance budget (8,307), the SRAM placement (16 SRAMs in place),
the equivalence of the ECO netlist with the RTL and the shift through all 32 chains. ``runs/signoff.csv`` holds
the ECO revision's figures from this run, without ``eco_cells_changed``.

What is open
------------

The frozen check and the ``eco_cells_changed`` goal stay open in ``signoff/pending`` with these figures: the
ECO changed 0 instances of its budget of 8,307. The ECO revision is therefore not signed off, although its
layout meets every timing item at 6.250 ns in sign-off's slack check.
