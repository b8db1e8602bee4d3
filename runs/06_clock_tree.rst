Clock tree with repaired gate enables and the SRAMs on the register tree
========================================================================

cts-2 builds the tree on the placed database of place-5r (RTL 07b0b60) with two changes to the tree stage. The first
tree (record 05) had left the clock-gate enables 3.36 ns short. Its database was not kept, so the tree was built once
more and written before repair (``4_0_tree.odb``) to read the cause. The gate that ends the worst path had moved:

.. code-block:: text

   u_regs/g_circuit\[16\].u_config_gate/u_cell   placed at (386.9, 862.2), after the tree at (934, 592)
   u_regs/_10091_/Y (sky130_fd_sc_hd__o21ai_0)   0.14 pF of wire, 5.97 ns

The tree builder moves each clock gate towards its bank, and the small cell that drives the enable is left on a long
wire. Placement had given that path 6.26 ns of slack. ``flow/scripts/post_cts.tcl`` now runs ``repair_design`` on
the new wires before timing repair, which fixed 125 slew and 13 capacitance violations with 101 buffers.

The other change concerns the SRAMs. The stock tree put their twenty clock pins on a macro tree beside the clock
gates, apart from the flops that capture their read data. ``flow/scripts/pre_cts.tcl`` takes them off clk_core
before the tree is built, and ``flow/scripts/sram_clocks.tcl`` joins each one afterwards to the input net of the
buffer that clocks the earliest of its capture flops. A write-only port follows the read port of its macro. A first
version that took the nearest leaf buffer left g_jitter[1].u_lo clocked 0.13 ns after its first capture flop, so it
was replaced before repair.

Setup repair after the tree, with placement parasitics at the slow corner:

.. code-block:: text

   [INFO RSZ-0094] Found 632 endpoints with setup violations.
          0* |  ... |   -1.466 |      -78.4 |     -219.6 |    632 | u_playout/g_circuit\[29\].u_slot_gate/u_cell/GATE
       final |  ... |   -0.143 |      -35.4 |       -0.3 |      2 | u_core_reset/stage_first$_DFF_P_/D
   [INFO RSZ-0046] Found 1634 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 431 hold buffers.

The clock gates still arrive about 1.5 ns ahead of the flops (mean 4.5 ns against 6.0 ns), because each gate
carries a subtree of its own below it. Their enables met after repair. The two endpoints left are the reset
synchronizer's first stage, whose bound is a maximum delay from rst_n, and one slot gate. Most hold misses were on
scan data inputs (SCD) between gated and free branches. The stage took 5 minutes at 8 threads. The SDC's report
metrics step was switched off (SKIP_REPORT_METRICS), since after the tree it had not ended in 10 minutes.

Clock arrivals read by ``scripts/clock_arrivals.tcl`` on ``4_cts.odb`` (slow corner, functional mode, placement
parasitics; the routed figures are in the sign-off record):

.. code-block:: text

   group                         pins     min    mean     max    skew
   g_jitter[1].u_lo/clk1           32   5.967   6.252   6.596   0.629  macro 4.889
   u_context/clk0                  32   5.610   5.697   5.740   0.130  macro 5.280
   registers at psn_in             75   5.645   6.195   6.338   0.694
   registers at psn_out           387   5.928   6.075   6.265   0.338
   registers at apb                82   1.129   1.165   1.256   0.127

Every SRAM clock pin arrives ahead of its capture flops, by 0.32 to 1.08 ns.

==========  ==================  =========  =========  =========  ======
Run         Stage               WNS (ns)   TNS (ns)   Hold (ns)  Cells
==========  ==================  =========  =========  =========  ======
cts-1       tree repair         -1.31      stopped    --         --
cts-2       tree repair         -0.143     -0.3       0.050      76,685
==========  ==================  =========  =========  =========  ======
