Carvel-XBAR specification
=========================

Carvel-XBAR is the 16-port packet switch core of the emulator interconnect chip. It carries net values of the
emulated design between 16 links and keeps the emulated design cycles apart with marker packets. It is one flat
hardened block, ``carvel_xbar``, in IHP SG13G2. It runs at 153.6 MHz on current boards and at 160 MHz after a
timing ECO on the routed base database.

Each input unit decodes the header of a packet, looks the destination up in its own route table and queues the
flits of each virtual channel (VC) in a two-port SRAM. A central island holds the head buffers, the switch
allocator, the crossbar, the output credits and the cycle controller. The two loops that must close in one cycle,
switch allocation and marker completion, therefore never leave the island. The port slices around the die edge
hold the link registers, the route tables and the SRAMs.

You find what is seen at the ports and registers in the Carvel-XBAR interface document, and what the chip must
provide in the Carvel-XBAR integration notes. The customer's targets are in the Carvel-XBAR requirements, and this
document does not restate them.

Packets and links
-----------------

A packet is one header flit followed by 0 to 7 payload flits of 32 bits. Every flit on a link carries its VC. Flits
of different VCs may interleave on a link, but a VC never interleaves two packets. The VC of a packet is kept from
input to output, so the switch needs no VC allocation.

The SRAM stores the flit alone. The route is looked up on the read side, after the SRAM or its bypass, and the
output port then travels beside the flit. The header therefore leaves the switch exactly as it came in. Packets
whose destination has no valid route, and packets of a reserved kind, are dropped and counted. Credits are
returned for each dropped flit.

Flow control is by credit, per VC. An input returns a credit when its flit leaves the head buffer or is dropped.
Each input VC owns 64 SRAM entries, so an input hands out 64 credits per VC after reset. The head buffer and the
pipeline registers only add room. Each output counts the credits that its downstream returns, in a 7-bit counter
per VC.

The link partners, which are the chip's link I/O logic, are in the ``core_rst_n`` domain, so a core reset resets
both ends of each link. Each end accepts credits as soon as it leaves reset and starts its own credit handout 16
cycles later. Two ends released up to 15 cycles apart therefore lose no credit.

Markers and the design cycle
----------------------------

A source sends one marker on each of its four VCs after its last packet of a design cycle. Because a VC keeps its
order, every packet of a cycle reaches its output ahead of the marker that closes the cycle on that VC, and
arrival order between VCs never changes a result.

When a marker reaches the head of its VC, the input multicasts it to each output whose live source mask enables
that source. Each target output grants it like a single-flit packet, forwards it on its link and counts it. Outputs
may take the same marker in different cycles, and several may take it in the same cycle. Once all targets have
taken it, its head-buffer slot and its credit are returned and the VC is held until the next advance. A marker
whose mask gives it no target is released at once, and its VC is held in the same way.

Each output counts markers per source, from 0 to 4. Output ``o`` is done for source ``s`` when that count is 4 or
its live mask bit for ``s`` is clear. The cycle controller ANDs the 256 done bits. When all are set, it raises a
one-cycle advance. On the edge of the advance the counts clear, the held VCs are released, the live masks load
from the written masks and the 32-bit design cycle counter increments. Both the reduction and the release stay
inside the island, so marker completion takes one cycle.

Software writes the source masks, and the design uses live copies of them. The live masks load from the written
masks at an advance. They also load at once while the switch is between design cycles, which means that no
marker is counted at any output, no VC is held and no marker is at the head of any VC. A mask write therefore
never splits a design cycle. The last condition was added because a marker at a head is about to be granted by
the outputs that its mask selects. A load on that same edge would let the done bits use a different mask from the
one that chose the marker's targets.

A source that is enabled while it is already sending could have a marker of one cycle counted in another. A source
must therefore be silent, with its input drained, from before the mask write that enables it until the mask is
live. The live masks can be read, so that software can tell when that is.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 54 20

   * - Unit
     - Count
     - Content
     - Placed
   * - ``xbar_input_rx``
     - 16
     - RX registers, bypass and read registers, header decode, route table (``ROUTE_DEPTH`` entries of a valid
       bit and a 4-bit output port), SRAM write and read scheduling, free-slot counts, credit handout and return
     - port slice
   * - ``xbar_sram_2p``
     - 16
     - wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``, VC ``v`` at addresses 64v to 64v+63
     - port slice
   * - ``xbar_input_head``
     - 16
     - per-VC head buffer of 4 entries (flit, tail, output port), VC round-robin, marker multicast state, VC hold
     - island
   * - ``xbar_switch_alloc``
     - 1
     - 16 output round-robin arbiters and output VC ownership
     - island
   * - ``xbar_crossbar``
     - 1
     - 16 x 16 crossbar of flit, VC and tail, with its output register
     - island
   * - ``xbar_output_unit``
     - 16
     - per-VC credits, marker counts and done bits, source masks (island), TX registers (slice)
     - both
   * - ``xbar_cycle_ctrl``
     - 1
     - done reduction, advance and design cycle counter
     - island
   * - ``xbar_axil_slave``
     - 1
     - AXI4-Lite slave on ``axi_clk``
     - west edge
   * - ``xbar_cfg_bus``
     - 1
     - pipelined ``core_clk`` bus from the AXI slave to the tables, masks and counters
     - distributed

SRAMs, clock gates and synchronizers are instantiated only through their wrappers (``xbar_sram_2p``,
``xbar_clock_gate``, ``xbar_sync`` and ``xbar_reset_sync``).

Pipeline
--------

A head flit that meets no contention passes the following registers.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - Register
     - Where
   * - 0
     - RX, at the input pins
     - slice
   * - 1
     - bypass register from RX, beside the read register at the SRAM's DOUT pins
     - slice
   * - 2
     - head buffer, after a 2:1 select of stage 1, the route lookup and a one-cycle hop to the island
     - island
   * - 3
     - allocation grant
     - island
   * - 4
     - crossbar output
     - island
   * - 5
     - TX, at the output pins, after a one-cycle hop
     - slice

Latency is counted from the cycle in which a flit is valid on the input pins to the cycle in which it is valid on
the output pins. A head flit valid on the input pins in cycle 0 is valid on the output pins in cycle 6, one cycle
inside the limit of 7. The bypass adds no register. If the lookup and the hop cannot close together in stage 2, an
RC register is added in the slice. Latency then becomes exactly 7, and each VC needs a fifth head-buffer entry.

A flit takes the bypass when its VC has no flit in the SRAM and no read in flight, it can reserve a head-buffer
slot, and no SRAM read lands in the read register at that edge. Otherwise it is written to the SRAM. A flit
written in cycle t is read from cycle t+1 on, so the two SRAM ports never meet on one address. The two stage 1
registers are never both valid, and the read register has no logic in front of it.

The slice keeps a free-slot count for each VC of its head buffer. It reads the SRAM for a VC, chosen by
round-robin, whenever that VC has flits in the SRAM and a free slot. A slot is given back when its entry is
granted (for a marker, at its last take), when a marker with no target is released, and when the lookup drops its
flit. The refill loop runs from a grant at edge g through the SRAM read (g+1), the read register (g+2) and the head
buffer (g+3) to the next grant (g+4). That is 4 cycles, so 4 entries let one VC alone stream one flit per cycle.

Allocation is separable and finishes in one cycle inside the island. Each input picks one ready VC by round-robin.
A VC is ready when its head flit is valid, the VC is not held, and its output VC has a credit and is free or
already owned by this input. Each output grants one input by round-robin, and its pointer moves past the winner
only on a grant. A header grant takes ownership of the output VC until the tail is granted. A marker requests all
of its remaining targets at once, and the outputs that grant it take it in the same cycle.

The switch sustains one flit per port per cycle on permutation traffic, also when every source uses a single VC.

Memories
--------

There are 16 ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros, one per input. Port A writes and port B reads. Each
macro is 702.83 x 136.97 um (0.0963 mm2), which is above the requirements' estimate of 0.07 mm2. All signal pins
lie on Metal2 along one long side, and the supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are Metal4 columns
near one short side. The BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheet
requires, and the bit masks are all ones.

In the slow Liberty of the macro the read data comes 5.15 to 5.57 ns after the clock over the whole table, and 5.25
to 5.5 ns at the loads and slews expected here. The address and data hold times reach 0.85 to 1.0 ns at those
slews. Read data is therefore captured by flops at the DOUT pins with no logic in between. The SRAM clock pins are
clocked about 1.0 ns ahead of the register tree, which gives the read path its margin at 160 MHz (see Budgets).
Delay cells on the SRAM inputs that the advance leaves short of hold are placed in the base database, so that they
do not use the ECO's instance budget.

The advance must lie between 0.8 and 1.2 ns at the slow corner. It is measured at the ``A_CLK`` and ``B_CLK`` pins
of every SRAM, against the mean clock arrival at the ``core_clk`` registers and against the mean at the SRAM's own
32 read registers. A smaller advance eats into the read path's margin, and a larger one adds to the hold that the
SRAM inputs need. ``make clock-report`` measures it on the routed layout and fails outside this range. At the fast
corner the advance is reported but not bounded.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Name
     - Kind
     - Value
   * - ``core_clk``
     - input clock
     - 6.510 ns (153.6 MHz), 6.250 ns (160 MHz) after the ECO
   * - ``axi_clk``
     - input clock, half of ``core_clk`` from the same source, rising edges aligned
     - 13.020 ns, 12.500 ns after the ECO
   * - ``core_rst_n``
     - asynchronous assertion, synchronized release
     - clears the core domain, route tables and masks included
   * - ``axi_rst_n``
     - asynchronous assertion, synchronized release
     - clears the AXI slave alone
   * - ``func``
     - mode
     - both clocks at speed, ``scan_en`` and ``test_mode`` at 0
   * - ``shift``
     - mode
     - both clocks at 40 ns (25 MHz), ``test_mode`` at 1, ``scan_en`` free

Paths between ``core_clk`` and ``axi_clk`` are synchronous and are timed with one core period. No data crossing
between them has a synchronizer.

The ``core_clk`` register tree has two subtrees below one root buffer. The central island's registers and clock
gates (head buffers, allocator, crossbar, cycle controller, and the output units but their link-side registers
``link_*``, ``return_pin_*`` and ``flits_out``) hang on one subtree whose root sits near the island's centre, so
that the allocation loop and the island's other paths share the tree down to that root. The port slices'
registers hang on the other subtree. The nets behind the island's clock gates are built before the island's own
net, which then balances the gated registers against the others. The two subtrees are balanced to equal mean
arrival at the slow corner by delay cells ahead of the earlier one, before the SRAM tree is timed. The SRAMs
have a tree of their own from the clock port, and the ``axi_clk`` tree ends with the ``core_clk`` registers. The
structure was reviewed as cases I1 to I8 of the design review, and its runs are in the run record "The 160 MHz
revision: synthesis for speed and a clock subtree for the island".

Each reset port enters its domain through ``xbar_reset_sync``, which asserts asynchronously and releases after two
edges of its clock. In ``shift`` the raw port reset passes through it. Each domain's logic resets from its own
synchronized reset. A register that drives the other domain is reset synchronously, through its D input, from a
copy of its own domain's reset that is synchronized in assertion and in release. Its output then changes only at
its own clock edges, so each path between the domains stays a timed synchronous path, in reset too. Neither such a
register nor any register that feeds it takes its input from a register that its domain's reset clears at once.
The AXI slave's transfer state and the configuration bus's access tracking and return register therefore reset
from the same copy, and the units' read registers have no reset. A register that samples cleared state at the
assertion edge reaches the crossing register only after the synchronized copy has cleared it, so a request or an
answer crosses whole or not at all. The master's own signals change at once in an AXI reset too, so the slave
passes a transfer to the core only if its valids are still high at the edge after its ready outputs rose, and
otherwise goes back to idle, since a master in reset drives its valids low. The configuration bus takes a request
only at the third core edge that sees it, when its view of the AXI reset holds a sample of the port taken at a
core edge after the one at which the slave formed the request. A request that the slave formed from signals that
an AXI reset changed inside the setup window of that edge is then seen with the slave in reset and never taken,
and no write reaches the core whose handshake had not taken place. Each domain learns whether the other is in reset through an ``xbar_sync`` of
the other reset port, whose flops have no reset and whose output the synchronized copy holds low. The AXI slave uses this to
refuse transfers while the core is in reset, and the configuration bus uses it to ignore requests while the AXI
slave is in reset. The reset behaviour at the ports and the minimum reset lengths are given in the Carvel-XBAR
interface document, section Resets.

Scan
----

The design has full scan with muxed scan flops in 32 chains, from ``scan_in[i]`` to ``scan_out[i]``. No chain
mixes clocks, and one chain holds the ``axi_clk`` flops. The chains are stitched by location after placement, so
in the RTL ``scan_out`` is tied to 0 and ``scan_en`` and ``scan_in`` are unread. No chain ends on the first stage
of a synchronizer. With about 28,000 flops, each ``core_clk`` chain is about 900 flops long, and one load takes
about 36 us at 25 MHz.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``xbar_clock_gate``, with ``test_mode`` on their test enable.
There is one gate per route table entry (5 flops) and one per head-buffer entry, which is 2,560 and 256 gates at
the planned size, and one on each other wide register group that loads under a single enable.

Configuration
-------------

The AXI4-Lite slave runs on ``axi_clk``, with a 16-bit byte address and 32-bit data. It holds one transfer at a
time and passes it to ``xbar_cfg_bus`` on ``core_clk`` through a four-phase handshake. The slave raises
``cfg_req`` with ``cfg_req_write``, ``cfg_req_addr`` and ``cfg_req_wdata`` stable, and only while ``cfg_ack`` is
low. The bus performs the access once, raises ``cfg_ack`` with ``cfg_ack_rdata`` and ``cfg_ack_error``, and drops
``cfg_ack`` when it sees ``cfg_req`` low. All of these are registers, reset as described in Clocks, resets and
modes.

The bus decodes access errors from the address alone and broadcasts each access, registered, as a one-cycle
``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. Each target unit registers the broadcast once at
its input (stage U1). A write takes effect on the edge after U1 holds it. A read returns registered data on the
unit's ``cfg_rdata`` in the cycle after U1 and zero in every other cycle, and the bus ORs the units' read data
through its own return pipeline. Each input unit owns its route table and its flits-in and dropped counters. Each
output unit owns its written mask, the read view of its live mask and its flits-out counter. The cycle controller
owns the design cycle counter, and the bus owns the identification register. The register map is in the
Carvel-XBAR interface document, section Registers.

Floorplan
---------

Outline
~~~~~~~

The logic is estimated from its flops. About 28,000 scan flops (``sg13g2_sdfrbpq_1``, 63.5 um2) take 1.78 mm2,
and about 0.8 mm2 of other cells bring the logic to 2.6 mm2. That is more than the requirements' estimate of
2.0 mm2, because the flops alone exceed it. Utilization is counted as standard-cell area over the core less the
SRAMs and the keep-out, and starts at 56%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Area
   * - logic at 56% (2.6 / 0.56)
     - 4.64 mm2
   * - 16 SRAMs (16 x 0.0963)
     - 1.54 mm2
   * - keep-out (0.25 x 0.25)
     - 0.06 mm2
   * - core
     - 6.25 mm2, a square of 2.50 mm

You therefore get an outline of about 2.5 x 2.5 mm. It stays within 7 mm2 while the logic is at most
(7.0 - 1.54 - 0.06) x 0.56 = 3.0 mm2. Above that, ``ROUTE_DEPTH`` steps down by 32 entries at a time. A step is
32 x 16 x 5 = 2,560 flops, about 0.2 mm2 of cells with their gates and read muxes, and 0.36 mm2 of core at 56%.

Port slices and SRAM orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SRAMs are placed in R0 or MX only, since the kit's supply pins and pin layers assume it. Their long side is
therefore horizontal.

On the east and west edges each SRAM lies with its short side to the edge and its pin side facing its port's
logic. Each SRAM stands 20 um off the core edge and keeps a 10 um halo toward the island, so those slices
are 0.73 mm deep, and the four SRAMs of an edge take 4 x 137 = 548 um of its length. Every upright wire between
the logic above and below such an SRAM passes one of its ends, so the cells in a 30 um column along its inner
end, and in a square at the corner where its pin edge meets the island, are held to 30% density.

On the north and south edges the two SRAMs of a half-edge are stacked, one in R0 and one in MX, with their pins
facing a common channel of about 126 um that holds the read registers and the write logic. Those slices are
2 x 137 + 126 = 400 um deep. The north and south slices run the full width of the die, so the east and west
slices lie between them.

Island
~~~~~~

The island fills the rest. It is 2.50 - 2 x 0.73 = 1.04 mm wide and 2.50 - 2 x 0.40 = 1.70 mm tall, which is
1.77 mm2. Its cells (about 11,600 flops and the crossbar) are estimated at 0.95 mm2, which is 54%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Free area
     - Cells (estimate)
     - Density
   * - island
     - 1.80 mm2
     - 0.95 mm2
     - 53%
   * - east or west slice (4 ports)
     - 0.84 mm2
     - 0.41 mm2
     - 49%
   * - south half-slice (2 ports)
     - 0.31 mm2
     - 0.21 mm2
     - 67%
   * - north half-slice (2 ports)
     - 0.26 mm2
     - 0.21 mm2
     - 80%

Each port's slice logic is about 0.10 mm2 of cells, most of it the route table. The north half-slices are the
densest region, because the keep-out shortens them to 1,125 um. Their logic is free to spread into the band along
the island's north side, and the 56% target applies to the core as a whole.

Keep-out
~~~~~~~~

The keep-out is 250 x 250 um at the center of the north edge, from x = 1,125 to 1,375 um and from the north edge
250 um down. It holds the chip's fuse bank and its programming pads. It is a hard placement blockage and a
routing blockage on Metal1 to Metal5. Only TopMetal1 straps of the block cross it. Its neighbors on the north edge
are ports 01 and 02.

Pins
~~~~

Each port's input and output pins sit side by side. Each link port has 76 pins (35 flit-side inputs and 3 credit
outputs of the input link, and the same of the output link in the other direction), so each edge carries
4 x 76 = 304 link pins.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports, in order
     - Pins
   * - north
     - 00 and 01 west of the keep-out, 02 and 03 east of it, west to east
     - 304 on 2,250 um, a pin every 7.4 um
   * - east
     - 04 to 07, north to south
     - 304
   * - south
     - 08 to 11, east to west
     - 304
   * - west
     - 12 to 15, south to north, AXI4-Lite (114 pins) between 13 and 14, clocks and resets
     - 422
   * - nearest each chain
     - ``scan_in[i]`` and ``scan_out[i]`` of chain i, with ``scan_en`` and ``test_mode`` on the west edge
     - 66

Signals route on Metal1 to Metal5.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps. The Metal5 straps are cut at the
keep-out and cross the SRAMs' Metal4 supply pins, which connect to them. The TopMetal1 straps may cross the
keep-out. TopMetal2 belongs to the chip, which feeds VDD and VSS from its TopMetal2 straps at a 200 um pitch. The
block's supply sources for sign-off are therefore the crossings of those straps with the block's TopMetal1 straps,
not whole straps. The block's static IR drop is held to 2% of the supply on each rail. That is its share of the
chip's 3%, since the drops of the two levels add, as the Carvel-XBAR integration notes state in section Power.

Budgets
-------

Timing
~~~~~~

Every stage is designed for 6.250 ns at the slow corner, because the 160 MHz ECO may only resize, buffer and move
cells. The setup uncertainty stays at 0.1953 ns (3% of 6.510 ns) at 160 MHz. Data paths carry a 5% late derate.
The clock paths carry 5% early and late derates, and about 0.15 ns is allowed for them on the part of the tree
that the launch and capture flops do not share.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Path
     - Derivation at 6.250 ns
     - Budget
   * - register to register
     - (6.250 - 0.195 - 0.15) / 1.05
     - 5.6 ns for clock-to-Q, logic, wire and setup
   * - link input to RX
     - (6.250 - 2.5 - 0.195) / 1.05
     - 3.4 ns, so RX sits at the pins
   * - TX to link output
     - (6.250 - 2.5 - 0.195) / 1.05
     - 3.4 ns, so TX sits at the pins
   * - AXI input or output
     - (12.500 - 5.0 - 0.391) / 1.05
     - 6.8 ns
   * - ``axi_clk`` to ``core_clk``
     - one core period
     - as register to register
   * - slice to island hop
     - one cycle with the route lookup in front of it
     - up to 1.3 mm of buffered wire
   * - SRAM control input setup
     - (6.250 - 1.0 - 0.97 - 0.195) / 1.05, with the SRAM clock 1.0 ns early and a setup of up to 0.97 ns
     - 3.9 ns from the slice register

At 153.6 MHz the register-to-register budget is 5.87 ns, which leaves the base database 0.25 ns of its own
margin.

SRAM read and hold
~~~~~~~~~~~~~~~~~~

The read data leaves the SRAM at most 5.5 x 1.05 = 5.78 ns after its clock pin. With that pin clocked 1.0 ns
early, the data reaches the read register 4.78 ns after the register's edge, against 6.250 - 0.195 = 6.055 ns.
That leaves 1.28 ns, and about 0.9 ns of slack after the flop's setup, the short DOUT wire and the derate on the
advance.

At the slow corner the SRAM inputs need 1.07 to 1.31 ns of hold after the SRAM's clock edge, counting the hold
times, the clock slew at the macro, the derate and the 50 ps hold uncertainty. The 1.0 ns advance and the
launching flop's clock-to-Q (at least 0.27 ns at the slow corner) cover most of it. Delay cells make up the rest on
the shortest inputs, and hold is checked at the slow and the fast corner.

Area and cells
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - cells
     - about 110,000, which sets ``ROUTE_DEPTH`` within 16 to 192 (see Measured figures)
   * - route tables
     - 16 x 160 x 5 = 12,800 flops, which with their write enables and 160:1 read muxes are about a third of the
       cells
   * - head buffers
     - 16 x 4 VCs x 4 entries x 37 bits = 9,472 flops
   * - island
     - about 11,600 flops and the crossbar, 0.95 mm2 of cells in 1.80 mm2
   * - ECO room
     - 8% of the island's area free after routing, for the 160 MHz buffers and resizes
   * - scan and clock tree
     - 15 to 20% added to the area after synthesis
   * - IR drop
     - 2% of the supply on each rail, static

At 16 route table entries the route tables shrink to 1,280 flops, and the estimate drops by about a third.

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests collide, as the Murphi models'
own notes describe (2 inputs, 2 outputs and 2 VCs for the messages, one input unit for the pipeline). Both pass, and
``make model-negative`` shows each failing on a broken variant. The message model found the mask-load hang of
review case S1. Without the head condition an output takes a late marker after the advance, its VC stays held into
the next cycle and the design cycle stops one cycle later. The pipeline model shows a flit lost when a bypass and a
landing read of another VC meet at the read register, which is why the bypass waits for any landing read.

The models settled these rules, which the sections above state.

* A marker's targets are taken from the live masks when it reaches the head. A later mask load does not change
  them.
* A marker takes an output VC only when that VC is free and has a credit, like a one-flit packet.
* A source that is enabled must be silent and drained between design cycles. A source that stops in the middle of
  a cycle while it waits for its enable stops the advance.
* Reads and bypasses decide on the free-slot count of the previous edge, which keeps the refill loop at 4 edges. A
  dropped packet may return its credits before a marker that waits ahead of it in the head buffer.
* A source that is enabled at no output passes one design cycle per advance, and its traffic after the last
  advance stays held.

Measured figures
----------------

``ROUTE_DEPTH`` is 32. It was set at the first synthesis of the full RTL (slow corner Liberty, every register
and clock gate kept), which gave these counts (run record "First synthesis and route table depth").

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``ROUTE_DEPTH``
     - cells
     - registers
     - standard-cell area
     - with scan flops
   * - 16
     - 106,727
     - 24,726
     - 2.01 mm2
     - 2.37 mm2
   * - 32
     - 111,617
     - 26,006
     - 2.11 mm2
     - 2.48 mm2

The standard-cell area is the synthesized area less the 16 SRAMs (1.540 mm2). The last column counts each flop at
the size of its scan twin (14.5 um2 more). A depth of 32 comes nearest the planned 110,000 cells in steps of 16, and
its logic stays well inside the 3.0 mm2 bound of the outline. The logic outside the route tables came out larger than
the plan's estimate, about 23,500 flops at depth 0 against 15,200. The configuration registers at each unit, the 48
port counters and the pending-credit counters make most of the difference, so each route table entry adds about
300 cells and depth 160 would give about 150,000 cells and 3.3 mm2 with scan flops. The outline is set from the
measured area at RTL freeze.

Registering the allocation and marker-completion state later added 2,064 flops, and the same synthesis now gives
113,086 cells and 28,070 registers at depth 32, 2.8% over the plan. The depth stays at 32, because a route table of
16 entries would leave most destinations of the 8-bit field unroutable for 5,000 cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 0124eaa. The outline was set at the first freeze (commit 76eb290), whose synthesis
gave 113,086 cells and 2.192 mm2 of standard cells, and 2.600 mm2 with every flop counted at its scan size. It
follows from that area at 56% utilization of the core less the SRAMs (1.540 mm2) and the keep-out (0.0625 mm2).
The synthesis now builds for speed under the same constraints, which gives 118,158 cells at the current freeze.
The outline stays that of the first freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - core area
     - 2.600 / 0.56 + 1.540 + 0.0625 = 6.245 mm2
   * - die
     - 2507.04 x 2509.92 um, 6.292 mm2, within the 7 mm2 limit
   * - island utilization after routing
     - 57.7%, from the clock report on run base-1
   * - core utilization after routing
     - 69.6% with clock tree, repair and scan buffers, from the same report

Risks
-----

The 16 data buses converge on the island from four edges, and the keep-out narrows the north channels and the
north half-slices. The allocation loop and marker completion must each close in one cycle inside the island. The
SRAM read path and the SRAM input hold bind at both frequencies.
