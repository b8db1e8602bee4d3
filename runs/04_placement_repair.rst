Placement with the APB capture and setup repair
===============================================

place-5 is the RTL of 07b0b60, which adds the capture of APB requests in ces_regs (record 03) and two functional
fixes from the testbench, on the same flow as place-4. Its placed timing at the slow corner:

.. code-block:: text

   wns max -0.15
   tns max -1.11
   setup violators: 16
     -0.148     16  u_reassembler -> u_playout

The remaining endpoints are the slot-state flops behind the classifier's mark, as in place-4, and the worst path
still carries cells that placement sized for slew alone. The flow now runs one round of ``repair_timing -setup``
after detailed placement (``flow/scripts/place_repair.tcl``, the POST_DETAIL_PLACE hook), with ideal clocks.
place-5r reran only the detailed placement step of place-5 with that hook. The resizer upsized two cells:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.148 |      -26.6 |       -1.1 |     16
    final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    0.026 |      -26.4 |        0.0 |      0
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT

``scripts/report_place_timing.tcl`` reads the result with the platform's wire RC and finds one endpoint 1 ps short.

==========  =========  =========  ==========
Run         WNS (ns)   TNS (ns)   Violators
==========  =========  =========  ==========
place-4     -0.66      -27.4      139
place-5     -0.15      -1.1       16
place-5r    -0.001     -0.001     1
==========  =========  =========  ==========

On place-5r the placed-design check, the floorplan check (46.6% utilization, 3,405.4 x 2,127.0 um core) and the
approved-list check (131,749 instances: 71,868 cells, 59,871 taps, 10 macros) pass. Hold, the clock tree and
everything after it were not run, and all figures here use ideal clocks.
