Channel shares and placement density
====================================

route-1 (record 09) left 30,325 tracks of global overflow. This record finds where it came from and gives the run
that removed it: place-7, cts-4 and grt-5 to grt-7, on RTL 07b0b60 (variants ``r2``, ``r2r`` and ``r2i``).

Cause
-----

We read route-1's congestion report (``congestion.rpt``, one entry a global-routing cell of 6.9 um) and binned it in
100 um squares. 17,426 tracks of the overflow lay on edges of zero capacity, inside the macros of row 1 (pack_hi and
the context memory) and row 2 (jitter pairs 0 and 1), and 7,232 on free edges in the south band and channel 1, all
between x = 1,100 and 2,600 um. The nets on the macro edges were short ones of channel 1, for instance:

.. code-block:: text

   u_reassembler/net13118   pins at (1718, 799) and (2519, 835)   routed at y = 566, inside the context memory
   net13124                 pins at (1640, 894) and (2408, 894)   routed at y = 1,339, inside jitter 1 low
   cfg_freq_nominal[15]     pins from x = 853 to 1,532 at y = 786  routed at y = 690, inside pack_hi

So the macros were not the cause. The router had run out of horizontal tracks in channel 1 and put the excess through
the macros, where every track is an overflow. Only 471 nets cross row 1, so the gaps between the macros were not
short of vertical tracks either.

The horizontal demand per band, from the nets' bounding boxes, against the band's tracks (20 per 6.9 um row of
global-routing cells), in 200 um columns, confirmed it:

.. code-block:: text

   route-1 (300 : 260 : 200 : 60, density 0.40)
   south  0.01 0.06 0.10 0.17 0.48 0.78 0.95 0.93 0.93 0.82 0.75 0.65 0.29 0.05 0.06 0.02 0.01
   ch1    0.21 0.59 0.74 0.84 0.96 1.08 1.14 1.07 0.89 1.17 1.22 0.80 0.41 0.38 0.44 0.35 0.13
   ch2    0.00 0.00 0.00 0.00 0.00 0.02 0.06 0.09 0.13 0.15 0.20 0.17 0.13 0.15 0.11 0.03 0.00

Channel 1 needed up to 1.22 times its tracks before any detour, while channel 2 used a fifth of its own and the
north band almost none. The cells fill 15.3% of the core outside the macros (``GPL-0019``), and at a density target
of 0.40 the placer had packed them into the middle of the die.

Fix
---

- The spare height is shared 300 : 372 : 88 : 60, so channel 1 grows from 287 to 412 um and channel 2 shrinks from 225
  to 101 um (``flow/scripts/macros.tcl``). The macro tops stay on the 6.9 um grid plus 0.8 um.
- ``PLACE_DENSITY`` falls from 0.40 to 0.25, so the segmenter spreads over x = 600 to 3,000 um of the south band
  instead of 800 to 2,600.
- Global routing gets 50 overflow iterations instead of 5. Each takes 30 to 40 s here.

With the same estimate on place-7:

.. code-block:: text

   place-7 (300 : 372 : 88 : 60, density 0.25)
   south  0.01 0.05 0.17 0.35 0.58 0.65 0.69 0.67 0.68 0.67 0.59 0.56 0.58 0.54 0.41 0.12 0.02
   ch1    0.24 0.42 0.50 0.61 0.63 0.70 0.71 0.61 0.73 0.89 0.87 0.64 0.36 0.27 0.29 0.28 0.13
   ch2    0.09 0.15 0.10 0.02 0.02 0.08 0.16 0.21 0.26 0.34 0.41 0.41 0.29 0.32 0.24 0.09 0.01

Results
-------

place-7 starts at 44.9% and ends placement at 45.6% (3,389,993 um2). The floorplan check and the placed-design check
pass. Setup at placement reads -0.06 ns on 11 endpoints (``scripts/report_place_timing.tcl``). The tree (cts-4) ends
at -0.095 ns on 4 endpoints with hold met after 1,361 hold buffers.

.. code-block:: text

   grt-5, 5 iterations (variant r2)
   met1           1130418        446253           39.48%             3 /  0 / 506
   met2           1027274        330966           32.22%             0 /  4 / 589
   met3            879327        282267           32.10%             3 /  1 / 489
   met4            559564         50141            8.96%             1 /  2 / 193
   Total          3596583       1109627           30.85%             7 /  7 / 1777

The 1,777 tracks left after five iterations were mostly ten configuration nets (``cfg_ssrc_base``,
``circuit_clear``) that ran straight through pack_hi, 60 cells each, and horizontal edges at the west end of jitter 0
low. With more iterations the count fell to 657 after 10, 255 after 20 and 44 after 30 (grt-7, variant ``r2i``).

grt-6 (variant ``r2r``) repeated grt-5 with repair at global routing. Repair found 1,221 setup endpoints and left
13 at -0.529 ns in the flow's own report. An own read of its database with global-routing parasitics finds 320
endpoints and -1.19 ns, 71 of them clock-gate enables of the segmenter and playout (``u_state_gate``) and the rest
flop inputs of playout and the ACR. The gates' clock pins arrive about 1.5 ns before their registers' (record 08),
which costs the enable paths that much. That is the main timing class of this floorplan.

Detailed routing of grt-6
-------------------------

grt-6 went on to detailed routing at 13 threads as a probe (24 passes set, stopped after three):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 122751.     (pass 0, 13:24)
   [INFO DRT-0199]   Number of violations = 88238.      (pass 1)
   [INFO DRT-0199]   Number of violations = 82991.      (pass 2, 13:44)
   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Metal Spacing        0  10752      0   1645      0   3700    260
   Short                0  56002      9   5670      0   4739    117

met2 and met3 fell by half in two passes, and met1 shorts only from 66,017 to 56,002. We binned the global-routing
guides (``route.guide``) in 200 um squares against each layer's raw tracks. In the south band and channel 1 between
x = 600 and 2,400 um, met3 is 60 to 79% used and met1 40 to 49%, which on met1 leaves little beside the rails and the
pin access. met2 is 30 to 47% used and met4 under 30%: the block is short of horizontal tracks, not of vertical ones.

grt-8 (variant ``r3``) took the met1 and met2 adjustments to 0.45 and 0.35, as a flat sky130hd block with six SRAMs
had used, to move wires off met1. After ten iterations it still had 16,309 tracks of overflow (against 657 for grt-7),
8,078 of them on free horizontal edges, so it was stopped, and 0.6 / 0.45 / 0.2 / 0.15 (grt-9) was stopped with it.
Both bands need more height, or the logic less horizontal wiring, before met1 can be relieved.
