Runs
====

One row a flow run of ``ces_top``. Setup figures are at the slow corner (ss, 100C, 1.60 V) with 5% derates and
0.4 ns uncertainty, placement parasitics and ideal clocks, read by ``scripts/report_place_timing.tcl`` from the run's
``3_place.odb``, or after the tree with the tree's propagated clocks from the stage's own repair log. Hold is the worst
hold slack after repair with its 0.05 ns margin. Overflow is the global router's total in tracks, and DRC the detailed
router's violation count. Area is the design area of the placed database (cells, taps and macros) with its
utilization of the core, or the cell count without taps.

.. code-block:: text

   ==============  ========  ==================  ========  =========  ==========  ====  ========  ===  ===================
   Run             RTL       Stage reached       WNS (ns)  TNS (ns)   Violators   Hold  Overflow  DRC  Area (um2, util)
   ==============  ========  ==================  ========  =========  ==========  ====  ========  ===  ===================
   place-1         24526ad   global placement    stopped after 40 min in repair of the scan enable (record 01)
   trial-c24       24526ad   synthesis           59,904 cells at CIRCUITS = 24 (record 02)
   trial-speed     24526ad   synthesis           54,306 cells with the ABC speed script (record 02)
   place-2         24526ad   detailed placement  -9.41     -4,920.8   4,432       --    --        --   3,564,810 (49%)
   place-3         e72d4e2   detailed placement  -9.53     -6,092.2   3,968       --    --        --   3,398,383 (47%)
   place-4         e72d4e2   detailed placement  -0.66     -27.4      139         --    --        --   3,373,775 (47%)
   place-5         07b0b60   detailed placement  -0.15     -1.1       16          --    --        --   3,372,350 (47%)
   place-5r        07b0b60   placement repair    -0.001    -0.001     1           --    --        --   3,372,350 (47%)
   cts-1           07b0b60   clock tree repair   stopped with -1.31 ns on 1,005 endpoints, clock-gate enables (record 05)
   cts-2           07b0b60   clock tree repair   -0.143    -0.3       2           0.050 --        --   76,685 cells (record 06)
   grt-1           07b0b60   global route        stopped, overflow not cleared in three rounds (record 07)
   place-6         07b0b60   placement repair    0.000     0.000      0           --    --        --   3,377,678 (45.4%)
   cts-3           07b0b60   clock tree repair   -0.070    -0.1       2           0.050 --        --   77,164 cells (record 08)
   grt-2           07b0b60   global route        stopped in the third round, overflow over 145,000 after 5 iterations (record 08)
   grt-2g          07b0b60   global route        stopped in the third round, adjustments 0.25/0.2/0.1/0.1 (record 08)
   grt-3           07b0b60   global route        stopped, 29,133 tracks after 15 iterations, clock rule cleared (record 08)
   grt-4           07b0b60   global route        stopped in the incremental reroute after repair (record 09)
   grt-4e          07b0b60   global route        GRT-0116 in the flow's incremental call (record 09)
   route-1         07b0b60   detailed route      --        --         --          --    30,325    183,906  stopped (record 09)
   place-7         07b0b60   placement repair    -0.06     -0.27      11          --    --        --   3,389,993 (45.6%)
   cts-4           07b0b60   clock tree repair   -0.095    -0.2       4           0.050 --        --   78,641 cells (record 10)
   grt-5           07b0b60   global route        --        --         --          --    1,777     --   5 iterations, no repair (record 10)
   grt-6           07b0b60   global route        -1.19     -83.0      320         --    1,777     --   5 iterations, repair (record 10)
   grt-7           07b0b60   global route        50 iterations, 3 tracks left (record 10)
   grt-8           07b0b60   global route        stopped, adjustments 0.45/0.35/0.1/0.1, 16,309 after 10 iterations (record 10)
   route-2         07b0b60   GDS, signoff        -3.47     -981.4     1,470       -0.016 1,777    3,459   3,508,561 (47%) (record 11)
   place-8         c9eb705   placement repair    -0.48     -2.31      10          --    --        --   3,234,108 (44.8% start, 45.4% placed) (record 12)
   place-9         c9eb705   placement repair    -1.07     -21.09     49          --    --        --   ABC speed script, 45,601 cells (record 12)
   cts-5           c9eb705   clock tree repair   -0.669    -0.9       3           0.050 --        --   2,146 hold buffers, reset input (record 12)
   cts-5b          c9eb705   clock tree repair   same as cts-5 to the picosecond with -balance_levels (record 12)
   cts-5c          c9eb705   clock tree repair   stopped, -no_insertion_delay: reset input -0.688 ns, hold -1.66 ns (record 12)
   grt-9           c9eb705   global route        -0.446    --         --          --    0         --   22 iterations (record 12)
   route-4         c9eb705   GDS, signoff        -0.788    -16.2      112         -0.290 0        0    7,452,045 die, 184.3 mW (record 13)
   cts-6a          c9eb705   clock tree          stopped in repair, 2,029 clones with stock subtrees, 408 delay buffers (record 14)
   cts-6b          c9eb705   clock tree repair   0.001     --         0           0.050 --        --   port trees only, 924 clock pins over 150 ps at tt (record 14)
   cts-6c          c9eb705   clock tree repair   -0.612    -0.6       1           0.050 --        --   root repeaters in reverse order (record 14)
   cts-6d          c9eb705   clock tree repair   0.007     --         0           0.050 --        --   2,880 gates, 789 hold buffers, open gate clock pin (record 14)
   cts-6e          c9eb705   clock tree repair   0.007     --         0           0.050 --        --   same as cts-6d with the open pin joined (record 14)
   grt-10          c9eb705   global route        -0.045    --         1           0.053 0         --   met1 30.7%, met3 20.8%, 3 hold buffers (record 14)
   route-5         c9eb705   detailed route      --        --         --          --    0         0    antennas 0; ECO and sign-off not finished (record 14)
   route-6         c9eb705   GDS, signoff        -0.636    -123.7     592         -0.013 0        21   clean clone, one ECO round; SIGNOFF FAIL (record 15)
   cts-7           c9eb705   clock tree repair   0.012     --         0           0.050 --        --   SRAM clock branches, 861 hold buffers (record 15)
   grt-11          c9eb705   global route        0.001     --         0           0.051 0         --   met1 30.8%, met3 20.8% (record 15)
   route-7         c9eb705   GDS, signoff        -0.033    -0.16      9           0.045 0         0    two ECO rounds; SIGNOFF OPEN (record 15)
   route-7e        c9eb705   GDS, signoff        0.006     --         0           0.047 0         0    third ECO round; SIGNOFF OPEN at 45d8c77 (record 15)
   route-7e4       c9eb705   GDS, signoff        -0.001    -0.001     1           0.041 0         0    rounds 4 and 5 on route-7e; slack, clocks, electrical only (record 16)
   route-8         c9eb705   GDS, signoff        0.002     --         0           0.055 0         0    clean clone, 5c1a77f flow; SIGNOFF PASS, release run at c0b3b19 (record 16)
   eco1-t1         eco 1     ECO placement       -10.46    --         41          --    --        --   first patch, no repair, placement estimates; stopped (record 17)
   eco1-t5         eco 1     GDS, signoff        -1.008    --         116         0.055 0         0    first patch; electrical, frozen and goals failed too (record 17)
   eco1-t7         eco 1     GDS, signoff        -0.240    -4.229     59          0.055 0         0    present patch, no taps; 1.0's paths through circuit_clear (record 17)
   eco1-a          eco 1     GDS, signoff        0.0039    --         0           0.055 0         0    taps; 29 checks passed, goal nets_rerouted 572 over 530 (record 17)
   eco1-b          eco 1     ECO routing         stopped on DRT-1231 after antenna repair on the global route (record 17)
   eco1-c          eco 1     ECO routing         stopped on DRT-1231 again, existing cells locked during that repair (record 17)
   eco1-d          eco 1     ECO routing         other nets held as special wiring; stopped on DRT-0218, their guides (record 17)
   eco1-e          eco 1     ECO routing         held, guides off: 126 violations left, then DRT-0300 (record 17)
   eco1-f          eco 1     ECO routing         held but 443 nets near new cells: 203 violations, out of memory (record 17)
   eco1-g          eco 1     ECO routing         antenna ratio margin 20%: 353 diodes; stopped (record 17)
   eco1-h          eco 1     GDS, frozen+slack   -0.017    --         7           0.055 0         0    wires kept on nets that only gain pins; 389 nets rerouted (record 17)
   eco1-i          eco 1     ECO routing         76 nets beside slow paths again at double spacing: 14,509 violations; stopped (record 17)
   eco1-j          eco 1     ECO routing         43 such nets: 42 violations left, 18 antenna nets; stopped (record 17)
   eco1-k          eco 1     GDS, frozen+slack   -0.078    --         --          0.055 0         0    20 new nets at double spacing; 945 nets rerouted (record 17)
   eco1-l          eco 1     GDS, frozen+slack   -0.011    --         5           0.055 0         0    tracks beside 98 nets of 1.0 under 0.01 ns blocked; 393 rerouted (record 17)
   eco1-m          eco 1     GDS, frozen+slack   -0.011    --         4           0.055 0         0    313 nets under 0.06 ns, worst path per endpoint; 380 rerouted (record 17)
   eco1-n          eco 1     ECO routing         five paths per endpoint, 324 nets; stopped (record 17)
   eco1-o          eco 1     GDS, frozen+slack   -0.012    --         3           0.055 0         0    100 paths per endpoint, 413 nets; 354 rerouted, frozen goals met (record 17)
   cts-8           43f23ea   clock tree repair   -14.49    --         --          --    --        --   scan_en free, budget against clk_core alone; stopped on the pclk chain's pair (record 18)
   route-9a        43f23ea   ECO round 3         -0.432    -9.14      77          -0.036 0         64   scan_en free in func: 13,209 port registers, 73 leaves moved; RSZ-0074 in round 3 (record 18)
   route-9         43f23ea   GDS, signoff        0.004     --         0           0.052 0         0    rounds, marker cleanup; SIGNOFF FAIL on one scan net's slew (listed, record 18)
   route-10        2cfa0cb   GDS, signoff        -0.087    -0.754     18          0.051 0         0    six rounds, cleanup, drivers and antenna steps; SIGNOFF FAIL, three misses listed (record 19)
   ==============  ========  ==================  ========  =========  ==========  ====  ========  ===  ===================

Records:

- ``01_scan_enable_stall.rst``: placement stalls on a 12,800-pin scan enable.
- ``02_trial_synthesis.rst``: cell count against the planned 38,000, and the choice of CIRCUITS.
- ``03_first_placed_timing.rst``: the first placed timing and the fixes that took it from -9.4 to -0.66 ns.
- ``04_placement_repair.rst``: the APB capture and one round of setup repair at placement.
- ``05_first_clock_tree.rst``: the first clock tree, stopped in repair on the clock-gate enables.
- ``06_clock_tree.rst``: clock-gate enables after the tree moved the gates, and the SRAM clock pins on the register tree.
- ``07_first_global_route.rst``: the first global route, and why channel 1 grew.
- ``08_wider_channel.rst``: place-6, cts-3 and the gated banks' clock wires in global routing.
- ``09_first_routed_pass.rst``: the routed pass with the overflow kept.
- ``10_channel_shares.rst``: where route-1's overflow came from, and the channel shares and density that removed it.
- ``11_routed_pass.rst``: the first routed and streamed layout, and its whole sign-off run.
- ``12_south_logic_region.rst``: macros against the north edge, one logic region, the ABC scripts compared, and the tree.
- ``13_routed_south_region.rst``: route-4, routed without violations, and its whole sign-off run.
- ``14_gate_clones.rst``: clock gates cloned per cluster of their bank, and the scan enable tree built again.
- ``15_clean_sign_off.rst``: route-6 and route-7, ``make signoff`` from a clean clone with the post-route ECO stage.
- ``16_eco_buffers.rst``: the last misses' causes, the ECO buffers and port-register leaves, route-7e4 and route-8.
- ``17_eco_1.rst``: ECO 1 on release 1.0, its failing bench case, the trials of the ECO stage, and eco1-a.
- ``18_mended_rtl.rst``: four RTL defects and their cases, SRAM pin slew, ``scan_en`` timing and its tree, route-9.
- ``19_bank_resets.rst``: the source of the unknown ``psn_out_valid`` and the bank resets, the drivers and antenna
  steps after the cleanup, six ECO rounds, route-10.
- ``releases.rst``: the runs behind each release, and the known weaknesses.
