Carvel-XBAR design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and read only the requirements and
the plan. They worked concrete cases through it and reported only faults that they could show. A second review
worked through the corrected plan and found four more cases. A third review read the plan for the 160 MHz
revision of release 1.2 (the stock register tree and placement, the allocation loop restructured cycle for
cycle, the base rebuilt at 153.6 MHz and the ECO run again) against the specification, and found the four
cases T1 to T4. It worked the round-robin, marker, packet, pop and credit cases through the restructured logic
and found each next state equal to the old one. A fourth review read the plan for a register tree with one
subtree for the central island against the specification while the first run of that tree (island-1) was being
built, and found the cases I1 to I8 before the runs island-2 and island-3; the Fix column says which were taken
into the tree and which were not. Every fix below
is held in the Carvel-XBAR specification unless it says otherwise. Later work that changes the architecture
gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The refill loop held five registers but was counted as four, so one VC streaming from its SRAM got 4 grants
       in 5 cycles (0.80 flit per cycle) and its backlog never drained.
     - serious
     - The route lookup moves into the hop stage, which makes the loop 4 cycles for 4 entries. An RC register and
       a fifth entry are the fallback.
     - ``test=workload``, with a window in which every source uses one VC
   * - R2
     - Bypass required an empty VC, so a marker right behind a packet went through the SRAM and took 9 cycles at
       zero load.
     - serious
     - Bypass depends only on the VC's SRAM contents, a free head slot and a free read register.
     - ``test=zero_load``
   * - R3
     - A bypass flit and a refill read could land in one read register at the same edge, and a flit was lost. The
       DOUT flop also had a mux in front of it.
     - serious
     - A bypass register beside a bare read register, a 2:1 select after both, and no bypass at an edge where a
       read lands.
     - ``test=interleave``
   * - R4
     - Seven pipeline registers give exactly 7 cycles, with no spare.
     - minor
     - The lookup sits in the hop stage, so latency is 6, counted from input-valid cycle to output-valid cycle.
     - ``test=zero_load``
   * - R5
     - A packet dropped at lookup used refill slots that never came back, so its VC and then the design cycle hung.
       A marker taken by several outputs over several cycles returned several slots.
     - serious
     - A free-slot count per VC, with one slot returned per granted entry, per marker at its last take, per marker
       without target and per dropped flit.
     - ``test=misroute``
   * - R6
     - A core reset alone left link credits wrong, because an unreset partner kept its old credit count, and the
       port and the design cycle stopped.
     - serious
     - Link partners are in the ``core_rst_n`` domain, inputs ignore valid in reset and every receiver hands out
       its credits after release.
     - ``test=reset_core``
   * - R7
     - A mask write during a design cycle either hung it or merged two cycles.
     - serious
     - Live masks load from the written masks at an advance, or at once between design cycles.
     - ``test=mask_write``
   * - R8
     - An AXI transfer in flight at one reset alone was lost (core reset) or got a stale answer (short AXI reset).
     - serious
     - SLVERR for transfers outstanding at a core reset, requests ignored during an AXI reset, and minimum reset
       lengths that cover the round trip.
     - ``test=reset_axi``, ``test=reset_min``, ``test=reset_crossing``
   * - R9
     - East and west SRAMs reach 703 um in from the edge, so a 1.0 mm island on a 2.3 mm die overlapped them.
     - serious
     - East and west slices are 0.72 mm deep, the die is about 2.5 mm square and the island about 1.06 x 1.70 mm.
     - floorplan check (scripts)
   * - R10
     - The logic was sized at 2.0 mm2, while its flops alone take 1.8 mm2, which put the island near 80%.
     - serious
     - Logic estimated from its flops at 2.6 mm2, the island sized at 56%, and a ``ROUTE_DEPTH`` step-down above
       3.0 mm2.
     - first synthesis area report, floorplan check (scripts)
   * - R11
     - A 0.8 ns SRAM clock advance does not cover the 1.07 to 1.31 ns SRAM input hold at the slow corner.
     - serious
     - About 1.0 ns of advance, and delay cells on the short SRAM inputs in the base database.
     - sign-off hold at slow and fast
   * - R12
     - The 160 MHz budget quoted 3% of 6.510 ns as its uncertainty.
     - minor
     - 0.1953 ns is kept at 160 MHz.
     - ECO sign-off timing at 160 MHz
   * - R13
     - The route tables' share of the cells was counted from their flops alone.
     - minor
     - The share counts their write enables and read muxes.
     - first synthesis cell count
   * - S1
     - A live mask loaded at once on the edge that granted the first marker of a cycle, while counts were zero and
       no VC was held. The marker's targets and the done bits then used different masks.
     - serious
     - An immediate load also requires that no marker is at the head of any VC. Otherwise written masks wait for
       the advance.
     - ``test=mask_write``, ``test=design_cycle``, the Murphi message model, whose variant without the head
       condition hangs
   * - S2
     - A register that drives the other clock domain changed at its asynchronous reset assertion, at any time in
       the other domain's cycle, which left an untimed crossing. With that mended, a reset asserted just before
       an edge still changed the D inputs of the request and answer registers, since the state that feeds them
       cleared at once, so a mix of old and new bits could cross. The master's signals change at once in an AXI
       reset too: a reset just before a write's handshake edge let the slave form a request that no handshake
       had accepted, from the address and data driven in reset, and the configuration bus took it.
     - serious
     - Such registers reset synchronously from a copy of their own reset that is synchronized in assertion and
       release, so each crossing path is timed. Neither they nor any register that feeds them takes its input
       from a register that the reset clears at once. The slave forms a request only if the valids are still
       high at the handshake edge, and the bus takes a request only once its view of the AXI reset has sampled
       the port at a core edge after the one that formed it.
     - ``test=reset_crossing``, ``test=reset_axi``, sign-off clock-domain crossing check, ``make
       crossing-fanin`` on the synthesized netlist, ``make cfg-reset-cut``
   * - S3
     - Two ends of a link released in different cycles lost credits that one end handed out while the other was
       still in reset.
     - serious
     - Each end accepts credits at once and starts its own handout 16 cycles after its release. Link partners
       release within 15 cycles of the switch.
     - ``test=credit_release``
   * - S4
     - A source enabled while it was already sending could have a marker counted in the wrong design cycle.
     - serious
     - The source is silent, with its input drained, from before the enabling mask write until the mask is live.
       Live masks are readable at 0x0180 + 4o.
     - ``test=mask_write``, ``test=registers``
   * - T1
     - The restructured allocation logic gives 2.711 mm2 of cells with scan flops against 2.600 mm2 at RTL
       freeze. The floorplan sized the core from that area at 56%, so the die grew to 2546.40 x 2547.72 um
       (6.488 mm2 against the 6.300 mm2 fixed at RTL freeze), and every SRAM and pin moved. On the fixed outline
       the start is 58.3% utilization.
     - serious
     - The floorplan keeps the outline of the RTL freeze (5,207 sites by 662 rows), whatever the logic. On that
       outline the restructured logic did not close 6.250 ns, so it is not taken into the RTL.
     - ``make check-floorplan``, the die area goal, runs rtl-01 and rtl-02
   * - T2
     - The restructured logic replaces the RTL of release 1.1, so the ECO would be proved only against the new
       RTL.
     - serious
     - Not needed while the logic is not taken. A later change of the RTL is proved against the RTL of release
       1.1 as well as against its own.
     - proof of the netlist of rtl-01 against the RTL of release 1.1
   * - T3
     - The ECO configuration keeps the budget of 7,841 changed instances, while a base built from the
       restructured logic gives 8,402, so ``make eco-budget`` fails.
     - minor
     - Not needed while the logic is not taken. The budget and its comment are set from the base that is built.
     - ``make eco-budget``
   * - T4
     - The output units' next-ownership signal stays wired to the top level, where nothing reads it once the
       input heads take the joined credit and ownership signal.
     - minor
     - The unread port and its wiring are removed in the restructured logic.
     - reading of the change
   * - I1
     - Paths between the island and the slices (the hop into the head buffers, the crossbar register to the
       link output register, credit returns, configuration, reset recovery) share only the port net when the
       island's root buffer hangs on the clock port, against the register tree's root and first level today,
       which costs them about 0.06 ns more of derated clock.
     - serious
     - The island's root buffer hangs on the net of the register tree's root buffer, so that these paths share
       it (taken from island-2 on).
     - runs island-2 and island-3, sign-off's slack check of island-3's base and ECO layout
   * - I2
     - The base is still repaired to 6.510 ns with its margins, so, as in tree-01, repair may stop once the
       island meets them and give the tree's gain back as slower logic.
     - serious
     - Taken from base-1 on: placement, the clock trees and every repair of the layout time the core at
       6.250 ns, and the routed base is reported at 6.510 ns. Until then the base kept its constraints and
       margins, and its ECO stopped at -0.0451 ns (whole-13).
     - runs base-1 and eco-67, sign-off's slack check of the ECO layout, whole-14
   * - I3
     - The scan chains are stitched by location, so each chain crosses between the two subtrees several times,
       and each crossing is a shift path without logic between trees that share little, which adds hold cells.
     - serious
     - Not taken in these runs: the chains stay as stitched, and the shift paths' hold cells are counted.
     - sign-off's hold in shift mode at the fast corner, ``make scan-check``, ``make cell-breakdown``
   * - I4
     - The island is balanced to the slices at the slow corner alone, and a later island is only reported.
     - moderate
     - The balance stays at the slow corner, as for the SRAM and AXI trees, and both corners' island and slice
       arrivals are printed after repair. From island-4 on, the earlier side is delayed, the island at its root
       or the slices behind a buffer of their own, and the balance comes before the SRAM tree is timed, with the
       registers behind the island's gates counted with the island (in island-3 they counted with the slices,
       and the clock report then found the SRAM clocks 1.41 to 1.49 ns ahead of the register tree).
     - the clock tree stage's log, ``make clock-report`` at both corners, sign-off's hold at the fast corner in
       both modes
   * - I5
     - The island's 256 clock gates each drive a 37-bit head buffer entry. A tree built on named nets leaves the
       nets behind gates as they stand, so these registers get no tree (island-1: 2.7 ns of slew at a
       register, 550 ps of skew).
     - moderate
     - The nets behind the island's gates get their trees (from island-3 on). In island-3 they were named in
       the island's own call, which left the gated registers 0.6 ns after the others; from island-4 on they are
       built first, and the island's net after them, so that its tree counts the delay behind each gate.
     - the clock tree logs of island-3 and island-4, sign-off's slew and fanout checks
   * - I6
     - The ECO freezes the clock tree, so a new tree means a new base, with its own frozen start and its own
       budget of 5% of its instances.
     - moderate
     - A base with the tree is signed off at 153.6 MHz in full, and the ECO configuration's budget and its
       comment are set from it.
     - ``make signoff``, ``make eco-budget``
   * - I7
     - The island's ``slot_return_valid`` reaches the SRAM enables and addresses within a cycle, and the island
       is balanced to the slices' mean rather than to the read registers, so the SRAM inputs that start in the
       island see a new skew.
     - minor
     - The SRAM advance stays at its target of 1.0 ns against the read registers; the SRAM inputs are timed by
       sign-off's setup and hold at every corner.
     - sign-off's slack check, ``make clock-report``
   * - I8
     - The groups are set by module and register name, not by placement; ``flits_out`` counts ``link_valid`` but
       is read into ``cfg_rdata``.
     - minor
     - Not taken: the groups stay by module and name, with the output units' link-side registers (``link_*``,
       ``return_pin_*``, ``flits_out``) on the slice tree.
     - the clock tree stage's count of island clock pins
