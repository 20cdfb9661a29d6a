The allocation loop: clock tree, placement and logic depth
==========================================================

The 160 MHz revision misses 6.250 ns by 0.094 ns on 51 ends of the allocation loop (runs eco-12, whole-4,
release-2 ECO). The loop runs from the ``vc_request`` registers of each input head through the VC pick, the
switch allocator's round-robin arbiters, the grants, the output units' next credit and ownership state and
back into ``vc_request`` of every input head, all in one cycle. These runs measured the loop's clock and data
paths on the base and the ECO layout, and then tried a register tree and a placement built for the loop.

``make loop-clock`` (``scripts/loop_clock_paths.tcl`` and ``scripts/loop_clock_summary.py``) times a routed
layout at 6.250 ns with the ECO's functional constraints and the slow corner's wires, takes the worst path to
each of the worst core clock ends, keeps the 200 worst whose start and end are loop registers, and reports
for each the launch and capture clock arrival with and without the derates, the last clock pin that both
clock paths share, the clock delay below it on each side, the pessimism credit, and the data path's cell and
wire delay. ``LOOP_SPEF`` names the wires; the runs below name which were read.

Measured first (loop-00)
------------------------

Run loop-00 rebuilt the base from commit cf28b94 with an empty build folder (``make final``, 4.6 minutes,
every figure of sign-off's slack check equal to whole-4's: setup +0.152 ns, hold +0.098 ns) and the ECO
layout (``make eco``, 6.7 minutes, setup -0.094 ns at 6.250 ns in sign-off's slack check, as in eco-12).
``signoff run --only slack`` wrote sign-off's own parasitics for both, and ``make loop-clock`` read them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, slow corner, ns
     - base at 6.250
     - ECO at 6.250, all 200
     - ECO, failing ends
   * - paths, failing
     - 200, 200
     - 200, 52
     - 52
   * - worst slack
     - -0.108
     - -0.096
     - -0.096
   * - launch clock arrival, derated (nominal difference)
     - 2.410
     - 2.504
     - 2.512
   * - capture clock arrival, derated
     - 2.143
     - 2.203
     - 2.197
   * - launch after capture, derated
     - 0.267
     - 0.302
     - 0.315
   * - launch after capture, without derates
     - 0.039
     - 0.066
     - 0.079
   * - clock arrival where the two paths part
     - 0.577
     - 0.593
     - 0.617
   * - launch clock below that pin
     - 1.833
     - 1.911
     - 1.895
   * - capture clock below that pin
     - 1.621
     - 1.666
     - 1.639
   * - pessimism credit
     - 0.055
     - 0.056
     - 0.059
   * - clock cost (launch after capture less the credit)
     - 0.212
     - 0.246
     - 0.256
   * - data path cells
     - 5.377
     - 5.289
     - 5.302
   * - data path wires
     - 0.183
     - 0.168
     - 0.181
   * - cells on the data path, mean (least, most)
     - 36.1 (19, 47)
     - 40.5 (29, 48)
     - 40.8 (30, 48)

All figures are means over the paths. Sign-off's slack check counts 51 failing ends on the ECO layout and
-0.094 ns; this report reads one more end and 2 ps more, since it times the slow corner alone. 187 of the
200 base paths part at ``clkbuf_1_0_0_core_clk``, the first level below the root, 0.58 ns from the clock
port: the tree's first split runs through the island, so two input heads on either side of it share no more
than the root. Each side then has about 1.7 ns of its own tree, and the 5% derate on both sides costs about
0.17 ns, of which the credit gives back 0.06. Without the derates the launching register is clocked only
0.04 ns (base) or 0.07 ns (ECO) after the capturing one.

The loop has 4,448 registers (the allocator's and the head buffers' request, target, hold, pointer and
summary state) on 725 leaf buffers. 4,445 of them sit behind 11 tree cells and 3 behind 10. From the
registers up, the levels hold 723, 172, 47, 19, 16, 11, 7, 4, 2, 1 and 1 cells. The data path is 19 to 48
cells deep and its cells take 5.3 to 5.4 ns of the 6.250 ns, against 0.17 to 0.18 ns for its wires.

Register tree for the loop
--------------------------

Each run below is ``make final`` from the same synthesized netlist, judged on the flow's own extraction
(which reads the loop about 0.05 ns worse than sign-off does) at the clock tree, global routing and the
routed layout, and with ``make loop-clock`` on the flow's wires. The base row is loop-00's layout on the same
wires.

- tree-01: the loop registers are taken off the core clock before the register tree is built and get a
  tree of their own below one root buffer beside the register tree's root, delayed to the register tree's
  mean arrival (two delay cells).
- tree-04: tree-01 with the clock nets routed on Metal3 to Metal5 only.
- tree-05: tree-01 with no skew on purpose in the loop tree.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Figure
     - base
     - tree-01
     - tree-04
     - tree-05
   * - register tree latency and skew at placement, ns
     - 2.02 to 2.17, 0.154
     - 1.77 to 1.96, 0.193
     - 1.85 to 2.01, 0.161
     - 1.77 to 1.96, 0.193
   * - loop tree latency and skew, ns
     - n/a
     - 0.77 to 0.87, 0.101
     - 0.77 to 0.90, 0.128
     - 0.80 to 0.85, 0.046
   * - setup WNS at 6.510, global route, routed
     - +0.077, +0.099
     - -0.146, +0.085
     - -0.075, +0.062
     - -0.199, -0.091
   * - hold WNS at fast, global route, routed
     - -0.057, +0.099
     - -0.173, +0.097
     - -0.098, +0.094
     - -0.140, +0.091
   * - placed cells, routed
     - 156,821
     - 162,810
     - n/a
     - 162,187
   * - loop paths: clock below the shared pin, launch and capture
     - 1.764, 1.568
     - 0.807, 0.711
     - 0.905, 0.760
     - 0.833, 0.728
   * - loop paths: pessimism credit
     - 0.060
     - 0.139
     - 0.141
     - 0.140
   * - loop paths: clock cost
     - 0.197
     - 0.096
     - 0.145
     - 0.105
   * - loop paths: data path cells
     - 5.453
     - 5.578
     - 5.560
     - 5.718
   * - worst loop slack at 6.250
     - -0.161
     - -0.175
     - -0.198
     - -0.351

The loop tree did what it was built for: the two clock paths now part below the loop tree's root at about
1.46 ns, each side keeps 0.7 to 0.8 ns of its own, and the clock cost of a loop path fell from 0.197 to
0.096 ns. The worst loop slack at 6.250 ns did not follow. The base flow repairs to 6.510 ns with its
margins, and it stopped repairing the loop once the loop met them, so the data path came out 0.125 ns slower
and took the gain back. The loop registers now leave the register tree and meet it again only at the port,
so every path between a loop register and the rest of the island has the whole of both trees to itself:
setup and hold at global routing got worse (-0.146 and -0.173 ns) and repair added about 6,000 cells.
Routing the clock on the upper layers (tree-04) and a loop tree without skew on purpose (tree-05) cost more
than they gained.

Two ECO runs on tree-01 (``make eco-route`` on its routed layout) then asked whether the ECO could take back
the 0.125 ns that the base no longer spends. Run eco-20 (the routed repair, the default) kept the recovery
round, and its routed repair undid its own round, since the layout tool's slew repair at the start of the
round left a head buffer entry's reset path 2.2 ns short. Run eco-21 (the loop engine) lost 1.5 ns in its
first setup round, which was taken back. Both ended at -0.175 ns, against -0.137 ns on the base (eco-11's
figure on the flow's wires).

Placement of the loop
---------------------

- place-02: the 4,448 loop registers are held to a square at the core's centre in which they take 35% of the
  area (899 um a side), as a group with an inclusive region. Placement ended at -2.243 ns at 6.510 ns and the
  clock tree stage at -3.126 ns, and the run was stopped there. The other cells of the island left the
  square to the registers, which then sat away from their head buffer entries and the crossbar, and the
  loop's nets grew long: a ``vc_request`` path took 8.6 ns at the clock tree stage.
- place-03: tree-01 with the placer's register spreading along long late paths turned off. Every figure at
  the clock tree, global routing and the routed layout equalled tree-01's.

.. image:: ../doc/loop_density_base.png
   :width: 240
   :alt: Placement density of the base, loop-00

.. image:: ../doc/loop_density_register_box.png
   :width: 240
   :alt: Placement density with the loop registers held to a central square, place-02

The pictures are drawn by ``make layout-picture`` from the placed designs of loop-00 (left) and place-02
(right), red where the cells are densest. In place-02 the square at the centre holds little but the loop
registers. The group and region were made in ``flow/place.tcl`` ahead of global placement with
``odb::dbRegion_create``, ``odb::dbBox_create``, ``odb::dbGroup_create`` and ``addInst``, and were taken out
again after the run.

Why the tree and the placement were not enough
----------------------------------------------

The loop's own figures limit it. At 6.250 ns a loop path has 5.4 to 5.6 ns of data path cells against about
5.86 ns left after the uncertainty, the setup time and the clock cost, and the base flow leaves the loop at
its own margin at 6.510 ns whatever the clock tree or the placement gives. The ECO may only resize, buffer and
move, and on a path of 30 to 48 cells its repairs gained 0.014 ns in sign-off's slack (eco-11) or nothing
(eco-20, eco-21). A loop tree gains at most the clock cost of 0.10 to 0.12 ns, which is about the miss, and
only where the loop's data path keeps the speed that the base gave it. What was not tried: a tree with fewer
levels than the tree builder makes (it keeps a fanout of 8 and builds two-way splits at the top), and the
placement of the loop's logic cells, which carry no names of their own after synthesis. The SRAM tree's advance stayed at
its target of 1.0 ns (1.07 to 1.16 ns measured in whole-3), since no SRAM read or input path is among the
failing ends at 6.250 ns (eco-07 and eco-12).

Two more ECO runs left the layout tool's slew repair out of the routed repair rounds, which had broken the reset
path in eco-20: on tree-01 (eco-22) the TNS fell from -72.9 to -51.4 ns but the worst slack went to -0.196 ns,
and on the base (eco-23) every round equalled eco-11's, ending at -0.137 ns.

Logic depth of the loop
-----------------------

The allocation loop's RTL was then restructured without changing any register or its next-state function, for
the ECO miss on the allocation loop of run eco-12:

- the allocator finds each output's winning VC and tail with a priority tree over the requests (masked
  requests first, then all, lowest index first), beside the one-hot grants, in place of an OR over the grants
- each input head works out every next state for a kept and for a popped head and selects with the pop last
- each output unit gives the input heads its next credit and next ownership as one signal
- the request multiplexer waits for "no ready VC ahead" in place of the pick, since a VC with a request bit is
  ready

The synthesized netlist of the new RTL was proved equal to the RTL of release 1.1 by the equivalence flow (exit
0, 19 s, 7,881 compare points); the same proof of a netlist from a wrongly edited copy (the kept credit taken
from the taken branch) ended NOT-EQUIVALENT (exit 1). ``make bench`` passed (lock 3/3, design 14/14, bench
16/16, with 1.00 flit per port and cycle and a head latency of 6 cycles), and ``make mutants`` passed (coverage
3/3, mutants 2/2) with two new survivors in the restructured next-state logic beside survivor 9: 24 (the pop
inverted as the selector of ``targetless``'s next value) and 29 (one bit of ``taken`` inverted in the popped
branch of a targetless marker). The testbench is locked for this release, so no test was added for them.

Synthesis at 6.510 ns gave the change back as area, as the tree and placement runs had: 126,371 cells against
113,086 (+11.7%), 2.303 mm2 of standard cells against 2.192, and the worst loop path 0.030 ns over its need
against 0.092. With 1.5 ns of extra margin asked of synthesis alone, the loop's worst arrival was 4.445 ns
against 4.639 ns for the old RTL, so the restructuring is worth about 0.2 ns of depth.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - loop-00 base
     - rtl-01
     - rtl-02
     - synth-01
     - scan-01
   * - logic
     - release 1.1
     - restructured
     - restructured
     - release 1.1
     - release 1.1
   * - die, mm2 (utilization at the floorplan)
     - 6.292 (55.9%)
     - 6.488 (55.9%)
     - 6.292 (58.3%)
     - 6.370 (55.9%)
     - 6.292 (55.9%)
   * - routed setup WNS at 6.510, hold slow and fast
     - +0.099, +0.316, +0.099
     - +0.057, +0.304, +0.097
     - +0.063, +0.260, +0.084
     - +0.060, +0.313, +0.100
     - +0.081, +0.331, +0.092
   * - placed cells
     - 156,821
     - 168,031
     - 168,216
     - 154,530
     - 162,199
   * - ECO round 0 at 6.250: WNS, TNS (flow's wires)
     - -0.161, -50.7
     - -0.203, -27.2
     - -0.197, -75.7
     - -0.200, -44.6
     - -0.179, -61.1
   * - ECO result: WNS, TNS (flow's wires)
     - -0.137, -10.1
     - -0.023, -0.093
     - -0.143, -17.7
     - -0.041, -0.195
     - -0.179, -61.1
   * - ECO changed instances of the budget
     - 4,828 of 7,841
     - 6,916 of 8,402
     - 3,566 of 8,411
     - 2,539 of 7,727
     - 0 of 8,110
   * - sign-off's setup slack of the ECO layout at 6.250
     - -0.094
     - +0.016
     - -0.078
     - not run
     - not run

rtl-01 was the first build of the restructured RTL. The floorplan then still sized the core from the synthesized
area at 56%, so the die grew to 6.488 mm2, above the 6.300 mm2 of the locked outline goal, and every SRAM and pin
moved; its ECO (eco-24) closed 6.250 ns in sign-off's slack check, with hold +0.095 ns. rtl-02 is the same RTL on
the outline of release 1.1, which the floorplan now keeps fixed (5,207 sites by 662 rows): utilization rose to
58.3%, and its ECO (eco-25) stopped at -0.143 ns on the flow's wires and -0.078 ns in sign-off's slack check.
synth-01 kept the RTL of release 1.1 and
let synthesis build for speed rather than trade spare time for area at 6.510 ns (its FLOW-041 note gives about
1.6 ns of spare time to a build for speed): the loop then no longer limited the estimate, which the SRAM read
path set at 5.85 ns, and its ECO (eco-26) reached -0.041 ns with 2,539 changed instances, again on a grown die
(6.370 mm2). scan-01 is the scan chain order of the section below; its ECO (eco-27) lost slack in its first
round, which was taken back.

Outcome
-------

Of the three changes that the plan allowed, only the RTL restructuring moved the ECO's result, and it did so
only where the die had grown by 3%. Both runs that came within 0.05 ns of 6.250 ns were built on a grown die at
55.9% utilization; on the locked outline the restructured RTL sits at 58.3%, and its ECO ended 0.016 ns
better than the base's in sign-off's slack check (-0.078 against -0.094 ns) and still short. These runs do not
separate the die, the utilization and the layout's own spread from run to run, which
moves the ECO's result by several hundredths of a nanosecond. The restructured RTL costs 11.7% more cells for a
gain on the
locked outline within that spread, so it is not taken into the RTL; its patch is kept outside the repository.
Synthesis for speed is
not taken either, since the base keeps aiming at 153.6 MHz. The ECO miss stays listed in ``signoff/pending``
with its best figure on the locked outline, -0.094 ns (eco-12, whole-4, release-2 ECO). What limits it is the
loop's depth of 30 to 48 cells under a base that every stage builds to 6.510 ns and its margins, with an ECO
that may only size, buffer and move cells on a routed layout at 56% utilization.

Shift-path hold cells
---------------------

The cell breakdown of loop-00 counts 2,483 hold cells on shift paths (of 5,012 hold cells: 266 at the SRAM
inputs and 2,263 on functional paths), as in whole-3 and release-2. Run scan-01 reordered each of the 32
chains after the clock tree was built and before its timing repair: flops on one clock leaf follow one another,
leaves follow location, each new successor takes the scan net of the old one, and a link that adds wire to a net
that also feeds logic is kept only where that flop keeps 0.2 ns of setup slack. Chain count, membership and
ports stayed, ``make scan-check`` passed 32 of 32 chains, and ``make check-floorplan``, ``make route-check``,
``make clock-report`` and ``make equiv`` passed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - loop-00
     - scan-01
   * - hold cells on shift paths
     - 2,483
     - 678
   * - hold cells in all (SRAM inputs, shift, other)
     - 5,012 (266, 2,483, 2,263)
     - 3,135 (269, 678, 2,188)
   * - leaf changes along the chains
     - 18,850
     - 5,583
   * - setup WNS at 6.510 after the clock tree, at global routing, routed
     - +0.183, +0.077, +0.099
     - +0.120, -0.084, +0.081
   * - placed cells, standard-cell area
     - 156,821, 3.103 mm2
     - 162,199, 3.154 mm2
   * - ECO at 6.250: round 0, result (flow's wires)
     - -0.161, -0.137
     - -0.179, -0.179

The reorder cut the hold cells on shift paths by 73%, but the layout came out with 5,378 more cells, mostly
setup and slew repair after global routing, and 0.018 ns less setup at 6.510 ns and 0.018 ns less at 6.250 ns
before the ECO, whose first round then lost slack and was taken back. A reorder of the AXI chain alone, far
from the loop, moved the routed setup WNS to -0.051 ns, so part of this is the layout's own spread; the runs do
not show a reorder that costs no functional setup, and it is not in the flow.
