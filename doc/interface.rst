Carvel-XBAR interface
=====================

This document specifies what you see at the ports and registers of ``carvel_xbar``. It is written so that you can
verify the design from it. Where two requests can meet on one address or resource, it gives the outcome or says
that the order is free. The design itself is described in the Carvel-XBAR specification.

In this document a cycle is one ``core_clk`` cycle unless ``axi_clk`` is named. A signal is sampled at a rising
edge of its clock, and a transfer takes place at an edge where its valid (and, on AXI, its ready) is high.

Ports
-----

Link ports
~~~~~~~~~~

Each of the 16 ports, ``NN`` from 00 to 15, has an input link and an output link, both on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Direction
     - Width
     - Use
   * - ``portNN_in_valid``
     - in
     - 1
     - a flit is offered on the input link
   * - ``portNN_in_vc``
     - in
     - 2
     - VC of that flit
   * - ``portNN_in_flit``
     - in
     - 32
     - the flit
   * - ``portNN_in_credit``
     - out
     - 1
     - one credit returned to the upstream
   * - ``portNN_in_credit_vc``
     - out
     - 2
     - VC of that credit
   * - ``portNN_out_valid``
     - out
     - 1
     - a flit is sent on the output link
   * - ``portNN_out_vc``
     - out
     - 2
     - VC of that flit
   * - ``portNN_out_flit``
     - out
     - 32
     - the flit
   * - ``portNN_out_credit``
     - in
     - 1
     - one credit returned by the downstream
   * - ``portNN_out_credit_vc``
     - in
     - 2
     - VC of that credit

AXI4-Lite port
~~~~~~~~~~~~~~

The configuration port is an AXI4-Lite slave on ``axi_clk``. It has no PROT signals.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Direction
     - Width
     - Use
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 16
     - write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 16
     - read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - read response, OKAY (0) or SLVERR (2)

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Direction
     - Width
     - Use
   * - ``core_clk``
     - in
     - 1
     - core clock, 153.6 MHz or 160 MHz
   * - ``axi_clk``
     - in
     - 1
     - half of ``core_clk`` from the same source, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift, 0 in functional operation
   * - ``scan_in``
     - in
     - 32
     - serial input of chain i on bit i
   * - ``scan_out``
     - out
     - 32
     - serial output of chain i on bit i

In functional operation hold ``scan_en`` and ``test_mode`` at 0. ``scan_out`` then carries no meaning.

Link protocol
-------------

Flits and credits
~~~~~~~~~~~~~~~~~

A flit is transferred at each edge where valid is 1, and the vc field gives its VC. A sender may send a flit on VC
``v`` only while it holds a credit for ``v``, and each flit uses one credit. A flit sent without a credit is a
protocol error, and the switch's behaviour after it is not specified.

A credit is one cycle with credit at 1, and credit_vc gives its VC. Each link direction carries at most one credit
per cycle.

The switch's input hands out 64 credits per VC after reset. It returns one credit for each flit it received, when
that flit leaves the head buffer or is dropped. A flit leaves the head buffer when it is granted, and a marker
leaves it when its last target takes it or, with no target, when it is released.
Credits waiting to be sent are counted per VC. While any credit is waiting, the input sends one in every cycle.
The credit of a forwarded flit, or of a marker at its last copy, is sampled by the upstream one cycle after the
downstream samples that flit at the earliest, and then at once unless another credit is waiting.
The order in which it sends waiting credits of different VCs is free. When the switch holds no flit of a port, the
upstream of that port holds 64 credits per VC again.

The switch's output starts with no credits and counts the credits that its downstream returns, per VC. It sends a
flit on VC ``v`` only while it holds a credit for ``v``. Its counter holds at most 127 credits per VC, so a
downstream must never give one output more than 127 credits of one VC.

Credit handout after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The link partners are in the ``core_rst_n`` domain, and both ends of each link follow the same rule.

Let edge R be the first rising edge of ``core_clk`` at which the switch's logic is out of reset. Because of the
two-stage reset synchronizer, R is the third rising edge at which ``core_rst_n`` is sampled high. Before edge R the
switch ignores ``portNN_in_valid`` and ``portNN_out_credit``, holds ``portNN_in_credit`` and
``portNN_out_valid`` low, and counts nothing. From edge R on it accepts flits and credits. The first credit of its
handout is sampled by the upstream at edge R + 16. From then on the handout gives 64 credits of each VC, sharing
the credit wire with ordinary returns as described above.

A link partner must do the same relative to its own release edge R'. It accepts credits from R' on and starts its
own handout at R' + 16. Every link partner must be released within 15 cycles of the switch, so that R' lies between
R - 15 and R + 15. Each end is then out of reset before the other end's first credit arrives, and no credit is
lost.

Packets
-------

Header
~~~~~~

The first flit of a packet is its header.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Use
   * - 31:30
     - kind
     - 0 data packet, 1 marker, 2 and 3 reserved
   * - 29:27
     - length
     - number of payload flits that follow (0 to 7). A marker is always a single flit, whatever its length field
       holds.
   * - 26:24
     - reserved
     - forwarded unchanged
   * - 23:16
     - destination
     - route table index of a data packet
   * - 15:0
     - user
     - forwarded unchanged

A VC never interleaves two packets. After a header with length L, the next L flits on that VC of that link are its
payload, and the flit after them is the next header. Flits of different VCs may interleave on a link. Send markers
with a length of 0, because a nonzero length is not taken as payload and the flits that follow are decoded as a new
header.

Forwarding
~~~~~~~~~~

A data packet is looked up in the route table of its input at its destination. Each entry holds a valid bit and a
4-bit output port. When the destination is below ``ROUTE_DEPTH`` and the entry is valid, the whole packet leaves on
that output, on the same VC, with header and payload unchanged. The lookup of the header decides the output for
every flit of the packet.

On an output link, a packet's flits leave on its VC in order, and no other packet uses that VC of that output
between its header and its last flit. Flits of packets on other VCs may appear between them, and a packet may
have idle cycles between its flits. An input VC is a queue, so packets and markers from one input VC leave in the
order in which they arrived.

A head flit that meets no contention is valid on the output pins 6 cycles after the cycle in which it was valid on
the input pins, as the Carvel-XBAR specification defines in its section Pipeline.

Drop rules
~~~~~~~~~~

The following packets are dropped, and each is counted once in the dropped-packets counter of its input.

* A data packet whose destination is ``ROUTE_DEPTH`` or above, or whose route table entry is not valid. It is
  dropped with all of its payload.
* A packet of kind 2 or 3. It is dropped with the number of payload flits that its length field gives.

A dropped flit does not appear on an output, and a credit is returned for each dropped flit. Markers are not looked
up and are not dropped. A marker whose mask gives it no target is released without being forwarded, and it is not
counted as dropped.

Markers and the design cycle
----------------------------

Marker handling
~~~~~~~~~~~~~~~

A source closes each design cycle by sending one marker on each of its four VCs after its last packet of that
cycle. When a marker from source ``s`` reaches the head of its VC and the VC is not held, its targets are the
outputs ``o`` whose live mask bit ``s`` is set.

Each target output takes the marker when its own VC of the same number is free and has a credit. It forwards the
marker on its link as a one-flit packet with the header unchanged, on the same VC, and counts it for ``s``. Several
outputs can take one marker in the same cycle, and each of them forwards and counts it. Once the last target has
taken the marker, its credit is returned and its VC is held. A marker with no target is released at once, its
credit is returned and its VC is held.

A held VC sends nothing until the next advance. Its later flits wait behind it, and they can still be received
while the input has room for them. The other VCs of the same input keep running.

Advance
~~~~~~~

Output ``o`` is done for source ``s`` when it has counted 4 markers from ``s`` or its live mask bit ``s`` is clear.
When all 256 done bits are set, an advance takes place. On its edge the marker counts clear, the held VCs are
released, the live masks load from the written masks and the design cycle counter (register 0x0008) increments.

You can see the following at the output ports.

* On each output VC, every packet that a source sent before its marker on that VC leaves before that marker.
* No flit that an enabled source sent after its marker on a VC leaves the switch before all outputs have sent all
  markers of that design cycle.

After a core reset all masks are 0, so all outputs are done for all sources and an advance takes place in each
cycle. The design cycle counter then counts ``core_clk`` cycles until you enable a source.

Source masks
~~~~~~~~~~~~

Software writes the source mask of output ``o`` at 0x0100 + 4o. Bit ``s`` set means that output ``o`` takes
markers from source ``s``. The design works with a live copy of each mask, which you can read at 0x0180 + 4o.

At each edge, the live masks load from the written masks in either of these cases.

* The edge is the edge of an advance.
* Before the edge, no marker is counted at any output, no VC is held and no marker is at the head of any VC.

In any other case a written mask waits for the next advance. A write takes effect in the written mask at one edge,
and the live mask loads it at the next edge at which one of the two cases holds. An advance loads the written
masks as they stand before its edge.

You may clear a source's bits at any time. Its markers then stop counting from the advance or the load that makes
the mask live.

To enable a source, keep that source silent, with its input drained, from before the mask write that enables it
until the live mask shows the new bit. Read the live mask at 0x0180 + 4o to tell when that is. A source that sends
while it is being enabled can have a marker counted in the wrong design cycle, which merges two cycles or stops the
advance.

Configuration port
------------------

Transfers
~~~~~~~~~

The slave follows the AXI4-Lite protocol with the following behaviour.

* It handles one transfer at a time. After a response handshake it accepts nothing new until its internal
  handshake with the core has finished.
* It may wait until both ``awvalid`` and ``wvalid`` are high before it raises ``awready`` or ``wready``. It performs
  a write only when it holds both address and data.
* When a read and a write are both waiting, the order in which it takes them is free. Wait for the first response if
  you need an order.
* Each transfer is performed exactly once and as a whole. A write to 0x5000 + 4e writes entry ``e`` of all 16 route
  tables at the same edge.
* While both domains are out of reset, every transfer is answered within 32 ``axi_clk`` cycles of its acceptance.
* A response stays valid, unchanged, until its handshake.

When the write response is given, the write has taken effect in the core. A read returns the value of its register
at one edge between the acceptance and the response.

Responses
~~~~~~~~~

A transfer gets OKAY when it reads a readable register or writes a writable one with ``wstrb`` equal to 4'hF. It
gets SLVERR, with no effect and read data 0, in each of these cases.

* The address is not in the register map, which includes every address that is not a multiple of 4.
* The address is a route table entry or a broadcast entry ``e`` of ``ROUTE_DEPTH`` or above.
* The transfer reads a write-only register or writes a read-only register.
* The transfer is a write with ``wstrb`` other than 4'hF.
* The transfer is outstanding when the slave sees the core in reset (see Resets).

Registers
~~~~~~~~~

Offsets are byte addresses. ``o`` and ``p`` are port numbers from 0 to 15, and ``e`` is a route table entry from 0
to ``ROUTE_DEPTH`` - 1. Bits that the table does not name read as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 22 8 46 24

   * - Offset
     - Access
     - Content
     - After core reset
   * - 0x0000
     - RO
     - identification. Bits 31:24 are 0x58, bits 23:16 are 16 (ports), bits 15:8 are 0, bits 7:0 are
       ``ROUTE_DEPTH``.
     - constant, 0x581000A0 at ``ROUTE_DEPTH`` 160
   * - 0x0008
     - RO
     - design cycle counter, 32 bits
     - 0
   * - 0x0100 + 4o
     - RW
     - written source mask of output ``o``, bits 15:0
     - 0
   * - 0x0180 + 4o
     - RO
     - live source mask of output ``o``, bits 15:0
     - 0
   * - 0x0400 + 0x20p
     - RO
     - flits in of port ``p``, 32 bits. Every flit accepted on ``portNN_in``, dropped ones included.
     - 0
   * - 0x0404 + 0x20p
     - RO
     - flits out of port ``p``, 32 bits. Every flit sent on ``portNN_out``, markers included.
     - 0
   * - 0x0408 + 0x20p
     - RO
     - dropped packets of input ``p``, 32 bits
     - 0
   * - 0x1000 + 0x400p + 4e
     - RW
     - route table ``p``, entry ``e``. Bit 4 is the valid bit and bits 3:0 the output port.
     - 0 (not valid)
   * - 0x5000 + 4e
     - WO
     - entry ``e`` of all 16 route tables, in the format of a route table entry
     - none

The counters wrap, and they are cleared only by the core reset. The design cycle counter also wraps. An AXI reset
leaves every register as it is.

Resets
------

Each domain enters reset as soon as its reset port goes low. Its logic acts again from the third rising edge of
its own clock at which the port is sampled high. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the whole core domain. Every flit and credit in the switch is lost, all route table entries become not
       valid, all masks and counters clear and the handshake registers toward the AXI slave clear.
   * - ``axi_rst_n``
     - 16 ``axi_clk`` cycles
     - the AXI slave and its handshake registers toward the core

The minimum lengths cover the two-edge synchronizers in each domain, the synchronous reset of the registers that
cross between the domains and the end of a configuration handshake that was in flight.

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset, its link outputs are idle as the section Credit handout after reset describes, and the
link partners are in reset with it. After release, traffic restarts only through the credit handout.

The AXI slave sees the core reset through a two-stage synchronizer on ``axi_clk``. Its view goes low after the
second ``axi_clk`` edge at which ``core_rst_n`` is low, and goes high again after the second edge at which
``core_rst_n`` is high, so the earliest handshake is at the fourth such edge. The ready outputs are flops set one
cycle ahead, so a transfer can still be accepted at the first three ``axi_clk`` edges at which ``core_rst_n`` is
low. From the fourth such edge on, ``awready``, ``wready`` and ``arready`` stay low until the slave sees the core
out of reset. The slave does not gate its ready outputs with ``core_rst_n`` directly, because an AXI master samples
them on ``axi_clk`` and an asynchronous change would let the master and the slave disagree about a handshake.

A transfer whose response has not been given when the slave sees the core reset is answered SLVERR, with read
data 0. This covers every transfer accepted at those first three edges. A response first given at the edge after
which the view goes low may have either outcome. A write that the core had already performed is cleared by the
reset like any other register. A response that was already given stays valid until its handshake. A transfer
that you present while the core is in reset, or in the first cycle after ``core_rst_n`` goes high, waits for
ready and is accepted once the slave sees the core out of reset.

AXI reset alone
~~~~~~~~~~~~~~~

While the slave is in reset, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low. The core
keeps running. Traffic, route tables, masks, counters and the design cycle are not affected.

A transfer in flight when ``axi_rst_n`` goes low gets no response. A write in flight is either performed as a whole
or not at all, and which one happens is free. A write whose handshake had not taken place when ``axi_rst_n`` went
low is not performed, whatever the master drives in reset. The core ignores new requests while it sees the AXI slave in reset,
and the minimum length lets it finish or drop any access in flight. A transfer that you present in the first cycle
after ``axi_rst_n`` goes high waits for ready. It is accepted once the slave is out of reset and no earlier
handshake is left, and it gets its own response. The slave's own reset synchronizer and its view of the core reset
each take two ``axi_clk`` edges, so ``awready``, ``wready`` and ``arready`` are low at the first five ``axi_clk``
edges that sample ``axi_rst_n`` high, and the earliest handshake is at the sixth.

Both resets
~~~~~~~~~~~

When both resets are low together, both domains clear as above. They may be released in either order. The slave
accepts a transfer only when it is out of reset and sees the core out of reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - a lookup in the same cycle as the write to its route entry
     - The lookup uses the old entry. Packets whose header is accepted after the write response use the new entry.
   * - a broadcast write at 0x5000 + 4e and a write to one table's entry ``e``
     - The slave performs them one at a time, in the order in which it accepted them, and the later one holds.
   * - a read and a write presented in the same cycle
     - The order is free. Each is performed once.
   * - a read of a counter while it counts
     - The value is the count at one edge between acceptance and response.
   * - a mask write and an advance at the same edge
     - The advance loads the written mask as it stood before the edge, and the new value waits for the next load.
   * - a mask write while markers are counted, a VC is held or a marker is at the head of a VC
     - The written mask waits for the next advance.
   * - an immediate mask load and the grant of a marker at its head
     - Cannot meet. No immediate load takes place while a marker is at the head of a VC.
   * - a marker at the head of a held VC
     - It waits for the advance, and its targets come from the live masks after it.
   * - two outputs granting one marker in one cycle
     - Both take it, forward it and count it. Its credit is returned once.
   * - a marker with no target released at the edge of an advance
     - Whether its VC stays held until that advance or the next is free.
   * - several inputs requesting one output VC
     - The output grants one per cycle by round-robin, and an input that requests in every cycle is granted
       within 16 grants of that output. A head that waits for an output VC that another input owns, or that has
       no credit, does not request, and how long it waits is free.
   * - handout credits and returned credits of one input
     - They share the one credit wire, one credit per cycle, and the order between VCs is free.
   * - a transfer in flight and a core reset
     - SLVERR, as in Core reset alone.
   * - a transfer in flight and an AXI reset
     - No response, and a write is performed as a whole or not at all.
   * - a core reset and the link partners
     - Both ends reset together and release within 15 cycles of each other, as in Credit handout after reset.
