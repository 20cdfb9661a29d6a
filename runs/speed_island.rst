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
- whole-6: ``make signoff`` with ``--record`` on a fresh clone of commit 913c28a (island-3's flow). Its rebuilt
  base and ECO layouts equalled island-3's and eco-32's byte for byte. A dry run of CI on the same commit then
  failed ``make clock-report`` (below), and whole-6 was stopped 15 minutes in, during the bench checks.
- island-4: island-3 with the nets behind the gates built before the island's own net, and the island and the
  slices balanced before the SRAM tree, the registers behind the island's gates counted with the island and
  the earlier side delayed; routed, ``make clock-report``, sign-off's slack check on the base.
- eco-33: ``make eco`` on island-4, sign-off's slack check on the ECO configuration.
- island-5: island-4 with the gated nets built in the island's own call, as in island-3; routed, ``make
  clock-report``, sign-off's slack check on the base.
- eco-34: ``make eco`` on island-5. Sign-off's slack check of its layout was not run, since the flow's wires
  read it 0.025 ns behind eco-33.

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

A clock subtree for the island (island-1 to island-5)
-----------------------------------------------------

The plan hangs every register and clock gate of the central island (head buffers, allocator, crossbar, cycle
controller, and the output units but their link side: ``link_*``, ``return_pin_*`` and ``flits_out``) on one
subtree rooted near the island's centre, the port slices' registers on the rest of the register tree, and the
SRAMs on their own tree with the advance at its target of 1.0 ns. A review read the plan against the
specification while island-1 was building; its findings I1 to I8 are in the `design review
<../doc/design_review.rst>`_, with what was taken.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure, slow corner unless named
     - speed-1
     - island-1
     - island-2
     - island-3
     - island-4
     - island-5
   * - nets behind the island's 256 gates
     - n/a
     - not built
     - not built
     - in the island's call
     - built first
     - in the island's call
   * - island subtree as built: latency, skew, worst slew at a register, ns
     - n/a
     - 2.229 to 2.779, 0.550, 2.749
     - 2.229 to 2.779, 0.550, 2.749
     - 1.088 to 1.199, 0.112, 0.078
     - 1.634 to 1.793, 0.159, 0.086
     - 1.088 to 1.199, 0.112, 0.078
   * - island and slice registers after repair, mean, slow; fast
     - 2.544 for all; 1.250
     - 2.858, 2.505; 1.413, 1.212
     - 3.276, 2.722; 1.581, 1.305
     - 2.377, 2.589; 1.114, 1.223 (gated registers with the slices)
     - 2.183, 2.215; 1.061, 1.078
     - 2.096, 2.132; 1.017, 1.050
   * - SRAM clocks ahead of the read registers at the clock tree stage
     - 1.004
     - 0.996
     - 1.066
     - 1.052
     - 0.953
     - 1.011
   * - setup WNS at 6.510 after the clock tree's repair
     - +0.151
     - -0.499
     - -0.682
     - -0.191
     - +0.104
     - +0.108
   * - setup WNS at global routing, after its repair, routed
     - -0.135, +0.044, +0.056
     - stopped
     - stopped
     - -0.399, +0.166, +0.146
     - -0.118, +0.227, +0.073
     - -0.197, -0.363, +0.144
   * - hold WNS routed, slow and fast
     - +0.301, +0.081
     - stopped
     - stopped
     - +0.244, +0.058
     - +0.314, +0.090
     - +0.288, +0.080
   * - routed cells
     - 159,160
     - n/a
     - n/a
     - 165,592
     - 159,072
     - 165,902
   * - global routing overflow before detailed routing, tracks on edges
     - 29 on 24
     - n/a
     - n/a
     - 55 on 49
     - 31 on 28
     - 62 on 52
   * - ``make clock-report``
     - not run
     - n/a
     - n/a
     - FAIL
     - PASS
     - PASS
   * - sign-off's slack check of the base: setup at 6.510, hold slow, hold fast, shift setup
     - -0.00217, +0.298, +0.103, +14.69
     - n/a
     - n/a
     - +0.1397, +0.2356, +0.0553, +14.58
     - +0.0747, +0.3071, +0.0884, +14.67
     - not read
   * - ECO: budget, round 0, result on the flow's wires
     - 7,958; -0.204; +0.001 (eco-31)
     - n/a
     - n/a
     - 8,280; -0.114; -0.035 (eco-32)
     - 7,954; -0.187; -0.080 (eco-33)
     - 8,295; -0.116; -0.105 (eco-34)
   * - ECO: changed instances
     - 3,445
     - n/a
     - n/a
     - 5,306
     - 5,645
     - 2,686
   * - sign-off's slack check of the ECO layout at 6.250: setup, hold fast
     - +0.0164, +0.103
     - n/a
     - n/a
     - +0.0015, +0.0772
     - -0.0414 (5 ends), +0.0990
     - not run

island-1 left the root buffer on the clock port, and its subtree call had neither the register tree's skew
bound nor the nets behind the island's 256 clock gates. A tree built on named nets leaves the nets behind gates
as they stand, so 37 registers hung on each gate's output with 2.7 ns of slew, and the builder padded the rest
of the subtree with chains of single buffers (17 levels) to balance it against them: the island came out
0.35 ns after the slices, and the clock tree stage ended at -0.499 ns. island-2 moved the root below the
register tree's root buffer (review finding I1) and set the skew bound; with the gated nets still unbuilt the
subtree was the same and the island came out 0.55 ns late (-0.682 ns). island-3 named the gated nets in the
same call (finding I5): the subtree came to 1.09 to 1.20 ns with 0.112 ns of skew, but each gated net was built
as a tree of its own, 0.45 to 0.62 ns below its gate, so the 9,472 head buffer registers behind the gates came
out about 0.6 ns after the island's other registers. The balance then counted them with the slices, since it
sorted the sample by the clock pins taken off the port, and delayed the island to a slice mean that they
raised.

Sign-off's slack check of island-3's base passed all 39 items, and that of its ECO layout (eco-32) met 6.250 ns
by 0.0015 ns. The dry run of CI on its commit then failed ``make clock-report``: every SRAM clock ran 1.41 to
1.49 ns ahead of the mean of the register tree, outside 0.8 to 1.2 ns, while it ran 1.06 to 1.12 ns ahead of its
own read registers. With the gated registers late and the slices, the read registers' own tree, early, the
register tree's mean lay 0.36 ns after the read registers. island-3 therefore did not keep the SRAM advance,
and was not taken.

island-4 builds the gated nets first and the island's net after them, so that the island's tree counts the
delay behind each gate, counts the registers behind the island's gates with the island, and balances the two
sides before the SRAM tree is timed: the island came out 0.31 ns after the slices, and the slices were delayed
behind a buffer of their own (``slice_clock_root``, two delay cells). The clock report passed at both corners
(the SRAM clocks 0.93 to 1.01 ns ahead of the register tree and of the read registers at slow), and the base
placed about as many cells as speed-1. The island's tree is deeper now (1.63 to 1.79 ns), and the delay that
island-3 shared ahead of the island's root now lies below it. island-5 went back to building the gated nets in
the island's call with island-4's balance: it placed 6,800 more cells, its global routing repair ended at
-0.363 ns, and its ECO ended 0.025 ns behind eco-33 on the flow's wires.

The loop's clock
----------------

``make loop-clock`` at 6.250 ns on sign-off's own slow-corner parasitics, base and ECO layout of each run, means
over the 200 worst loop paths. loop-00 is release 1.2's layout (`The allocation loop: clock tree, placement and
logic depth <loop_clock_tree.rst>`_).

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 9 9 9 9 9 9

   * - Figure, ns
     - loop-00 base
     - loop-00 ECO
     - speed-1
     - eco-31
     - island-3
     - eco-32
     - island-4
     - eco-33
   * - worst loop slack at 6.250
     - -0.108
     - -0.096
     - -0.200
     - +0.031
     - -0.103
     - +0.001
     - -0.186
     - -0.041
   * - clock arrival where the two paths part
     - 0.577
     - 0.593
     - 0.672
     - 0.680
     - 1.417
     - 1.449
     - 0.710
     - 0.731
   * - launch and capture clock below that pin
     - 1.833, 1.621
     - 1.911, 1.666
     - 2.125, 1.883
     - 2.160, 1.912
     - 1.178, 1.044
     - 1.253, 1.056
     - 1.721, 1.539
     - 1.769, 1.543
   * - pessimism credit
     - 0.055
     - 0.056
     - 0.064
     - 0.065
     - 0.135
     - 0.138
     - 0.068
     - 0.070
   * - clock cost (launch after capture, derated, less the credit)
     - 0.212
     - 0.246
     - 0.242
     - 0.248
     - 0.134
     - 0.197
     - 0.181
     - 0.226
   * - data path cells, wires
     - 5.377, 0.183
     - 5.289, 0.168
     - 5.368, 0.193
     - 5.180, 0.190
     - 5.414, 0.205
     - 5.243, 0.197
     - 5.403, 0.194
     - 5.233, 0.193
   * - cells on the data path, mean
     - 36.1
     - 40.5
     - 32.0
     - 37.2
     - 31.2
     - 36.4
     - 31.5
     - 36.6

In island-3, 185 of the 200 worst loop paths part at the island's root buffer, 1.42 ns from the port, since the
two delay cells ahead of that root are shared: the unshared tree on each side falls to about 1.1 ns, the credit
doubles and the loop's clock cost falls from 0.242 to 0.134 ns. In island-4 every loop path still shares the
island's root, but the root sits 0.57 to 0.71 ns from the port with no delay ahead of it, and the tree below it
is the deeper one that balances the gated registers: the unshared tree is 1.5 to 1.7 ns on each side and the
clock cost 0.181 ns, between speed-1's and island-3's. In every run the base's repair left the loop's data path
at 5.37 to 5.41 ns of cells at 6.250 ns, as the base is repaired to 6.510 ns and its margins; the ECO then took
it to 5.18 to 5.24 ns.

What was taken
--------------

Both steps together were taken into the flow as island-4 builds them: the synthesis for speed (commit 06d3985)
and the island's subtree (commits 41a4ee4 and 4509a44). island-4's ECO layout improves sign-off's slack check
at 6.250 ns from -0.094 ns on 51 ends to -0.0414 ns on 5 ends, by more than 0.03 ns, while the base keeps setup
at 6.510 ns (+0.0747 ns), hold (+0.0884 ns at fast), shift setup (+14.67 ns) and the SRAM clock advance in
sign-off's slack check and the clock report. The ECO's budget became 7,954 and its setup row in
``signoff/pending`` carries the new figure (commit 5c94de5). The whole sign-off of that flow, with the IR drop,
the decks and the views, is run whole-7 (`Clean sign-off run of the flow with the island's clock subtree
<signoff_whole_7.rst>`_): the base signed off (SIGNOFF PASS) and the ECO revision read SIGNOFF OPEN on this
listed miss alone.

Two layouts met 6.250 ns in sign-off's slack check but missed a target of the base: speed-1 alone, whose base
was 0.002 ns short of 6.510 ns on one crossbar path, and island-3, whose SRAM clocks ran 1.41 to 1.49 ns ahead
of the register tree. Neither was taken. What limits island-4 is the loop's data path, which the base leaves at
about 5.40 ns of cells as it repairs to 6.510 ns, and the ECO's moves, which took it to 5.23 ns and skewed the
loop's clock by another 0.04 ns; the ECO may only size, buffer and move.

The cell breakdown of island-4 (``make cell-breakdown``) counts 6,075 hold cells on shift paths, against 2,483 on
release 1.2's base: the chains are stitched by location and cross between the island's subtree and the slices'
(review finding I3). Hold cells in all are 8,472 (669 at the SRAM inputs, 1,728 on functional paths).

Not tried: the scan chains stitched per subtree (finding I3), the island's groups set by placement rather than
by module (I8), and a balance of the island at both corners (I4).

The abstract
------------

The base abstract of island-4 (``make build/views/base/carvel_xbar.lef``) was compared with that of release 1.2's
layout rebuilt in util-01, which equals release 1.1's, by a short script that reads each pin's direction, use
and shapes and each obstruction layer's rectangles:

.. code-block:: text

   pins 1402 1402 equal
   size SIZE 2507.04 BY 2509.92 ; | SIZE 2507.04 BY 2509.92 ; equal
   Metal1     29    29 rectangles, equal
   Metal2   1120  1164 rectangles, differ, 51,657 um2 of 6.29 mm2 covered differently
   Metal3   1885  2034 rectangles, differ, 107,890 um2
   Metal4   5573  6549 rectangles, differ, 431,990 um2
   Metal5   3696  3980 rectangles, differ, 453,995 um2
   TopMetal1  36    36 rectangles, equal

The outline, all 1,402 pins with their layers and shapes, the Metal1 obstructions, the TopMetal1 straps and the
open keep-out equal release 1.1's. The obstructions of Metal2 to Metal5 are those of the block's own wiring, as
the integration notes say, so they follow the new layout and are not equal to release 1.1's; the chip's router
must read the new abstract.

Global routing
--------------

Global routing of island-4 overflowed by 31 tracks on 28 edges before detailed routing (release 1.2: 1 track).
The 12 edges that its congestion report lists lie at the west slice mouth of port 14, where its SRAM's pin edge
meets the island (11 edges, x 700 to 1,000 um, y 1,500 to 1,700 um), and at the south-east slice mouth (one
edge, x 1,700 um, y 200 um). Detailed routing left no violation. The
mouth thinning of the floorplan was not changed in these runs, since any change of the base draws its ECO anew;
the overflow stays listed.
