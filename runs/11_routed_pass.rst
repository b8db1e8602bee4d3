Routed pass to GDS
==================

route-2 takes grt-6 (record 10, variant ``r2r``) through detailed routing, fill cells, extraction and streaming. It
is the first run of ``ces_top`` with a routed, streamed layout. The flow is that of commit 52d7792 with three
settings given on the make command line, because grt-6 was started before they were committed and the session had
no time for a second global route:

- grt-6 ran five overflow iterations, not 50, and kept 1,777 tracks of overflow.
- ``DETAILED_ROUTE_END_ITERATION=5`` (six passes), so that the pass would end in time. The committed flow allows 24.
- ``SKIP_ANTENNA_REPAIR_POST_DRT=1``, since each antenna round after detailed routing runs the router again.

Detailed routing
----------------

Six passes at 14 threads took 54 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 122751.     (pass 0, 13:24)
   [INFO DRT-0199]   Number of violations = 88238.      (pass 1, 10:11)
   [INFO DRT-0199]   Number of violations = 82991.      (pass 2, 13:52)
   [INFO DRT-0199]   Number of violations = 20517.      (pass 3, 8:57)
   [INFO DRT-0199]   Number of violations = 6634.       (pass 4, 11:30)
   [INFO DRT-0199]   Number of violations = 3459.       (pass 5, 4:07)

   Viol/Layer        mcon   met1    via   met2   met3   met4
   Cut Spacing          2      0      2      0      0      0
   Metal Spacing        0    474      0    151    148    101
   Short                0   1541      0    641    354     45

Passes 3 to 5 cut the count by two thirds to one half each, where record 10 had read the first three as stalled; the
router's later passes raise the cost of each marker and clear met1 as well. The run stopped at the pass limit with
3,459 violations, so the layout is routed but not clean. The check after routing found 547 nets and 860 pins over
the antenna ratio, with no repair round after detailed routing. Design area after fill cells is 3,508,561 um2 (47%
of the core).

Finish
------

The flow's finish stage (``6_1_fill``, ``6_report``, GDS merge) took about 7 minutes and wrote ``6_final.odb``,
``6_final.spef`` (OpenRCX), ``6_final.v`` and ``6_final.gds``. Its own drop analysis (0.01% and 0.02%) feeds the grid
at every met5 strap and is not the figure that counts; ``signoff`` feeds it at the strap ends.

Sign-off and own checks
-----------------------

``signoff run signoff/ces_top.toml -D variant=r2r -j 12`` ran whole in 79 minutes (DRC 79 of them):

.. code-block:: text

   SIGNOFF FAIL ces_top (not signed off): 11 passed; failed: rtl, placement, macros, grid, power, ir, corners,
   parasitics, sdc, constrained, exceptions; open: routing, antenna, drc, lvs, slack, clocks, electrical, record

Ten of the failed checks failed only because route-1's pending rows had nothing left under them. The figures:

=============  ==================================================================================
Check          route-2
=============  ==================================================================================
slack          setup -3.47 ns at ss on 1,470 endpoints (clock-gate enables first), hold -0.016 ns on 5
electrical     3,194 slew misses at ss, worst 22.6 ns behind the unbuffered scan_en port
clocks         clock slew up to 458 ps at tt (limit 150), port-register skew 0.552 ns (limit 0.5)
ir             0.55% on VDD, 0.57% on VSS
drc            1,096 markers in 11 rules
lvs            156 shorts, 5,191 wires touching the 2 KB macros' inner met1
rtl            27 registers of the reassembler differ, 3 undecided
=============  ==================================================================================

``make final-checks`` passes the scan flush (its planted break is caught), the four-state reset check, the slow
corner's clock arrivals and the utilization. It fails on one ``buf_12`` from repair at global routing, off the
approved list, and on four SRAM clk1 pins that arrive up to 0.062 ns after their first capture flop at the fast
corner.

What this pass leaves
---------------------

- 3,459 detailed-routing violations, mostly met1 shorts in the south band and channel 1, and the antenna misses.
- The committed flow (50 overflow iterations, 24 passes, antenna repair after routing) has not yet been run whole.
- The floorplan itself is short of horizontal tracks (record 10), which costs the router its first three passes.

route-3 (variant ``r2c``) runs ``make flow-route-cleanup`` (``flow/scripts/route_cleanup.tcl``) on route-2's routed
database at 4 threads, beside the sign-off run. The router keeps the existing wires and works only where markers are:
3,466 violations after its first pass, 2,706 after the fourth and 2,161 after the sixth. It was still running when
this record was written, so it has no fill, GDS or sign-off run.
