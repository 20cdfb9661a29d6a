Runs
====

This table lists the runs that decided something, newest last. WNS and TNS are setup slack at the slow corner
(1.08 V, 125 C) with the 5% derate and the locked uncertainty, in ns. Hold is the worst hold slack at the slow and
fast corners where the run reached a clock tree. Each run with a name has a record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 9 10 9 9 8 15

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - syn-01
     - 4834a1e
     - synthesis, depth 16 and 32
     - -1.20
     - -2,302
     - n/a
     - n/a
     - n/a
     - 2.11 mm2 at 32
   * - place-01
     - before 4834a1e
     - placement, depth 96
     - -1.32
     - -855
     - n/a
     - n/a
     - n/a
     - 4.19 mm2 with SRAMs

   * - syn-02
     - 76eb290
     - synthesis, depth 32
     - +0.09
     - 0
     - n/a
     - n/a
     - n/a
     - 113,086 cells
   * - route-01
     - tree of 22:50
     - detailed routing, GDS, sign-off timing, layout and decks
     - -0.374
     - -5.85
     - met
     - 68 to 352
     - 0
     - 3.03 mm2 of cells
   * - flow-01
     - 76eb290
     - GDS, sign-off timing
     - +0.166
     - 0
     - +0.323, +0.095
     - 110
     - 0
     - 3.11 mm2 of cells
   * - flow-07
     - 76eb290
     - GDS, sign-off timing
     - +0.090
     - 0
     - +0.338, +0.097
     - 15
     - 0
     - 3.12 mm2 of cells
   * - flow-09
     - 76eb290
     - GDS, flow report
     - +0.064
     - 0
     - +0.336, +0.102
     - 6
     - 0
     - 3.13 mm2 of cells

   * - whole-1
     - 76eb290
     - whole sign-off on flow-09
     - +0.085
     - 0
     - +0.332, +0.101
     - 6
     - 0
     - 3.13 mm2 of cells

   * - whole-2
     - 76eb290
     - whole sign-off on flow-09, SIGNOFF PASS
     - +0.085
     - 0
     - +0.332, +0.101
     - 6
     - 0
     - 3.13 mm2 of cells

   * - flow-10
     - 76eb290
     - GDS, flow report
     - -0.013
     - -0.019
     - +0.245, +0.086
     - 2
     - 0
     - 3.11 mm2 of cells
   * - flow-11
     - 76eb290
     - global routing repair
     - -0.108
     - -0.211
     - n/a
     - 0
     - n/a
     - n/a
   * - flow-12
     - 76eb290
     - GDS, flow report, sign-off slack
     - +0.105
     - 0
     - +0.330, +0.098
     - 1
     - 0
     - 3.10 mm2 of cells
   * - flow-13
     - 76eb290
     - global routing repair
     - +0.116
     - 0
     - n/a
     - 1
     - n/a
     - n/a
   * - flow-14
     - 76eb290
     - GDS, flow report
     - -0.015
     - -0.031
     - +0.333, +0.095
     - 7
     - 0
     - 3.15 mm2 of cells
   * - flow-15
     - 76eb290
     - GDS, flow report
     - +0.099
     - 0
     - +0.316, +0.099
     - 1
     - 0
     - 3.10 mm2 of cells
   * - whole-3
     - 76eb290
     - whole sign-off on a fresh clone of fb5de13 (flow-15), SIGNOFF PASS
     - +0.152
     - 0
     - +0.326, +0.098
     - 1
     - 0
     - 3.10 mm2 of cells
   * - release-1
     - 76eb290
     - whole sign-off with --release on a fresh clone of a16b9ab, SIGNOFF PASS
     - +0.152
     - 0
     - +0.326, +0.098
     - 1
     - 0
     - 3.10 mm2 of cells
   * - eco-00
     - 76eb290
     - flow-09 timed at 6.250 ns on sign-off's parasitics
     - -0.177
     - -24.98
     - +0.332, +0.102
     - n/a
     - n/a
     - n/a
   * - eco-01 to eco-05
     - 76eb290
     - ECO rounds at 6.250 ns on flow-09, flow-12 and flow-15, none kept on flow-15
     - -0.161
     - -50.73
     - +0.316, +0.099
     - n/a
     - 0
     - 0 changed instances
   * - eco-07
     - 76eb290
     - flow-15 timed at 6.250 ns on whole-3's sign-off parasitics
     - -0.108
     - -17.86
     - +0.314, +0.098
     - n/a
     - n/a
     - n/a
   * - eco-08
     - 76eb290
     - round 1 of eco-05 kept in a scratch folder, sign-off slack, frozen and goals
     - -0.203
     - -9.16
     - +0.100
     - n/a
     - 0
     - 3,380 changed instances
   * - eco-06
     - 76eb290
     - sign-off slack and electrical of the ECO layout at 6.250 ns, SIGNOFF FAIL
     - -0.108
     - -17.47
     - +0.326, +0.098
     - 1
     - 0
     - the base's
   * - eco-09
     - 76eb290
     - ECO configuration, whole run with --release on a fresh clone of 1e3bf44, the base's layout, SIGNOFF FAIL
     - -0.108
     - -17.47
     - +0.326, +0.098
     - 1
     - 0
     - the base's
   * - eco-10
     - 76eb290
     - recovery round on flow-15, taken back on the TNS rule
     - -0.161
     - -50.79
     - +0.316, +0.099
     - n/a
     - 0
     - 31 changed instances
   * - eco-11
     - 76eb290
     - make eco at 206c6e3: recovery round and five routed repair rounds kept
     - -0.137
     - -10.11
     - +0.340, +0.102
     - n/a
     - 0
     - 4,828 changed instances
   * - eco-12
     - 76eb290
     - sign-off slack, electrical, frozen, goals and lock on eco-11's layout
     - -0.094
     - -1.316
     - +0.0995
     - n/a
     - n/a
     - 4,828 changed instances
   * - eco-13
     - 76eb290
     - loop engine on eco-11's database in a scratch folder, taken back
     - -2.180
     - -810.1
     - +0.342, +0.102
     - n/a
     - 0
     - 2,779 changed instances in the round
   * - eco-14
     - 76eb290
     - the ECO's own checks on eco-11's layout: budget, SRAM placement, scan shift, equivalence, all passed; views of both revisions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,828 changed instances
   * - whole-4
     - 76eb290
     - ``make signoff --record`` on a fresh clone of 20d566c: base SIGNOFF PASS, equal to whole-3
     - +0.152
     - 0
     - +0.098 fast
     - n/a
     - 0
     - 156,821 placed cells
   * - whole-4 ECO
     - 76eb290
     - the same run's ECO configuration on a rebuilt eco-11 layout: SIGNOFF FAIL, with setup open as listed and the record check failed on its stale pending row
     - -0.094
     - -1.316
     - +0.0995
     - n/a
     - 0
     - 4,828 changed instances
   * - release-2
     - 76eb290
     - ``make signoff-base`` with --release on a fresh clone of 4f1fc80, SIGNOFF PASS
     - +0.152
     - 0
     - +0.326, +0.098
     - 1
     - 0
     - 156,821 placed cells
   * - release-2 ECO
     - 76eb290
     - ``make signoff-eco`` with --release in the same clone: SIGNOFF FAIL on the listed setup miss alone, own checks passed
     - -0.094
     - -1.316
     - +0.0995
     - n/a
     - 0
     - 4,828 changed instances
   * - loop-00
     - 76eb290
     - base and ECO layout rebuilt from cf28b94, sign-off's slack check, loop clock paths at 6.250 ns
     - +0.152 (ECO -0.094 at 6.250)
     - 0 (ECO -1.316)
     - +0.098
     - n/a
     - n/a
     - 156,821 placed cells
   * - tree-01
     - 76eb290
     - routed, flow report: loop registers on a tree of their own
     - +0.085
     - 0
     - +0.299, +0.097
     - n/a
     - n/a
     - 162,810 placed cells
   * - place-02
     - 76eb290
     - clock tree, stopped: loop registers held to a central square
     - -3.126
     - -7,989
     - +0.147, +0.050
     - n/a
     - n/a
     - 159,523 cells at the clock tree
   * - place-03
     - 76eb290
     - routed, flow report: tree-01 without register spreading, equal to tree-01
     - +0.085
     - 0
     - +0.299, +0.097
     - n/a
     - n/a
     - 162,810 placed cells
   * - tree-04
     - 76eb290
     - routed, flow report: tree-01 with clock nets on Metal3 to Metal5
     - +0.062
     - 0
     - +0.273, +0.094
     - n/a
     - n/a
     - n/a
   * - tree-05
     - 76eb290
     - routed, flow report: tree-01 with no skew on purpose in the loop tree
     - -0.091
     - -4.181
     - +0.300, +0.091
     - n/a
     - n/a
     - 162,187 placed cells
   * - eco-20
     - 76eb290
     - ECO rounds on tree-01, routed repair, at 6.250 ns
     - -0.175
     - -72.93
     - +0.300, +0.097
     - n/a
     - 0
     - 62 changed instances
   * - eco-21
     - 76eb290
     - ECO rounds on tree-01, loop engine, at 6.250 ns
     - -0.175
     - -72.93
     - +0.300, +0.097
     - n/a
     - 0
     - 62 changed instances
   * - eco-22
     - 76eb290
     - ECO rounds on tree-01 without slew repair in the routed repair, at 6.250 ns
     - -0.196
     - -51.36
     - +0.298, +0.097
     - n/a
     - 0
     - 3,733 changed instances
   * - eco-23
     - 76eb290
     - ECO rounds on loop-00 without slew repair in the routed repair, at 6.250 ns, equal to eco-11
     - -0.137
     - -10.11
     - +0.340, +0.102
     - n/a
     - 0
     - 4,828 changed instances
   * - rtl-01
     - restructured loop
     - routed, flow report, die grown to 6.488 mm2
     - +0.057
     - 0
     - +0.304, +0.097
     - n/a
     - n/a
     - 168,031 placed cells
   * - eco-24
     - restructured loop
     - ECO rounds on rtl-01, sign-off slack check at 6.250 ns
     - +0.016
     - 0
     - +0.095
     - n/a
     - 0
     - 6,916 changed instances
   * - rtl-02
     - restructured loop
     - routed, flow report, outline of release 1.1
     - +0.063
     - 0
     - +0.260, +0.084
     - 5 tracks
     - n/a
     - 168,216 placed cells
   * - eco-25
     - restructured loop
     - ECO rounds on rtl-02, at 6.250 ns; -0.078 in sign-off's slack check
     - -0.143
     - -17.69
     - +0.344, +0.086
     - n/a
     - 0
     - 3,566 changed instances
   * - synth-01
     - 76eb290
     - routed, flow report, synthesis for speed, die grown to 6.370 mm2
     - +0.060
     - 0
     - +0.313, +0.100
     - n/a
     - n/a
     - 154,530 placed cells
   * - eco-26
     - 76eb290
     - ECO rounds on synth-01, at 6.250 ns
     - -0.041
     - -0.195
     - +0.317, +0.100
     - n/a
     - 0
     - 2,539 changed instances
   * - scan-01
     - 76eb290
     - routed, flow report, scan chains ordered by clock leaf
     - +0.081
     - 0
     - +0.331, +0.092
     - 1 track
     - 0
     - 162,199 placed cells
   * - eco-27
     - 76eb290
     - ECO rounds on scan-01, at 6.250 ns, first round taken back
     - -0.179
     - -61.13
     - +0.331, +0.092
     - n/a
     - 0
     - 0 changed instances
   * - whole-5
     - 76eb290
     - ``make signoff`` with --record on a fresh clone of d76226d: base SIGNOFF PASS, views equal release 1.1's
     - +0.152
     - 0
     - +0.326, +0.098
     - 1 track
     - 0
     - 156,821 placed cells
   * - whole-5 ECO
     - 76eb290
     - the same run's ECO configuration: SIGNOFF OPEN on the listed setup miss alone, own checks passed
     - -0.094
     - -1.316
     - +0.0995
     - n/a
     - 0
     - 4,828 changed instances
   * - eco-28
     - 76eb290
     - ECO rounds on whole-5's base with pin swaps and gate copies allowed, equal to eco-11
     - -0.137
     - -10.11
     - +0.340, +0.102
     - n/a
     - 0
     - 4,828 changed instances
   * - eco-29
     - 76eb290
     - eco-11's rounds, then a round of double spacing on 6,747 nets, taken back
     - -1.486
     - -1,023
     - +0.342, +0.102
     - n/a
     - 0
     - 4,828 changed instances
   * - eco-30
     - 76eb290
     - as eco-29 on 1,652 nets, taken back
     - -0.889
     - -544.3
     - +0.343, +0.102
     - n/a
     - 0
     - 4,828 changed instances
   * - release-3
     - 76eb290
     - ``make signoff`` with --release on a fresh clone of b7811fd: base SIGNOFF PASS, views equal release 1.1's
     - +0.152
     - 0
     - +0.326, +0.098
     - 1 track
     - 0
     - 156,821 placed cells
   * - release-3 ECO
     - 76eb290
     - the same run's ECO configuration: SIGNOFF FAIL on the listed setup miss alone, own checks passed
     - -0.094
     - -1.316
     - +0.0995
     - n/a
     - 0
     - 4,828 changed instances
   * - util-01
     - 76eb290
     - ``make final`` and ``make check-floorplan`` on bdf8869 with an empty build folder, equal to release-3
     - +0.099
     - 0
     - +0.316, +0.099
     - 1 track
     - 0
     - 156,821 placed cells, 63.8% at placement
   * - speed-1
     - 76eb290
     - routed, synthesis for speed; sign-off's slack check on the base
     - -0.00217
     - -0.00217
     - +0.298, +0.103
     - 29 tracks
     - 0
     - 159,160 placed cells
   * - eco-31
     - 76eb290
     - ECO rounds on speed-1 at 6.250 ns; +0.0164 in sign-off's slack check
     - +0.001
     - 0
     - +0.319, +0.103
     - n/a
     - 0
     - 3,445 changed instances of 7,958
   * - island-1
     - 76eb290
     - clock tree, stopped: speed-1 with the island on a subtree from the clock port
     - -0.499
     - -138.6
     - +0.074, -0.004
     - n/a
     - n/a
     - n/a
   * - island-2
     - 76eb290
     - clock tree, stopped: island root below the register tree's root
     - -0.682
     - -1,452
     - +0.052, +0.047
     - n/a
     - n/a
     - n/a
   * - island-3
     - 76eb290
     - routed, nets behind the island's gates in the subtree; sign-off's slack check on the base
     - +0.140
     - 0
     - +0.236, +0.055
     - 55 tracks
     - 0
     - 165,592 placed cells
   * - eco-32
     - 76eb290
     - ECO rounds on island-3 at 6.250 ns; +0.0015 in sign-off's slack check
     - -0.035
     - -0.108
     - +0.289, +0.077
     - n/a
     - 0
     - 5,306 changed instances of 8,280
   * - whole-6
     - 76eb290
     - ``make signoff`` with --record on a fresh clone of 913c28a, stopped in the bench checks after CI failed the clock report; layouts equal island-3's
     - +0.146
     - 0
     - +0.244, +0.058
     - 55 tracks
     - 0
     - 165,592 placed cells
   * - island-4
     - 76eb290
     - routed, gated nets built before the island's net, island and slices balanced first; sign-off's slack check on the base
     - +0.0747
     - 0
     - +0.307, +0.088
     - 31 tracks
     - 0
     - 159,072 placed cells
   * - eco-33
     - 76eb290
     - ECO rounds on island-4 at 6.250 ns; -0.0414 on 5 ends in sign-off's slack check
     - -0.080
     - -0.549
     - +0.334, +0.099
     - n/a
     - 0
     - 5,645 changed instances of 7,954
   * - island-5
     - 76eb290
     - routed, island-4 with the gated nets in the island's call
     - +0.144
     - 0
     - +0.288, +0.080
     - 62 tracks
     - 0
     - 165,902 placed cells
   * - eco-34
     - 76eb290
     - ECO rounds on island-5 at 6.250 ns
     - -0.105
     - -3.018
     - +0.285, +0.078
     - n/a
     - 0
     - 2,686 changed instances of 8,295
   * - whole-7
     - 76eb290
     - ``make signoff`` with --record on a fresh clone of 5c94de5: base SIGNOFF PASS, layouts equal island-4's
     - +0.0747
     - 0
     - +0.307, +0.088
     - 31 tracks
     - 0
     - 159,072 placed cells
   * - whole-7 ECO
     - 76eb290
     - the same run's ECO configuration: SIGNOFF OPEN on the listed setup miss alone, own checks passed
     - -0.041
     - -0.099
     - +0.099
     - n/a
     - 0
     - 5,645 changed instances
   * - release-4
     - 76eb290
     - ``make signoff`` with --release on a fresh clone of 2d209f3: base SIGNOFF PASS, layouts and views equal whole-7's
     - +0.0747
     - 0
     - +0.307, +0.088
     - 31 tracks
     - 0
     - 159,072 placed cells
   * - release-4 ECO
     - 76eb290
     - the same run's ECO configuration: SIGNOFF FAIL on the listed setup miss alone, own checks passed
     - -0.041
     - -0.099
     - +0.332, +0.099
     - n/a
     - 0
     - 5,645 changed instances

   * - corr-1
     - 76eb290
     - release-4's base and speed-1 timed on the flow's wires and on sign-off's, before and after the Metal4 factor
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - largest gap +0.074 before, -0.001 after
   * - corr-2
     - 76eb290
     - routed, release 1.3's flow with the Metal4 factor and no routed setup margin; sign-off's slack check on the base
     - +0.0568
     - 0
     - +0.307, +0.088
     - 31 tracks
     - 0
     - 159,072 placed cells
   * - speed-2
     - 76eb290
     - routed, speed-1's register tree on the same flow; sign-off's slack check on the base
     - +0.0509
     - 0
     - +0.298, +0.103
     - 29 tracks
     - 0
     - 159,190 placed cells
   * - eco-35
     - 76eb290
     - ECO rounds on speed-2 at 6.250 ns; -0.0268 on 2 ends in sign-off's slack check
     - -0.0268
     - n/a
     - +0.330, +0.103
     - n/a
     - 0
     - 3,403 changed instances
   * - eco-36
     - 76eb290
     - ECO rounds on corr-2's base (island-6) at 6.250 ns; -0.0166 on 1 end in sign-off's slack check
     - -0.0166
     - n/a
     - +0.3315, +0.0989
     - n/a
     - 0
     - 6,786 changed instances

   * - whole-8
     - 76eb290
     - ``make signoff`` with --record on a fresh clone of 57de12e: base SIGNOFF PASS, layouts equal corr-2's
     - +0.0568
     - 0
     - +0.307, +0.088
     - 31 tracks
     - 0
     - 159,072 placed cells
   * - whole-8 ECO
     - 76eb290
     - the same run's ECO configuration: SIGNOFF OPEN on the listed setup miss alone, own checks passed
     - -0.0166
     - -0.017
     - +0.3315, +0.0989
     - n/a
     - 0
     - 6,786 changed instances
   * - rtl-03
     - 43ce3e2
     - bench 16 of 16 with the interleave run, four-state, mutants and coverage, crossing fan-in check on the RTL and on 38d0360
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mend-1
     - 43ce3e2
     - routed from the mended RTL; sign-off's slack check on the base
     - +0.0727
     - 0
     - +0.129, +0.061
     - 17 tracks
     - 0
     - 159,560 placed cells
   * - eco-37
     - 43ce3e2
     - ECO on mend-1: no round kept; sign-off's slack check of the ECO layout, which is the base's
     - -0.1873
     - -34.24
     - +0.129, +0.061
     - n/a
     - 0
     - 0 changed instances
   * - eco-38 to eco-45
     - 43ce3e2
     - the ECO on mend-1 with one change each, outside make; the best kept -0.223 on the flow's wires (eco-45)
     - -0.223
     - -67.5
     - n/a
     - n/a
     - 0
     - at most 3,340 changed instances
   * - whole-9
     - 43ce3e2
     - ``make signoff`` with --record on a fresh clone of d15a3e8: base SIGNOFF PASS, layouts equal mend-1's; its records were lost with the machine
     - +0.0727
     - 0
     - +0.129, +0.061
     - 17 tracks
     - 0
     - 159,560 placed cells
   * - whole-9 ECO
     - 43ce3e2
     - the same run's ECO configuration: SIGNOFF FAIL on the frozen check, which stops on a layout equal to its start, on the goal that reads it and on the listed slack misses; the rerun after dc08319 was cut off with the machine
     - -0.1873
     - -34.24
     - +0.129, +0.061
     - n/a
     - 0
     - 0 changed instances
   * - whole-10
     - 43ce3e2
     - ``make signoff`` with --record on a fresh clone of dc08319: base SIGNOFF PASS, 29 checks with the lock
     - +0.0727
     - 0
     - +0.129, +0.061
     - 17 tracks
     - 0
     - 159,560 placed cells
   * - whole-10 ECO
     - 43ce3e2
     - the same run's ECO configuration: SIGNOFF OPEN on the listed slack misses and the two checks listed as the command's faults
     - -0.1873
     - -34.24
     - +0.129, +0.061
     - n/a
     - 0
     - 0 changed instances
   * - rtl-04
     - 0124eaa
     - locked bench 16 of 16 with the new reset_axi case, four-state, crossing fan-in check, configuration bus bench of a request cut by an AXI reset
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tree-0
     - 0124eaa
     - routed from the mended RTL with the reset tree of 43ce3e2, flow's wires; recovery +0.188
     - +0.034
     - 0
     - +0.123, +0.072
     - 35 tracks
     - 0
     - n/a
   * - mend-2
     - 0124eaa
     - routed with the reset tree without single-fanout buffers, flow's wires; recovery +2.428
     - +0.054
     - 0
     - +0.234, +0.082
     - 45 tracks
     - 0
     - 162,731 placed cells
   * - eco-46
     - 0124eaa
     - ECO on mend-2: three rounds kept; sign-off's slack check of the ECO layout, -0.0457 on 39 ends
     - -0.0457
     - -0.605
     - +0.212, +0.081
     - n/a
     - 0
     - 4,909 changed instances
   * - eco-47 to eco-50
     - 0124eaa
     - the ECO on mend-2 with one change each, outside make; none kept a round past eco-46's, the best stayed at -0.137 on the flow's wires (eco-50)
     - -0.137
     - -13.03
     - n/a
     - n/a
     - 0
     - at most 4,956 changed instances
   * - whole-11
     - 0124eaa
     - ``make signoff-base`` with --record on a fresh clone of 3c62229: SIGNOFF PASS, 29 checks with the lock, layouts equal mend-2's
     - +0.1479
     - 0
     - +0.169, +0.059
     - 45 tracks
     - 0
     - 162,731 placed cells
   * - whole-12 ECO
     - 0124eaa
     - ``make signoff-eco`` with --record and ``make views`` on a fresh clone of 6096236: SIGNOFF OPEN on the listed setup miss alone, own checks passed, layout equal eco-46's
     - -0.0457
     - -0.605
     - +0.212, +0.081
     - n/a
     - 0
     - 4,909 changed instances
   * - eco-51 to eco-55, eco-57
     - 0124eaa
     - the ECO on mend-2 with one change each, outside make: high effort, more internal repair rounds, repeaters on long wires of weak drivers, and the closing rounds after more internal rounds; the figures are eco-52's on the flow's wires, and sign-off's slack check read it at -0.0473 on 32 ends
     - -0.131
     - -11.02
     - +0.241, +0.085
     - n/a
     - 0
     - 4,782 changed instances (eco-52)
   * - eco-56
     - 0124eaa
     - ECO on mend-2 with closing rounds: three routed and three closing rounds kept, figures on the flow's wires; sign-off's slack check of the ECO layout read -0.0451 on 26 ends
     - -0.124
     - -10.78
     - +0.242, +0.084
     - n/a
     - 0
     - 5,072 changed instances
   * - whole-13 ECO
     - 0124eaa
     - ``make signoff-eco`` with --record and ``make views`` on a fresh clone of 225310e: SIGNOFF OPEN on the listed setup miss alone, own checks passed, layout equal eco-56's
     - -0.0451
     - -0.441
     - +0.216, +0.082
     - n/a
     - 0
     - 5,072 changed instances
   * - eco-58 to eco-66
     - 0124eaa
     - the ECO on mend-2 with one change each, outside make: free tracks beside late nets, room beside the failing paths, the repair's last steps, and the failing paths' long nets or their neighbours routed again with and without twice the spacing; none kept a round past eco-56's, and the figures are those of eco-64 without the rule, the reroute that lost least, on the flow's wires, taken back
     - -0.295
     - -24.18
     - +0.239, +0.085
     - n/a
     - 0
     - no cell changed (eco-64)
   * - cpl-1
     - 0124eaa
     - timing of whole-13's ECO layout on sign-off's slow parasitics with the coupling of the 424 long nets on the paths under +0.03 ns scaled by 0.75
     - +0.0004
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - base-1
     - 0124eaa
     - the flow from mend-2's netlist with the layout timed at 6.250 ns, outside make; routed WNS at 6.510 ns from the routed timing session, and -0.013 ns on 3 ends at 6.250 ns
     - +0.247
     - 0
     - +0.236, +0.070
     - 33 tracks
     - 0
     - 166,128 placed cells
   * - base-2
     - 0124eaa
     - base-1 with the layout tool's option for long late nets from the clock trees on, outside make: routed DEF equal to base-1's
     - +0.247
     - 0
     - +0.236, +0.070
     - 33 tracks
     - 0
     - 166,128 placed cells
   * - base-3
     - 0124eaa
     - the base's constraints with the repairs' setup margins raised by 0.26 ns, outside make
     - +0.125
     - 0
     - +0.189, +0.087
     - 42 tracks
     - 0
     - 161,057 placed cells
   * - eco-67
     - 0124eaa
     - ``make eco`` on base-1: no round kept, the ECO layout is the base's; sign-off's slack check of it at 6.250 ns passed every timing item, +0.0433 ns of setup
     - +0.0433
     - 0
     - +0.270, +0.074
     - n/a
     - 0
     - 0 changed instances
   * - whole-14
     - 0124eaa
     - ``make signoff-base`` with --record in a clean worktree of 87528b9: SIGNOFF PASS with 28 checks, own checks passed, routed DEF equal to base-1's
     - +0.3033
     - 0
     - +0.270, +0.074
     - 33 tracks
     - 0
     - 166,128 placed cells
   * - eco-68
     - 0124eaa
     - ``make eco`` on the base rebuilt from commit 4f83cbe: the routed repair's round with 3,820 hold buffers routed to -0.042 ns and was undone, the closing round likewise, no round kept
     - -0.013
     - -0.023
     - +0.236, +0.070
     - n/a
     - 0
     - 0 changed instances
   * - eco-69
     - 0124eaa
     - the ECO's setup repair alone: no step gained, no cell changed
     - -0.013
     - -0.023
     - +0.236, +0.070
     - n/a
     - 0
     - 0 changed instances
   * - eco-70
     - 0124eaa
     - the loop engine alone: 723 cells moved and 424 sized, taken back
     - -1.038
     - -259.4
     - +0.210, +0.066
     - n/a
     - 0
     - 1,147 changed instances, taken back
   * - eco-71
     - 0124eaa
     - eco-68 with the routed repair padding hold only on missed ends: its round of 35 buffers and 24 sizes routed to -0.019 ns and was undone, no round kept; the ECO layout equals the base's
     - -0.013
     - -0.023
     - +0.236, +0.070
     - n/a
     - 0
     - 0 changed instances
   * - whole-15 ECO
     - 0124eaa
     - ``make signoff-eco`` with --record in a clean clone of a9ad64b: SIGNOFF OPEN with 28 checks passed and frozen and goals open as listed, own checks passed
     - +0.0433
     - 0
     - +0.270, +0.074
     - 33 tracks
     - 0
     - 166,128 placed cells

Records
-------

- ``syn-01``: `First synthesis and route table depth <synthesis_route_depth.rst>`_
- ``place-01``: `First placement and the one-cycle loops <placement_first.rst>`_
- ``route-01``: `First routed database and sign-off <route_first.rst>`_
- ``flow-01``: `Layout timing against sign-off <flow_signoff_correlation.rst>`_
- ``flow-02`` to ``flow-09``: `Reset tree and routing congestion <flow_reset_tree_congestion.rst>`_
- ``whole-1`` and ``whole-2``: `First whole sign-off runs <signoff_whole_first.rst>`_
- ``flow-10`` to ``flow-15``: `Closure of the base revision <closure_base.rst>`_
- ``whole-3``: `Clean sign-off run of the base <signoff_clean_base.rst>`_
- ``eco-00`` to ``eco-14`` and ``eco-28`` to ``eco-30``: `Timing ECO for 160 MHz <eco_160.rst>`_
- ``release-1``: `Release 1.0 <release_1_0.rst>`_
- ``whole-4``: `Clean sign-off run of both revisions <signoff_whole_4.rst>`_
- ``release-2`` and ``release-2 ECO``: `Release 1.1 <release_1_1.rst>`_
- ``whole-5``: `Clean sign-off run after the loop work <signoff_whole_5.rst>`_
- ``loop-00`` to ``tree-05``, ``rtl-01``, ``rtl-02``, ``synth-01``, ``scan-01`` and ``eco-20`` to ``eco-27``: `The allocation loop: clock tree, placement and logic depth <loop_clock_tree.rst>`_
- ``release-3`` and ``release-3 ECO``: `Release 1.2 <release_1_2.rst>`_
- ``util-01``, ``speed-1``, ``island-1`` to ``island-5``, ``eco-31`` to ``eco-34`` and ``whole-6``: `The 160 MHz revision: synthesis for speed and a clock subtree for the island <speed_island.rst>`_
- ``whole-7`` and ``whole-7 ECO``: `Clean sign-off run of the flow with the island's clock subtree <signoff_whole_7.rst>`_
- ``release-4`` and ``release-4 ECO``: `Release 1.3 <release_1_3.rst>`_
- ``corr-1``, ``corr-2``, ``speed-2``, ``eco-35``, ``island-6``, ``eco-36``, ``cover-1``, ``whole-8`` and ``whole-8 ECO``: `The base's wires matched to sign-off, and the 160 MHz revision on that base <extraction_160.rst>`_
- ``rtl-03``, ``mend-1``, ``eco-37`` to ``eco-45``, ``wide-1``, ``whole-9``, ``whole-9 ECO``, ``whole-10`` and ``whole-10 ECO``: `The mended VC pick and reset crossing, with a new base and 160 MHz ECO <rtl_mend.rst>`_
- ``rtl-04``, ``tree-0``, ``mend-2``, ``eco-46`` to ``eco-50``, ``whole-11`` and ``whole-12 ECO``: `The AXI reset before a handshake, the reset tree, and the 160 MHz ECO on the new base <axi_reset_tree.rst>`_
- ``eco-51`` to ``eco-66``, ``cpl-1`` and ``whole-13 ECO``: `Closing rounds for the 160 MHz ECO on the new base <eco_closing.rst>`_
- ``base-1`` to ``base-3``, ``eco-67`` and ``whole-14``: `The base laid out at the 160 MHz clock <base_aim_160.rst>`_
- ``eco-68`` to ``eco-71`` and ``whole-15 ECO``: `The ECO on the base laid out at the 160 MHz clock <eco_no_round.rst>`_
