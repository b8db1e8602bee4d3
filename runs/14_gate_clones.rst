Clock gates cloned per cluster, and the scan enable tree built again
====================================================================

route-4 (record 13) left four classes that share one cause, the gated banks: the reset input 0.79 ns short because
the registers' mean clock arrival was 6.23 ns at ss, 2,920 clock pins over 150 ps of slew at tt, port-register skew
0.638 ns, and hold misses between banks clocked up to 2.3 ns apart. Its electrical misses sat on the scan enable
tree. This record covers the runs on route-4's placement (place-8, variant ``c24a``, RTL c9eb705) that changed the
tree and the scan enable tree: cts-6a to cts-6e, variant ``r5``. Figures marked "placement parasitics" are read with
``estimate_parasitics -placement`` and the func SDC from the stage's database, outside the flow.

Cause
-----

On route-4's routed database with the sign-off parasitics at tt, the worst clock pin's path reads:

.. code-block:: text

   clk_core_port_buffer/X         fanout 2   0.397 pF  slew 0.287  the wire to the root: slew 0.840 at its input
   delaybuf_132 .. delaybuf_135   4 x clkbuf_16 added to match the gated banks
   u_half_gate/u_cell/GCLK        sdlclkp_1  0.084 pF  slew 0.812
   clkbuf_2_0_0_..half_clock/X    15 flops   0.250 pF  slew 0.261  leaf wire of about 1.2 mm

The tree builder builds a tree of its own below each clock gate: its log gives the segmenter bank of circuit 20 a
sink region of 983 x 337 um, two levels of buffers with about 12 flops each, and an average sink wire of 855 um.
It then adds delay buffers above the free registers to match. The banks are spread because each bit follows its
own read and write logic, so a compact bank would lengthen the data wires instead.

Runs
----

==========  ==================================================================  ===================================
Run         Change                                                              Result
==========  ==================================================================  ===================================
cts-6a      each bank cut into clusters of at most 16 flops within 200 um,       stopped in repair: two levels of
            a ``sdlclkp_4`` for each (2,029 clones), stock tree below them       buffers below every clone, 408
                                                                                 delay buffers, free registers at
                                                                                 6.5 to 6.8 ns at ss
cts-6b      only the port trees built (``-clk_nets``), gates clustered 16       0 delay buffers; ss arrival p10
            within 60 um                                                         5.29, median 5.56, max 6.74 ns;
                                                                                 tt clock slew 924 pins over 150 ps,
                                                                                 914 of them behind clones of 12 or
                                                                                 13 flops; reset input +0.06 ns
cts-6c      clusters of at most 8 within 150 um (2,688 clones); port buffer     reset input -0.61 ns: the three
            back beside its pin, a ``clkbuf_16`` repeater per 600 um             repeaters went in in reverse order
                                                                                 and zigzagged (0.38 and 0.45 pF)
cts-6d      repeaters in order; scan enable tree built again                    ss arrival p10 5.08, median 5.34,
                                                                                 max 6.54 ns; tt clock slew 30 pins
                                                                                 over, worst 250 ps; reset input
                                                                                 +0.12 ns; setup +0.007 ns and 789
                                                                                 hold buffers after repair
cts-6e      a clock gate left with an open clock pin joins the nearest          see below
            gate's clock net
==========  ==================================================================  ===================================

cts-6b showed the port's own wire: the tree builder had moved ``clk_core_port_buffer`` to the middle of the tree, so
the ``clk_core`` pin drove 0.578 pF with 0.958 ns of slew at tt. ``post_cts.tcl`` now puts it back and adds the
repeaters.

On cts-6d, ``signoff run --only equiv -D stage=4_cts`` passed every register but two, whose clocks differed from the
synthesized netlist: the tree builder had left the clock pin of one clone
(``u_segmenter/g_circuit[2].g_half[1].u_half_gate/u_cell_clone18``, three flops, not inside a macro) unconnected.
cts-6e joins such a pin to the nearest gate's clock net and stops the flow on a register without a clock; it found
the same pin.

Scan enable
-----------

The post-tree database of cts-6b had slews up to 11 ns at ss on the scan enable leaves that drive the clones' test
enables, and 3.3 ns on the trunks. A first trial tree of only two levels left its 264 upper buffers hanging on the
root net, which then read 20 ns of slew at ss (placement parasitics), so ``flow/scripts/scan_enable_tree.tcl``
builds the whole tree, leaves, pairing levels and repeaters, down from one root buffer (``doc/floorplan.rst``). On
cts-6d's database it gave 1,198 leaves and no slew or capacitance miss at ss.

Global and detailed routing (grt-10, route-5)
---------------------------------------------

cts-6e went on with the committed flow (variant ``r5``, commit 116ca80). Global routing ended without overflow in
its first pass (met1 30.7%, met2 26.7%, met3 20.8%, met4 7.3%), repair at global routing left setup at -0.045 ns on
one endpoint and hold met with 3 hold buffers, and the antenna repair after it left no net over the ratio.

Detailed routing on 11 threads reached zero violations in its tenth pass in 48 minutes; four antenna rounds added
469, 89, 30 and 1 diodes, each followed by a detailed route back to zero, and ``check_antennas`` then found no net
over the ratio. The whole route stage took 1 hour 25 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 65660.     pass 0
   [INFO DRT-0199]   Number of violations = 43474.     pass 1
   [INFO DRT-0199]   Number of violations = 40266.     pass 2
   [INFO DRT-0199]   Number of violations = 4531.      pass 3
   [INFO DRT-0199]   Number of violations = 376.       pass 4
   [INFO DRT-0199]   Number of violations = 0.         pass 9
   [INFO ANT-0002] Found 0 net violations.
