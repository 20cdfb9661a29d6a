Layout timing against sign-off
==============================

Run ``flow-01`` took the RTL of commit 76eb290 with the flow from an uncommitted working tree through every
stage to GDS, and sign-off then read a copy of its final layout with the ``slack``, ``clocks``, ``electrical``,
``sdc``, ``constrained`` and ``exceptions`` checks. Only ``slack`` and ``electrical`` finished. The others were
still running after 36 minutes and were stopped, so they are unchecked on this layout. The run followed a routed
snapshot on which the flow's own report read +0.047 ns of setup slack and sign-off read -0.374 ns at the slow
corner in the functional mode.

Cause
-----

The snapshot was timed again in the layout tool, once on sign-off's own slow-corner parasitics and once on the
flow's extraction. With sign-off's parasitics the layout tool read exactly what sign-off read, so the gap lay in
the wires and not in the timer.

.. code-block:: text

   sign-off parasitics                      wns max -0.375   tns max -5.883
   flow extraction                          wns max +0.046   tns max  0.000
   flow extraction, capacitance x1.12       wns max -0.180   tns max -2.747
   the same with the LEF via resistances    wns max -0.385   tns max -9.821

Two things differed. Sign-off scales the nominal capacitance by 1.12 at the slow corner and by 0.88 at the fast
one. The platform's wire script also sets every via to 2 ohms, ten times below the technology LEF, and the
database kept that value into extraction. The worst path ended in a 2 mm net whose 85 resistor segments summed to
3.6 kohm in sign-off's parasitics and to 1.0 kohm in the flow's. With both corrected, the flow read the worst path
within 10 ps of sign-off.

Fix
---

Every layout stage now puts the LEF's via resistances back after the wire script, and extraction runs once per
corner from a copy of the rules with the capacitance scaled as sign-off scales it. The routed repair extracts
with the slow corner's copy, and aims at 0.05 ns of setup and 0.08 ns of hold. Repairs before routing aim at
0.1 ns of setup. The layout tool's sign-off aim is set to the factors of a sign-off by the library tables alone,
since its default factors foretell a sign-off with crosstalk and read the snapshot 5.6 ns worse than sign-off.

The same run also timed the layout with ``scan_en`` left free (the layout constraints), kept the SRAM read data
nets free of repair with each read register placed at its pin, rebuilt the core reset as a tree of buffers with a
fanout of 8, and placed for routability.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - snapshot before
     - flow-01, flow report
     - flow-01, sign-off
   * - setup WNS, func, slow
     - -0.374 ns
     - +0.116 ns
     - +0.166 ns
   * - setup TNS, func, slow
     - -5.85 ns
     - 0
     - 0
   * - hold WNS, func, fast
     - +0.030 ns
     - +0.096 ns
     - +0.095 ns
   * - hold WNS, shift, fast
     - +0.030 ns
     - not timed
     - +0.095 ns
   * - recovery, slow
     - +0.752 ns
     - +0.218 ns
     - +0.249 ns
   * - cells, standard-cell area
     - 153,702, 3.01 mm2
     - 157,245, 3.11 mm2
     -
   * - global-route overflow
     - 352 tracks
     - 110 tracks
     -

Sign-off passed ``slack`` (39 items) and ``electrical`` (19 items). The flow's figures now err on the safe side by
about 50 ps for setup and agree within 1 ps for hold. The router left no violation.

Open
----

The reset tree's recovery slack came out lower than before, because its groups crossed SRAMs and repair strung
buffers along the long branches. Global routing still overflowed by 110 tracks at the mouths of the side slices.
The record of run ``flow-03`` follows both up. The placement, routing, decks and power checks were not run on this
layout.
