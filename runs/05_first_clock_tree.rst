First clock tree, stopped in repair
===================================

To see what the next stage meets, the clock tree was built on place-5r (``make cts``, 6 threads). The tree builder
put the macros and clock gates on one tree and the registers on another:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 276 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3725 sinks.

After the SDC was read again with ``::clock_tree_built`` set, setup repair started from 1,005 failing endpoints, all
with the worst on clock-gate enables:

.. code-block:: text

   [INFO RSZ-0094] Found 1005 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.355 |     -226.5 |     -634.4 |   1005 | u_regs/g_circuit\[16\].u_config_gate/u_cell/GATE
        840* |      14 |     186 |       49 |      0 |     6 |    +0.0% |   -1.311 |      -60.6 |      -62.4 |   1005 | u_segmenter/g_circuit\[14\].u_state_gate/u_

Each sdlclkp sits near the root of its branch, so its clock arrives well before the registers' and the enable loses
that difference from its cycle; with ideal clocks at placement these paths had met. The run was stopped after
16 minutes of repair, before the tree stage finished, so no database, hold figure or skew was kept.

What follows for the next pass: the SRAM clock pins belong on the register tree, and the clock-gate enables need
their registers placed next to the gates, or the gates moved down the tree beside their banks. Nothing here was
changed yet.
