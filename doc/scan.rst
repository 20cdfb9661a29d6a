Carvel-XBAR scan
================

Carvel-XBAR has full scan with muxed scan flops. Every register is an ``sg13g2_sdfrbpq`` flop, and the flops
form 32 chains between ``scan_in[i]`` and ``scan_out[i]``. A chain holds the flops of one clock only. The
``axi_clk`` domain (the AXI slave and its synchronizers) is one chain, and the ``core_clk`` domain fills the other
31. Flops behind clock gates belong to ``core_clk``, since ``test_mode`` opens every gate's test enable.

Shift
-----

You shift the chains in the ``shift`` mode, with both clocks at 40 ns, ``test_mode`` high and ``scan_en`` high.
The resets pass straight from their ports in test mode, so hold ``core_rst_n`` and ``axi_rst_n`` high while you
shift. A bit presented at ``scan_in[i]`` appears at ``scan_out[i]`` after as many rising clock edges as the chain
has flops. Drop ``scan_en`` for a capture cycle.

The RTL declares the scan ports and ties ``scan_out`` low. The layout flow makes the chains in two steps:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - What it does
   * - Flop swap
     - After the SRAMs are placed, each plain flop is rebuilt under its own name as its scan twin, with the same
       D, Q, CLK and RESET_B connections. SCE goes to ``scan_en``, and SCD loops back to the flop's own Q.
   * - Chain stitching
     - After global placement, the flops are ordered by location and linked Q to SCD. Each ``scan_in`` port gets a
       buffer, the tie cells behind each ``scan_out`` port are removed, and a buffer at the port takes the last
       flop's Q. The chain list goes to ``scan_chains.txt`` and the full order to ``scan_chain_flops.txt`` in the
       flow's build folder.

Chain order
-----------

Each chain's two pins sit side by side at the edge, beside the link port that the floorplan gives them. The
``core_clk`` flops are cut into 31 wedges of equal flop count around the die center, in the order of the pins
around the edge, so each wedge points at its own pins. A chain runs in from ``scan_in`` along one half of its
wedge and back out to ``scan_out`` along the other, in bands of eight flops. The AXI chain takes the pin pair
nearest the AXI slave, which is chain 27, next to the AXI pins.

Each synchronizer stays whole in one chain, with its stages in their functional order. Its first stage then
feeds only its second stage, through both D and SCD, and no chain ends on a synchronizer stage. The reset
synchronizers are scanned too. In test mode their outputs are bypassed by the raw reset, so shifting through
them disturbs nothing, and keeping them in the chains lets a test observe their flops.

Scan enable
-----------

``scan_en`` drives every SCE pin through a tree that the stitching step builds. Each buffer drives eight pins at
most, and the buffers of each level sit at the middle of the pins that they drive. Repeaters every 300 um carry
the enable from the port buffer to the top of the tree. The tree's buffers are kept from timing repair, because
``scan_en`` is constant in the functional constraints and repair would otherwise replace the tree with chains of
inverter pairs.

Checking the chains
-------------------

``make scan-check`` simulates the stitched netlist from an unknown start state with the kit's cell models and no
timing. It shifts a pseudo-random pattern into every chain and checks that each ``scan_out`` shows the pattern
after exactly the chain's length, bit for bit, from that shift on. ``make scan-check-fails`` skips the first flop
of chain 5 in a copy of the netlist and must see chain 5 alone fail, one shift early.

The simulation gives every flop output a delay of 0.1 ns, in a run-time copy of the cell models. Without it, a
flop whose clock passes a clock gate or a longer branch of the clock tree can take the new value of the flop
before it, and the check would report a broken chain that is not broken.

Results
-------

These figures come from the placed design of one ``make place`` run at ``ROUTE_DEPTH`` 32, with 28,070 flops, and
from ``make scan-check`` and ``make scan-check-fails`` on a netlist written from that database.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - ``core_clk`` chains
     - 31 chains of 902 or 903 flops, 14 to 24 mm of scan wire each
   * - ``axi_clk`` chain
     - chain 27, 82 flops, 1.9 mm of scan wire
   * - Scan enable tree
     - 4,015 buffers, 8 pins per buffer at most
   * - Flop swap and stitching
     - 0.1 s and 0.3 s of the floorplan and placement steps
   * - ``make scan-check``
     - all 32 chains pass, 967 shifts in about 4 s
   * - ``make scan-check-fails``
     - chain 5 alone fails, its pattern arriving after 901 shifts instead of 902

The shift check has not yet been run on a netlist after the clock tree or routing.
