Wider channel 1, and the clock wires of the gated banks
=======================================================

place-6 is the floorplan and placement of record 07's fixes on the frozen RTL (07b0b60): band shares
300 : 260 : 200 : 60, PLACE_DENSITY 0.40, and the core sized for the scan twins. The core is 3,449.08 x 2,156.96 um
and the starting utilization reads 44.81% (``scripts/utilization.tcl`` on ``2_floorplan.odb``). Placement took 14
minutes at 6 threads, and setup repair at placement ended at +0.092 ns (ideal clocks). The densest 100 um tiles now
hold 30 to 40% cells, against 50 to 70% in place-5r:

.. code-block:: text

    1000 1212122333321111111111101011000....
     900 123343333333333333333333333333331..
     800 1333333333333333333333333333333332.
     ...
     200 ......003433343343333333332.0......
     100 ......01434444334434434442.........

cts-3 builds the tree on it with the hooks of record 06. Repair started from 303 setup endpoints at -1.438 ns, again
on the clock-gate enables, and ended at -0.070 ns on two endpoints. Hold repair inserted 1,527 buffers, most of them on
scan data inputs between gated and free branches, and hold met with its 0.05 ns margin. 77,164 cells without taps.

Global routing
--------------

grt-2 routed cts-3 with the layer adjustments of grt-1 (0.45, 0.35, 0.1, 0.1), and grt-2g beside it with 0.25, 0.2,
0.1 and 0.1. Neither cleared its overflow in three rounds of 30 extra iterations, and both were stopped. Their
congestion reports after five iterations still listed 20,000 edges or more (the report's limit). Listing the nets
behind the overflow in the south band showed where the tracks went:

.. code-block:: text

   2198 net:clknet_0_u_segmenter\/g_circuit[].g_half[].half_clock
   1425 net:clknet_2_0__leaf_u_segmenter\/g_circuit[].g_half[].half_clock
   1407 net:clknet_2_1__leaf_u_segmenter\/g_circuit[].g_half[].half_clock
   1132 net:clknet_0_u_segmenter\/g_circuit[].next_clock
    584 net:tx_sequence[]

These are the trees of the segmenter's 128 gated banks (two header halves, the next sequence and the state of each
circuit). Each bank's flops are spread along the band by their read multiplexers, up to 950 um wide, so every tree
runs the width of the band, and the trees had been held to met3 and met4 with the tree builder's double spacing.
grt-3 (``flow/scripts/pre_grt.tcl``) clears the non-default rule on every clock net but the 9 trunks of clk_core and
pclk (515 nets), lets clock nets use met1 to met4, and takes the adjustments of grt-2g:

==========  ==========================  ======================================================
Run         After 5 iterations          Edges over capacity (tracks, horizontal and vertical)
==========  ==========================  ======================================================
grt-2       20,000 edges (limit)        more than 112,927 and 32,180
grt-2g      20,000 edges (limit)        more than 104,744 and 24,476
grt-3       18,314 edges                15,887 and 11,133
==========  ==========================  ======================================================

grt-3 then stood at 27,020, 25,037 and 29,133 tracks of overflow after 5, 10 and 15 iterations, and was stopped in
its 21st. Over half of what is left lies on edges with no capacity at all inside the macro rows, most of it in the
upper 170 um of row 1 (y 600 to 766 um), the mirrored face of the packing and state macros where their pins are:

.. code-block:: text

   y (um)   overflow   of it on edges with no capacity
   300      1502       1035
   600      6544       6544
   700      5642       4589
   800      1728       0
   1000     2567       1659

The nets most often on those edges are control and configuration nets of channel 1 between ``ces_regs``, the
reassembler, the playout and the ACR (cfg_freq_nominal, cfg_ssrc_base, circuit_clear, counter_read_data, cfg_kp),
each with four to six pins. Why the router takes them over the macros rather than along the channel was not read in
this pass. The pass is routed with the overflow kept (record 09), so that every class of violation behind it is seen.
