Reset tree and routing congestion
=================================

Runs ``flow-02`` to ``flow-09`` took the RTL of commit 76eb290 with the flow from an uncommitted working tree
through every stage to GDS. They followed up the two open points of run ``flow-01``: the core reset's recovery
slack and the global-route overflow. Each run changed one thing that the one before had shown, and all figures
below are the flow's own, from its slow-corner and fast-corner extractions, unless they say sign-off.

Reset tree
----------

The core reset leaves its synchronizer through the test mode bypass and reaches 27,950 registers. Before
``flow-01``, repair strung it into chains, and sign-off's worst recovery path took 38 cells and 4.7 ns from the
synchronizer's output. The flow now takes
out what timed placement put on the net and builds a tree whose buffers drive eight pins at most, with
repair kept off its buffers.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 13 13

   * - Run
     - Tree
     - buffers
     - recovery
     - levels
   * - flow-01
     - groups of eight by halving the points, stars above 64 buffers
     - 3,995
     - +0.218 ns
     - 5
   * - flow-02
     - the same with a trunk that halves the die at each level
     - 4,372
     - +0.156 ns
     - 11
   * - flow-03
     - groups only within 40 um squares (leaves) and 160 um squares (branches)
     - 6,056
     - +0.314 ns
     - 12
   * - flow-06
     - as flow-03, with the buffers freed for repair after placement
     - 6,056
     - stopped
     - 12
   * - flow-07
     - leaves in 60 um squares, 8-way branches in growing squares down to 64, then the halving trunk
     - 4,863
     - +0.850 ns
     - 9

The worst recovery path of ``flow-02`` ran from a leaf buffer at y = 665 um to a read register at y = 994 um,
across two SRAMs of the east side, because halving the points by count had put both in one group. Repair then
strung eight buffers round the SRAMs. Grouping within squares ended that. Freeing the tree for repair after
placement (``flow-06``) let the clock tree stage take it apart, and global routing read -0.566 ns with a TNS of
-290 ns, so the run was stopped and the tree stays kept. ``flow-03`` also put the placed utilization at 64.4%,
over the floorplan check's bound of 64%, and the smaller tree of ``flow-07`` brought it back to 63.0%.

In ``flow-07`` the worst recovery path takes 24 cells from the synchronizer, and removal at the fast corner has
1.010 ns. The largest fanout in the tree is 8.

Congestion
----------

The overflow sat at the mouths of the side slices, where each east or west SRAM's pin edge meets the island,
mostly on the vertical layers at first.

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 12 12

   * - Run
     - change
     - overflow
     - after repair
     - detailed route
   * - flow-01
     - routability-driven placement
     - 110
     - 168
     - 31 s
   * - flow-02
     - swelling aimed at 90% of the tracks, and a full global route after repair
     - 107
     - 112
     - 37 s
   * - flow-03
     - cells held to 30% in a 120 um square at each side SRAM's inner pin corner
     - 59
     - 64
     - 21 s
   * - flow-04
     - Metal3 and Metal4 reserves 0.35 and 0.1 down to 0.25 and 0.05
     - 38
     - 36
     - 20 s
   * - flow-05
     - Metal2 and Metal4 reserves down to 0.25 and 0.0
     - 18
     - 15
     - 24 s
   * - flow-07
     - the smaller reset tree
     - 15
     - 15
     - 21 s
   * - flow-08
     - Metal2 and Metal3 reserves down to 0.2
     - 8
     - 6
     - 24 s
   * - flow-09
     - Metal2 and Metal3 reserves down to 0.15
     - 2
     - 6
     - 22 s

.. code-block:: text

   Metal2          818499        309594           37.82%             0 /  2 / 10
   Metal3         1042180        405480           38.91%             2 /  0 /  4
   Metal5         1381168        463820           33.58%             1 /  0 /  1

The 15 tracks left after ``flow-07`` lay on eight gcell edges, the worst at the inner pin corner of the SRAM of
port 14, four tracks over on Metal3. After ``flow-09`` the six tracks left lie on the same corners of the SRAMs of
ports 14 and 15, where the gcells at the SRAMs' inner ends have 12 to 17 tracks. The router left no violation in
any run, and detailed routing kept to 20 to 37 s. ``flow-05`` read -0.040 ns on a recovery path
after routing, from a tree that repair could not size, which the tree of ``flow-07`` answered.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - flow-01
     - flow-07, flow report
     - flow-07, sign-off
   * - setup WNS, func, slow
     - +0.116 ns
     - +0.071 ns
     - +0.090 ns
   * - hold WNS, fast
     - +0.096 ns
     - +0.099 ns
     - +0.097 ns
   * - recovery, slow
     - +0.218 ns
     - +0.850 ns
     - +0.869 ns
   * - SRAM read path, setup at slow and hold at fast
     - +1.071 ns, +1.244 ns
     - +1.224 ns, +1.216 ns
     -
   * - cells, standard-cell area
     - 157,245, 3.11 mm2
     - 161,678, 3.12 mm2
     -
   * - global-route overflow
     - 110 tracks
     - 15 tracks
     -

``flow-09`` read +0.064 ns of setup at the slow corner and +0.102 ns of hold at the fast one in the flow's own
report, with 162,289 cells and 3.13 mm2 of standard cells. Sign-off was not run on it.

Sign-off's ``slack`` and ``electrical`` checks passed on ``flow-07``. Its only finding under ``slack`` was that the
pending row for setup in the functional mode at the slow corner no longer has anything to cover. Its ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` checks had not finished when this record was written.

Open
----

The overflow is not zero. The last tracks sit at the inner pin corners of the side SRAMs, and the next step is to
keep the link pins and the slice cells a little further from those corners. One branch net of the reset tree
(``core_reset_2_96``) is flagged by repair as one that switching neighbours could pull to 0.67 of the supply.
