The 160 MHz revision: synthesis for speed and a clock subtree for the island
============================================================================

Release 1.2 kept the 160 MHz ECO revision's miss listed: -0.094 ns at 6.250 ns on 51 allocation-loop ends
(eco-12, whole-5, release-3 ECO). Two results of `The allocation loop: clock tree, placement and logic depth
<loop_clock_tree.rst>`_ pointed at a way that had not been followed to the end: synthesis for speed (synth-01)
had brought the ECO to -0.041 ns on the flow's wires on a grown die, and a tree of its own for the loop
(tree-01) had halved the loop's clock cost but split the loop from the rest of the island. These runs kept
the frozen RTL (76eb290, ``ROUTE_DEPTH`` 32), the base's constraints at 6.510 ns with their uncertainty and
repair margins, the fixed outline (5,207 sites by 662 rows, 6.292 mm2), pins, SRAM places and orientations,
keep-out and grid. Every run used 8 layout threads and 4 for the ECO.

Runs
----

- util-01: ``make final`` and ``make check-floorplan`` on commit bdf8869 (release 1.2's flow) with an empty
  build folder. Every routed figure equalled release-3's (setup +0.099 ns on the flow's wires, 156,821 cells).
- speed-1: release 1.2's flow with synthesis for speed (``synthesize -goal speed``, `Team tools
  <../tools/README.rst>`_), routed; ``signoff run --only slack`` on the base.
- eco-31: ``make eco`` on speed-1, then ``signoff run --only slack`` on the ECO configuration with its own
  ``--out``. A first try of that check was stopped by the machine's memory limit, since the base's slack check
  ran beside it (``openroad exited with -9``); it was run again alone.
- island-1: speed-1 with the island's registers and clock gates on a subtree of their own, its root buffer on
  the clock port's net. Stopped after the clock tree stage.
- island-2: island-1 with the root buffer below the register tree's root buffer and the register tree's skew
  bound in the subtree's call. Stopped after the clock tree stage.
- island-3: island-2 with the nets behind the island's clock gates built in the same call; routed, sign-off's
  slack check on the base.
- eco-32: ``make eco`` on island-3, sign-off's slack check on the ECO configuration.

Synthesis for speed (speed-1)
-----------------------------

Synthesis at 6.510 ns trades the time that the clock leaves for area: release 1.2's netlist met the clock with
0.09 ns to spare by the estimate, its latest path in the allocation loop. Built for speed under the same
constraints, the netlist has 117,248 cells against 113,086 (+3.7%, 28,070 registers in both), and the estimate
comes to 5.85 ns, set by the SRAM read path; the loop no longer limits it. The floorplan reads 56.8% at the
start against 55.9%, and ``make check-floorplan`` reads 62.7% of the free core on the placed design (cells with
their scan flops, 2.917 mm2 in 4.652 mm2) against 63.8% (2.969 mm2) for util-01, both within its band of 53% to
64% round the target of 56%.

On the flow's wires the routed base came to +0.056 ns at 6.510 ns, hold +0.301 ns slow and +0.081 ns fast, with
159,160 cells and no router violation. Its ECO (eco-31, budget 7,958 of 159,176 instances) started at
-0.204 ns and -39.85 ns of TNS at 6.250 ns and met the clock in its fifth round (+0.001 ns on the flow's
wires), with 3,445 changed instances (2,140 added, 680 resized, 625 moved).

Sign-off's slack check read the ECO layout at +0.0164 ns at 6.250 ns, hold +0.103 ns: the first layout of the
160 MHz revision to meet 6.250 ns in sign-off on the fixed outline. It read the base at -0.00217 ns at
6.510 ns, one end of 57,742:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.00217 ns (at least 0),
     u_switch_alloc.grant_select[74]$_DFF_PP0_/Q to u_crossbar.cross_flit[149]$_DFFE_PP0P_/D

The flow's wires read this path at +0.071 ns. Its data path ran 0.057 ns slower in sign-off, most of it
(0.034 ns) in a ``sg13g2_nand4_1`` that drives a 190 um net to the next gate, whose capacitance sign-off reads
at 50.8 fF against the flow's 48.0 fF, and in an inverter that drives 1.4 mm to the crossbar's output register
on the east side; the capture clock arrived 0.016 ns earlier. The base's routed repair aims at 0.05 ns on the
flow's wires, and this path stood above that. Hold at fast (+0.103 ns) and shift setup (+14.69 ns) met. Since
the base missed its own target, speed-1 alone could not be taken.

Global routing of speed-1 overflowed by 29 tracks on 24 edges before detailed routing (release 1.2: 1 track),
at the west slice mouths of ports 14 and 15 (x 720 to 1,030 um, y 1,526 to 1,663 um) and of port 10 (x 720 um,
y 151 um). Detailed routing left no violation.

A clock subtree for the island (island-1 to island-3)
-----------------------------------------------------

The plan hangs every register and clock gate of the central island (head buffers, allocator, crossbar, cycle
controller, and the output units but their link side: ``link_*``, ``return_pin_*`` and ``flits_out``) on one
subtree rooted near the island's centre, the port slices' registers on the rest of the register tree, and the
SRAMs on their own tree with the advance at its target of 1.0 ns. A review read the plan against the
specification while island-1 was building; its findings I1 to I8 are in the `design review
<../doc/design_review.rst>`_, with what was taken.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure, slow corner unless named
     - speed-1
     - island-1
     - island-2
     - island-3
   * - island clock pins on the subtree (nets behind gates built with it)
     - n/a
     - 8,994 (0 of 256)
     - 8,994 (0 of 256)
     - 8,994 (256 of 256)
   * - island subtree as built: latency, skew, worst slew at a register, ns
     - n/a
     - 2.229 to 2.779, 0.550, 2.749
     - 2.229 to 2.779, 0.550, 2.749
     - 1.088 to 1.199, 0.112, 0.078
   * - island and slice registers after repair, mean, slow; fast
     - 2.544 for all; 1.250
     - 2.858, 2.505; 1.413, 1.212
     - 3.276, 2.722; 1.581, 1.305
     - 2.377, 2.589; 1.114, 1.223
   * - SRAM clocks ahead of the read registers, slow
     - 1.004
     - 0.996
     - 1.066
     - 1.052
   * - setup WNS at 6.510 after the clock tree's repair
     - +0.151
     - -0.499
     - -0.682
     - -0.191
   * - setup WNS at global routing, after its repair, routed
     - -0.135, +0.044, +0.056
     - stopped
     - stopped
     - -0.399, +0.166, +0.146
   * - hold WNS routed, slow and fast
     - +0.301, +0.081
     - stopped
     - stopped
     - +0.244, +0.058
   * - routed cells
     - 159,160
     - n/a
     - n/a
     - 165,592

island-1 left the root buffer on the clock port, and its subtree call had neither the register tree's skew
bound nor the nets behind the island's 256 clock gates. A tree built on named nets leaves the nets behind gates
as they stand, so 37 registers hung on each gate's output with 2.7 ns of slew, and the builder padded the rest
of the subtree with chains of single buffers (17 levels) to balance it against them: the island came out
0.35 ns after the slices, and the clock tree stage ended at -0.499 ns. island-2 moved the root below the
register tree's root buffer (review finding I1) and set the skew bound; with the gated nets still unbuilt the
subtree was the same and the island came out 0.55 ns late (-0.682 ns). island-3 named the gated nets in the
same call (finding I5): the subtree came to 1.09 to 1.20 ns with 0.112 ns of skew, two delay cells ahead of its
root brought it to the slices' mean at the balance, and repair left the island 0.21 ns before the slices.

Sign-off's slack check of island-3's base passed all 39 items: setup +0.1397 ns at 6.510 ns, hold +0.2356 ns
slow and +0.0553 ns fast, shift setup +14.58 ns. The worst hold at the fast corner in both modes is a shift
path from a slice read register to a head buffer's scan input, between the two subtrees (finding I3).

The loop's clock
----------------

``make loop-clock`` at 6.250 ns on sign-off's own slow-corner parasitics, base and ECO layout of each run, means
over the 200 worst loop paths. loop-00 is release 1.2's layout (`The allocation loop: clock tree, placement and
logic depth <loop_clock_tree.rst>`_).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure, ns
     - loop-00 base
     - loop-00 ECO
     - speed-1
     - eco-31
     - island-3
     - eco-32
   * - worst loop slack at 6.250
     - -0.108
     - -0.096
     - -0.200
     - +0.031
     - -0.103
     - +0.001
   * - clock arrival where the two paths part
     - 0.577
     - 0.593
     - 0.672
     - 0.680
     - 1.417
     - 1.449
   * - launch and capture clock below that pin
     - 1.833, 1.621
     - 1.911, 1.666
     - 2.125, 1.883
     - 2.160, 1.912
     - 1.178, 1.044
     - 1.253, 1.056
   * - pessimism credit
     - 0.055
     - 0.056
     - 0.064
     - 0.065
     - 0.135
     - 0.138
   * - clock cost (launch after capture, derated, less the credit)
     - 0.212
     - 0.246
     - 0.242
     - 0.248
     - 0.134
     - 0.197
   * - data path cells, wires
     - 5.377, 0.183
     - 5.289, 0.168
     - 5.368, 0.193
     - 5.180, 0.190
     - 5.414, 0.205
     - 5.243, 0.197
   * - cells on the data path, mean
     - 36.1
     - 40.5
     - 32.0
     - 37.2
     - 31.2
     - 36.4

With the island on one subtree, 185 of the 200 worst loop paths part at the island's root buffer, 1.42 ns from
the port, against the register tree's first level at 0.58 to 0.68 ns before, and the unshared tree on each side
falls from about 2.0 to 1.1 ns. The credit doubles and the loop's clock cost falls from 0.242 to 0.134 ns on the
base. The base's repair again gave part of that back as slower logic (5.414 ns of cells against 5.368 ns),
as in tree-01, so the base's loop ends 0.103 ns short of 6.250 ns; the ECO then took the data path to 5.243 ns,
and its own moves skewed the loop's clock by 0.06 ns more (launch after capture without derates 0.082 ns
against 0.023 ns).

The ECO on island-3 (eco-32)
----------------------------

The budget recounted from island-3's base is 8,280 (289,295 instances, 123,687 of them fill cells, 165,608
without them). The ECO started at -0.114 ns and -26.38 ns of TNS at 6.250 ns, and kept four rounds: -0.095,
-0.058, -0.078 (kept for its TNS) and -0.035 ns, ending at -0.108 ns of TNS on the flow's wires with 5,306
changed instances (3,605 added, 1,017 resized, 684 moved) and hold +0.290 ns slow and +0.076 ns fast.

Sign-off's slack check of the ECO layout passed every item but the pending row, which it asked to remove:

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.001536 ns (at least 0),
     g_port[4].u_input_head.vc_request[43]$_DFF_PP0_/Q to g_port[15].u_input_head.vc_request[50]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C: 0.077206 ns (at least 0)
   pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ... remove the row

What was taken
--------------

Both steps together were taken into the flow: the synthesis for speed and the island's subtree (commits 06d3985
and 41a4ee4), since the ECO revision then passes sign-off's slack check at 6.250 ns and the base keeps setup at
6.510 ns and hold in sign-off's slack check. The ECO's budget became 8,280 and its setup row left
``signoff/pending`` (commit 913c28a). Speed-1 alone met 6.250 ns with more margin (+0.0164 against +0.0015 ns)
but missed the base's own target. The margin of the ECO is 1.5 ps: the layout is reproduced exactly at the
pinned thread counts, but any change of the base draws it anew.

Not tried: the scan chains stitched per subtree (finding I3), the island's groups set by placement rather than
by module (I8), and a balance of the island at both corners (I4).

Global routing of island-3 overflowed by 55 tracks on 49 edges before detailed routing, mostly at the west slice
mouth of port 14 (x 600 to 830 um, y 1,400 to 1,700 um, where the SRAM's pin edge meets the island), with single
tracks at ports 10, 15 and the east side; island-3 places 6,400 more cells than speed-1, mostly repair after
the clock tree and at global routing. Detailed routing left no violation. The mouth thinning of the floorplan
was not changed, since any change of the base draws the ECO's 1.5 ps anew; the overflow stays listed.
