First routed pass
=================

route-1 takes cts-3 (record 08) through global routing with the overflow kept, antenna repair, four passes of
detailed routing, fill and streaming, on the flow of commit f1a0479 (variant ``base_f``). Two attempts before it
stopped in the flow's own calls:

- grt-4 kept the overflow in the first call (``-allow_congestion``), but the incremental reroute after repair at
  global routing had not ended after 20 minutes and was stopped.
- grt-4e skipped that repair, and the flow's incremental call around power recovery stopped with
  ``[ERROR GRT-0116] Global routing finished with congestion``, since only the first call kept the overflow.

``flow/scripts/pre_grt.tcl`` now hands ``-allow_congestion`` and five overflow iterations to every later call of the
stage, and clears the non-default rule on all 524 clock nets, trunks included, so FastRoute does not start its
iterations again for each net that it relaxes. Repair at global routing and the second antenna round after detailed
routing stay off in this pass.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1130799        363811           32.17%             8 /  1 / 13098
   met2           1027274        328665           31.99%             2 / 10 / 7359
   met3            879251        260126           29.58%             5 /  1 / 7345
   met4            559563         84068           15.02%             1 /  3 / 2523
   Total          3596887       1036670           28.82%            16 / 15 / 30325
   [INFO GRT-0018] Total wirelength: 8984545 um

Only 29% of the tracks are used, so the overflow is local (record 08 places it). Antenna repair with a ratio margin of
30 ran five rounds and inserted 13,003 diodes (8,212, 2,734, 1,184, 555 and 318), and left 11 nets and 12 pins over the
margin. The stage took 12:51 at 14 threads.

Detailed routing
----------------

Detailed routing ran at 14 threads. Pin access and track assignment took a few minutes, and the passes took 31.6, 24.3 and
24.0 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 226662.     (pass 0)
   [INFO DRT-0199]   Number of violations = 193590.     (pass 1)
   [INFO DRT-0199]   Number of violations = 183906.     (pass 2)

The count falls by about 5% a pass from the second pass on, so the violations follow from the global overflow and
will not be cleared by more passes of the detailed router.

What this pass leaves
---------------------

Pass 3 was still running when this record was written, so no routed database, fill, GDS, extraction or layout
sign-off exists for route-1. The function and netlist checks of ``signoff`` were run on its globally routed database
(``signoff run --only lock,design,bench,coverage,mutants,size,gatesim,equiv,rtl,structure,crossings -D stage=5_1_grt``),
whose netlist differs from the final one only by fill. All eleven pass:

.. code-block:: text

   PASS  size         2 of 2 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  gatesim      22 of 22 items passed, 1370 s
   PASS  mutants      2 of 2 items passed, 1828 s
   PASS  rtl          6 of 6 items passed, 3956 s

Next, in the order of what it will cost: the overflow inside the macro rows (read the router's path to the mirrored
row 1 pins and the routing blockages there), the spread of the gated banks that makes 256 clock trees cross the
channels, then repair at global routing, the second antenna round and a full detailed route.
