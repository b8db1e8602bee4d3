First global route, stopped on overflow
=======================================

grt-1 is global routing of cts-2 (record 06) with the layer adjustments of ``flow/scripts/pre_grt.tcl`` (0.45, 0.35,
0.1 and 0.1 on met1 to met4). Pin access took 5 minutes. FastRoute then ran its 30 extra iterations to remove
overflow three times over, disabling the clock nets' non-default rules in between, without reaching zero:

.. code-block:: text

   met1       Horizontal    1495453        768778          48.59%
   met2       Vertical      1286180        791551          38.46%
   met3       Horizontal     955556        847506          11.31%
   met4       Vertical       636905        539148          15.35%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_segmenter\/g_circuit\[27\]...

The congestion report after 25 iterations lists 20,000 overflowing edges (the report's limit), 178,400 tracks of
horizontal and 39,767 of vertical overflow among them. Summed over 200 um tiles, most of it lies at the south edge
under the packing pair and the context SRAM (x 1,200 to 2,000 um, y below 400 um) and in channel 1 between row 1 and
row 2 (x 400 to 1,000 um, y 600 to 800 um). Edges with no capacity at all (56,341 horizontal tracks) lie over the
macros, where only met4 is open.

The cell density of the placed database, per 100 um tile in tenths (north at the top, rows of 100 um):

.. code-block:: text

    1400 .........1455432...................
    1300 .........0222222000.000000.........
    1200 000.......0........................
    1100 34441.....1........................
    1000 2321..13432........................
     900 1345564555411111111111111111.0110..
     800 2355555544444444444444444444444442.
     700 00101011121000.0001211111221121143.
     ...
     300 ....01222222222211222210001110.....
     200 .....12455655555555565441..........
     100 .......02345676766666552...........
       0 .....111112333344333331............

The placer filled channel 1 (169 um between row 1 and row 2, which takes the write ports of both rows) and the south
band to the target density of 0.5 and above, while the north band and the west of rows 2 and 3 stayed empty. The
logic is where its pins are; the channels it sits in are too narrow for both the cells and their wires.

Fixes for the next placement (place-6):

- The band shares change from 300 : 150 : 200 : 130 to 300 : 260 : 200 : 60, so channel 1 grows from 169 to 287 um
  and the north band, which held no cells, shrinks to the 66 um that row 3's write wires need.
- PLACE_DENSITY drops from 0.50 to 0.40, so that the south band, where about 220 pins enter, keeps room for wires.
- The core is sized for the scan twins of the flops as well (record 08), which were missing from the 45%.

grt-1 was stopped during its third round of extra iterations. No routed database came from it.
