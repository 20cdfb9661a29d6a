First whole sign-off runs
=========================

Run ``whole-1`` was the first whole ``signoff run`` of ``carvel_xbar``, on a copy of the layout of run ``flow-09``
(RTL 76eb290, flow of commit 2126b4c), with eight jobs. It took 53 minutes, most of it in the constraint audit
of the clocks, sdc, constrained and exceptions checks. Both modes were timed at the slow, typical and fast
corners.

.. code-block:: text

   PASS  bench        16 of 16      PASS  gatesim      24 of 24
   PASS  coverage     3 of 3        PASS  mutants      2 of 2
   PASS  rtl          6 of 6        PASS  equiv        6 of 6
   PASS  slack        39 of 39      PASS  clocks       16 of 16
   PASS  electrical   19 of 19      PASS  sdc          21 of 21
   PASS  routing      6 of 6        PASS  antenna      1 of 1
   PASS  drc          3 of 3        PASS  lvs          10 of 10
   FAIL  structure    5 of 6        FAIL  crossings    2 of 4
   FAIL  power        4 of 5        FAIL  ir           2 of 3
   ERROR record       runs/signoff.csv has no row for carvel_xbar
   SIGNOFF FAIL carvel_xbar (not signed off): 25 passed; failed: structure, crossings, power, ir, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, func, slow
     - +0.085 ns
   * - hold slack, func and shift, fast
     - +0.101 ns
   * - setup slack, shift, slow
     - +14.23 ns
   * - power on the workload run
     - 257.6 mW (clock 51.1 mW, SRAMs 32.9 mW)
   * - IR drop, fed over whole TopMetal1 straps
     - 0.09%
   * - lines and branches covered
     - 100% and 99.2%
   * - mutants caught
     - 96.7% of 30, 100% of 20 in control
   * - cells placed, cell area
     - 162,289, 3.128 mm2

The failures were all in the configuration, not in the layout. ``structure`` named the upper 16 bits of the AXI
write data as unread inputs, which is right because no register is wider than 16 bits, so they are now listed with
that reason. ``crossings`` found 185 unlisted crossings in the functional mode and 28,247 in shift. Most were the
configuration handshake between ``axi_clk`` and ``core_clk``, which keep a fixed phase, so the clocks are now
related. The reset views across the domains are listed as synchronizers and the reset pins as resets, and shift
mode, where ``test_mode`` passes the raw resets to the flops, has its own entry. A crossings-only run on the same
layout then passed 8 of 8 items. ``power`` and ``ir`` passed their measurements and failed only on pending rows
that nothing failed under, which were removed.

The IR drop was fed over every TopMetal1 strap, which hides the drop along the straps. The next run feeds it at the
crossings with the chip's TopMetal2 straps, as the plan states, and records the figures in ``runs/signoff.csv``.

Run ``whole-2`` repeated the whole run on the same layout with these configuration fixes, with ``--record``, and
with the IR drop fed at 637 VDD and 600 VSS crossings. It took 64 minutes.

.. code-block:: text

   PASS  crossings    8 of 8        PASS  ir           2 of 2
   PASS  power        4 of 4        PASS  sdc          21 of 21
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carvel_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The IR drop at the crossings is 0.094% (1.13 mV), against 0.09% over whole straps. Setup and hold slack are
unchanged from whole-1, since the layout is the same.
