Placement stalls on the scan enable
===================================

The first placement of the full design (place-1, RTL 24526ad) stopped making progress in timing-driven global
placement. The resizer's table stood at its first line for over 40 minutes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |     66602

Scan replacement in the floorplan step had tied every SCE pin to ``scan_en``. A count of the nets of
``3_2_place_iop.odb`` found one signal net far above the rest, and its slew with placement parasitics was absurd:

.. code-block:: text

   12769 scan_en SIGNAL
   3773 clk_core SIGNAL
   scan_en                                 1.50  196.70 -195.20 (VIOLATED)

With that net marked dont_touch, ``repair_design`` on the same database finished in 13 s (775 slew violations,
762 instances resized). We therefore leave SCE open through global placement and connect it in the stitching step
after it, through a tree of buffers built by location (``flow/scripts/scan_stitch.tcl``). The next run (place-2)
finished global placement in about 33 minutes.

A second placement started before that fix (RTL e72d4e2) stalled in the same place and was stopped after
25 minutes. Nothing else was learned from it.
