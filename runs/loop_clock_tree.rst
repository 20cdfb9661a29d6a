The allocation loop's clock tree and placement
==============================================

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
placement of the loop's logic cells, which carry no names of their own after synthesis.
