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

Each revision is delivered with the following views.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - the routed block, SRAMs merged
   * - LEF
     - the abstract with pins, supply straps on TopMetal1 and the blockages
   * - Liberty
     - timing views at the slow, typical and fast corners, each written with only its own corner loaded
   * - netlist
     - the routed netlist with scan stitched
   * - SPEF
     - parasitics at each corner
   * - SDC
     - the constraints of the modes ``func`` and ``shift``

The block's Liberty views do not show paths inside it. Run flat timing with the block's netlist and SPEF when you
need them, for example for hold at the link and AXI ports.
