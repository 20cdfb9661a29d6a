First routed database and sign-off
==================================

Run ``route-01`` took the RTL of the working tree at 22:50 (the retimed allocation loop, ``ROUTE_DEPTH`` 32) from
synthesis to GDS in about six minutes. The layout flow reported this at the end of detailed routing.

.. code-block:: text

   route: 0 router violations
   routed: setup WNS 0.046 ns at slow, tns max 0.000; hold WNS 0.248 ns at slow, 0.068 ns at fast
   routed: 154201 cells, 3032663 um2 of standard cells

Sign-off was then run on a copy of that database with the timing, layout and deck groups only, since the bench was
being rewritten at the time.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.37417 ns, g_port[6].u_input_head.vc_request[44] to
         g_port[3].u_input_head.vc_request[48]; 79 of 57742 endpoints miss, by 5.851 ns in all
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   ERROR power        the bench does not build
   ERROR ir           the bench does not build

The design is clean in the decks and the grid at the first try. Setup at the slow corner misses by 0.374 ns where
the flow saw 0.047 ns of slack. The flow's extraction is nominal, while sign-off scales capacitance by 1.12 for the
slow corner, so the flow was closing against a faster wire model. The next run has the layout flow time against
sign-off's corners and keeps margin for the difference.

Two weaknesses were read in the reports. The core reset reaches its 28,000 flops through chains of up to 30 repair
buffers (recovery slack stays positive, but only by about 0.45 ns), and timing repair put a buffer between an SRAM's
read data and its read register. Both are taken up in the flow. Power and IR drop were not measured in this run.
