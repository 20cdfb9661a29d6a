Carvel-XBAR integration notes
=============================

Carvel-XBAR is delivered as one hardened block, ``carvel_xbar``, for the emulator interconnect chip. The chip top
owns the link I/O logic, the pad ring, the fuse bank in the block's keep-out and the TopMetal2 power straps. These
notes tell you what the chip must provide at the block's boundary. The ports and their behaviour are specified in
the Carvel-XBAR interface document, and the floorplan in the Carvel-XBAR specification, section Floorplan.

Two revisions are delivered. The base revision runs ``core_clk`` at 153.6 MHz for current boards with a 96 MHz link
clock. The ECO revision runs it at 160 MHz for the next board revision with a 100 MHz link clock. Both keep the same
pins, SRAM placement and clock tree.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Clock
     - Period
     - What the chip provides
   * - ``core_clk``
     - 6.510 ns, or 6.250 ns for the ECO revision
     - 1.6 times the link clock
   * - ``axi_clk``
     - twice the ``core_clk`` period
     - divided from the same source as ``core_clk``, with its rising edges aligned to rising edges of
       ``core_clk`` at the block's pins

The block's constraints take both clocks as aligned at its pins, and paths between them are timed with one core
period. Any skew between the two clock pins adds to those paths at setup and at hold, so keep it within the 50 ps
hold uncertainty or tell the block owner the figure. Deliver ``axi_clk`` itself, not a ``core_clk`` and an enable.

The link ports are timed against ``core_clk`` with 2.5 ns of input and output delay, for the chip's link I/O
registers at the pad ring. The AXI4-Lite port is timed against ``axi_clk`` with 5.0 ns of input and output delay,
for the adjacent neighbor. Both budgets count from the mean clock arrival at the block's registers.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous, active-low inputs. Each is synchronized inside the block, so you
may release them at any time relative to the clocks. Follow these rules.

* Keep both clocks running during either reset, because the registers between the domains reset synchronously.
* Hold each reset for at least its minimum length, as the interface document states in its section Resets.
* Drive ``core_rst_n`` of the block and the reset of each link partner from the same reset, and release each
  link partner within the window that the interface document gives in its section Credit handout after reset.
* You may reset the AXI neighbor and ``axi_rst_n`` without a core reset, and the core keeps forwarding traffic.
* In scan shift, hold both resets high. ``test_mode`` passes them straight to the flops there.

Link partners
-------------

Each link partner is a credit-based flit link in each direction, with the rules of the interface document, section
Link protocol. A partner that receives from the block gets 64 credits per VC after reset and must never send
without a credit. A partner that sends credits to the block must never give one output more than 127 credits of
one VC. Place each partner's registers near its port, because the block's link registers sit at its pins.

Pins and keep-out
-----------------

Each edge carries four link ports, with each port's input and output side by side. The west edge also carries the
AXI4-Lite port between ports 13 and 14, the clocks and the resets. The order of the ports on each edge is given in
the specification, section Floorplan. Block pins use the routing layers Metal1 to Metal5.

The keep-out is 250 x 250 um at the center of the north edge. The block places no cells there and routes nothing
below TopMetal1 there, so the chip can place its fuse bank and programming pads in it. The block's TopMetal1
supply straps cross it. Ports 01 and 02 are its neighbors, and the chip's link wires to the north ports must come
in on either side of it.

Power
-----

The block's grid uses Metal1 rails, Metal5 straps running east to west and TopMetal1 straps running north to south.
Its supply pins are the TopMetal1 straps, for VDD and VSS. The chip joins them from its own TopMetal2 straps, which
run east to west at a 200 um pitch, with vias at every crossing. Sign-off assumes the VSS straps at y = 200 um,
400 um and so on from the block's lower edge and the VDD straps 100 um above each, as ``scripts/power_sources.py``
writes them. Tell the block's owner if the chip places them otherwise, because the sign-off sources then move.
TopMetal2 belongs to the chip, and the block draws nothing on it.

The static IR drop limit is 3% of the supply on each rail for the chip as a whole, and the drops of the two levels
add. The block's share is 2% per rail, measured from the crossings of the chip's TopMetal2 straps with the block's
TopMetal1 straps, which are its sign-off sources. The chip's share is 1% per rail, from its supply pads to those
crossings.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - Clocks
     - Test inputs
   * - ``func``
     - both at speed
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both at 40 ns (25 MHz), edges aligned
     - ``test_mode`` = 1, ``scan_en`` = 1 while shifting

There are 32 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. No chain mixes clocks, and one chain holds the
``axi_clk`` flops. Each chain's pins sit on the edge nearest to it, and ``scan_en`` and ``test_mode`` are on the
west edge. The scan ports are timed in ``shift`` with 10 ns of input and output delay. With ``test_mode`` at 1 every
clock gate is open and both resets come straight from their ports.

Hand-off views
--------------

``make views`` writes the views of each revision from its final layout into a folder of its own. It reads the layout
as it stands and stops where a file of it is missing, so build the layout first. A view is written again only when
the content of the layout, of an SDC or of the flow scripts changes. One revision takes about a minute and a half on
four threads.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Revision
     - Folder
     - ``core_clk``
     - Made from
   * - base
     - ``build/views/base``
     - 153.6 MHz
     - the final layout in ``build/final``, ``constraints/carvel_xbar_func.sdc`` and
       ``constraints/carvel_xbar_shift.sdc``
   * - ECO
     - ``build/views/eco160``
     - 160 MHz
     - the final layout in ``build/eco/final`` and the SDC of each mode in ``constraints/eco/``

Each folder holds the same files.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - File
     - Corner
     - Use
   * - ``carvel_xbar.gds``
     - any
     - the routed block with its cells and SRAMs merged, for the chip's GDS, DRC and LVS
   * - ``carvel_xbar_cover.lef``
     - any
     - the cover abstract, for the chip's floorplan and routing; the same file for both revisions
   * - ``carvel_xbar.lef``
     - any
     - the abstract with the obstructions of the revision's own wiring
   * - ``carvel_xbar_slow_1p08V_125C.lib``
     - slow, 1.08 V, 125 C
     - timing model, for setup and hold at the chip
   * - ``carvel_xbar_typ_1p20V_25C.lib``
     - typical, 1.20 V, 25 C
     - timing model at nominal conditions
   * - ``carvel_xbar_fast_1p32V_m40C.lib``
     - fast, 1.32 V, -40 C
     - timing model, for hold at the chip
   * - ``carvel_xbar.v``
     - any
     - the routed netlist with scan stitched, without fill cells and supply pins, for flat timing and gate-level
       simulation
   * - ``carvel_xbar_power.v``
     - any
     - the same netlist with the supply pins, for the chip's LVS
   * - ``carvel_xbar_slow_1p08V_125C.spef``, ``carvel_xbar_typ_1p20V_25C.spef``,
       ``carvel_xbar_fast_1p32V_m40C.spef``
     - the one named
     - parasitics of every net that has a load, for flat timing with the netlist
   * - ``carvel_xbar_func.sdc``, ``carvel_xbar_shift.sdc``
     - any
     - the constraints of each mode as sign-off reads them, with the project files that they source written in
       place
   * - ``carvel_xbar_func_resolved.sdc``, ``carvel_xbar_shift_resolved.sdc``
     - slow
     - the same constraints as the timing tool holds them, with each port delay referenced to one register clock
       pin, for a timing tool without the sign-off command's port budget helper

Each timing model and each SPEF is written by a layout tool session of its own, with only its own corner loaded, so
that no model can take the delays of another corner. A fast model with the slow clock-to-output would hide hold
misses at the chip. The session extracts the routed layout with sign-off's rules, with the capacitance scaled by
1.12 at the slow corner and by 0.88 at the fast one, and times the functional mode on the propagated clock trees.
The layout tool's extraction reads Metal4 lower than sign-off's, so its Metal4 capacitance is raised by 4.3% at
every corner, as in the flow.
The kit has the SRAM's fast view at -55 C only, so the fast corner uses it.

The models are written from the functional SDC without its ``set_driving_cell`` lines, since a model would count the
clock port's driver into every arc. Each arc is a table over the input transition and the output load, so your own
drivers and loads still count. Every arc appears twice, once with late and once with early times, and the early
group carries ``sdf_cond : "1'b1"``. The SDC's derates do not change the models, so derate the block's instance at
the chip. The models have no arcs for ``scan_en`` and ``test_mode``, which the functional mode holds at 0, nor for
``s_axil_wdata[31:16]``, which no register reads. Time the shift mode flat, with the netlist, a SPEF and the shift
SDC.

Use the cover abstract. It has the outline, all 1,400 signal pins on Metal2 and Metal3 with their antenna areas,
and the TopMetal1 straps as the VDD and VSS pins. Metal1 to Metal5 and TopMetal1 are obstructed over the whole
outline, except round each pin, where the obstruction stands back by the layer's largest spacing, so that your
wires and vias can reach the pin within the rules. Metal1 to Metal5 stay open over the keep-out, where you route
to the fuse bank. Since the pins, the outline, the keep-out and the grid are frozen, the cover is the same for
both revisions, and ``make views`` fails if the two revisions' covers differ. The covers written from release
1.2's layout and from release 1.3's base and ECO layouts are equal too (run cover-1). ``carvel_xbar.lef`` is the abstract that follows the wiring of its revision, with the same pins and the
keep-out open below TopMetal1. Its obstructions change whenever the block is routed again.

The block's Liberty views do not show paths inside it. Run flat timing with the block's netlist and SPEF when you
need them, for example for hold at the link and AXI ports.

Clock latency in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models carry the insertion delay of each clock as its minimum and maximum clock tree path. For ``core_clk`` the
earliest sink is an SRAM clock pin, which the tree clocks about 1 ns ahead of the registers, and the latest is a
register. The table gives the insertion delay that ``make views`` measured on the base revision's routed database,
the layout of run base-1 (which run whole-14 rebuilt byte for byte), in run eco-67 on each corner's own
extraction. The clock edge at the pin is ideal, and each arrival is
taken midway between early and late. A slower edge adds to every figure as the models' tables give it, for example
about 0.07 ns at a transition of 0.17 ns at the slow corner. The port budgets count from the mean arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 13 25 17 25 20

   * - Corner
     - ``core_clk`` registers, min / mean / max (ns)
     - ``core_clk`` SRAM clock pins (ns)
     - ``axi_clk`` registers, min / mean / max (ns)
     - ``core_clk`` clock tree path in the model, min / max (ns)
   * - slow
     - 2.119 / 2.254 / 2.434
     - 1.103 to 1.243
     - 2.376 / 2.382 / 2.384
     - 1.103 / 2.434
   * - typical
     - 1.385 / 1.474 / 1.639
     - 0.723 to 0.829
     - 1.501 / 1.506 / 1.508
     - 0.723 / 1.639
   * - fast
     - 0.955 / 1.028 / 1.170
     - 0.504 to 0.584
     - 1.023 / 1.028 / 1.031
     - 0.504 / 1.170

There are 27,990 ``core_clk`` registers, 82 ``axi_clk`` registers and 32 SRAM clock pins. The ``axi_clk`` clock tree
path in each model equals the span of its registers. ``make views`` writes these figures for each revision and
corner to ``reports/clock_latency_CORNER.txt`` in the revision's folder.

Supply straps for the IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's static IR drop of 0.089% (1.06 mV) on VSS and 0.089% (1.08 mV) on VDD at 259.7 mW, in run whole-14,
feeds the block only where the chip's TopMetal2 straps cross the block's TopMetal1 straps of the same net, as the
section Power describes. The figure holds for these straps alone.

.. list-table::
   :header-rows: 1
   :widths: 10 30 40 20

   * - Net
     - Chip's TopMetal2 straps, east to west
     - Block's TopMetal1 straps, north to south
     - Feed points
   * - VDD
     - 13, at y = 100, 300 and so on to 2500 um
     - 49, 4 um wide, centered at x = 41.64 um and every 50.4 um east of it
     - 637
   * - VSS
     - 12, at y = 200, 400 and so on to 2400 um
     - 50, 4 um wide, centered at x = 16.44 um and every 50.4 um east of it
     - 600

Both coordinates count from the block's lower left corner. The block's straps run from y = 3.56 um to 2506.36 um, so
a chip strap at y = 0 feeds nothing.

Checks on the base views
~~~~~~~~~~~~~~~~~~~~~~~~

The views of the base revision were checked once in OpenSTA and OpenROAD, outside ``make``, on the layout of run
flow-09, before the closure runs. The three models read
with ``read_liberty``, and both clock pins and all 1,216 link port bits have clock arcs there. The clock-to-output
from ``core_clk`` to a rising ``port00_out_flit[0]`` is 3.37 ns at the slow corner, 2.15 ns at typical and 1.45 ns
at fast. The abstract reads as a block of 2507.04 x 2509.92 um, the die of the final layout, with all 1,400 signal
pins and both supply pins. Each SPEF annotates the 163,516 nets that have a load. The other 515 nets have a driver
and no load, and so no wire, namely the read data outputs of the SRAMs' write ports and three unloaded inverters.
The resolved functional SDC reads in OpenSTA on the netlist and the slow SPEF with +0.064 ns of setup slack and
+0.335 ns of hold slack, where sign-off read +0.085 ns and +0.332 ns on its own extraction. The layout tool's
extraction holds 1.8% more wire capacitance than sign-off's (2,045 pF against 2,009 pF at the typical corner).

What differs between the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions keep the outline, the pins, the SRAM placement, the clock tree and the supply straps, so the chip's
floorplan and supply take either of them unchanged, and one cover abstract serves both. The base is laid out at
the 160 MHz clock, so the ECO keeps no round on it (run eco-71), and the ECO revision's routed database, GDS,
netlists, SPEF and clock insertion delays equal the base's. Its views are made with the 160 MHz constraints, so
its timing models and SDC are its own. Sign-off passes every timing item of the ECO revision's layout at
6.250 ns, but its frozen check has no second layout to compare and the ECO's instance count has no figure, so the
ECO revision is not signed off (run whole-15 ECO, SIGNOFF OPEN on those two items).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - base
     - ECO
   * - ``core_clk`` period
     - 6.510 ns
     - 6.250 ns
   * - Sign-off setup slack at slow, functional mode
     - +0.3033 ns (base-1, whole-14)
     - +0.0433 ns (whole-15 ECO)
   * - Sign-off recovery slack at slow, functional mode
     - +0.884 ns (base-1, whole-14)
     - +0.624 ns (whole-15 ECO)
   * - Sign-off hold slack at fast
     - +0.074 ns (base-1, whole-14)
     - +0.074 ns (whole-15 ECO)
   * - Mean ``core_clk`` register insertion delay at slow
     - 2.254 ns (eco-67 views)
     - 2.254 ns (eco-67 views)
   * - Static IR drop
     - 0.089% (1.08 mV) at 259.7 mW (whole-14)
     - 0.094% (1.12 mV) at 270.5 mW (whole-15 ECO)
