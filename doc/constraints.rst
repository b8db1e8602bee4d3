Constraints of the CES block
============================

The block has two clocks, ``clk_core`` (12.86 ns) and ``pclk`` (20 ns), which are asynchronous to each other. Each SDC
clock has the name of its port. The south edge works on ``clk_core`` and the APB on ``pclk``, and the two cross only
through the APB handshake and the core-ready level. The constraints live in ``sdc/``, one file per clock or interface,
and two mode files read them in order:

==================  ==================================================================================
File                Contents
==================  ==================================================================================
func.sdc            functional mode, used by the flow and at sign-off
shift.sdc           scan shift and the scan enable's change, both clocks at 50 ns
clocks.sdc          periods, uncertainty, propagated clocks once the tree is built
environment.sdc     drivers, loads, the transition limit and the derates
core_ports.sdc      packet streams, timeslot buses and frequency words against ``clk_core``
apb_ports.sdc       APB against ``pclk``
scan_ports.sdc      scan chains and the scan enable
reset_ports.sdc     ``rst_n`` and ``presetn``
crossings.sdc       the two crossings between the clocks
==================  ==================================================================================

The mode files find the others under ``sdc`` from the repository root, or in ``$CES_SDC_DIR`` when that is set (the
flow copies the SDC into its results folder before reading it). Every port delay is given with ``at_mean_arrival``,
so after the tree it counts from the mean clock arrival at the registers. The flow must therefore set
``::clock_tree_built`` and source the mode file again between clock tree synthesis and timing repair.

Clocks
------

=========  ============  ===========  =================  ==========================
Clock      func          shift        setup / hold       Driver at the port
=========  ============  ===========  =================  ==========================
clk_core   12.86 ns      50 ns        0.4 / 0.05 ns      sky130_fd_sc_hd__clkbuf_8
pclk       20 ns         50 ns        0.6 / 0.05 ns      sky130_fd_sc_hd__clkbuf_8
=========  ============  ===========  =================  ==========================

All other inputs are driven by sky130_fd_sc_hd__buf_4. South outputs carry 10 fF and west outputs 20 fF.

Port budgets
------------

The outside delay of each port is the share of the period that the neighbor, the framers or the APB master use. What
is left inside the block, after the setup uncertainty, is the budget for the path from the port to its first register
or from the last register to the port:

==============================  ===========  =============  ==============================
Ports                           Clock        Outside        Inside
==============================  ===========  =============  ==============================
psn_in_*, psn_out_ready         clk_core     4.5 ns in      12.86 - 4.5 - 0.4 = 7.96 ns
psn_out_*, psn_in_ready         clk_core     5.1 ns out     12.86 - 5.1 - 0.4 = 7.36 ns
ts_in_*, ts_out_req/circuit/    clk_core     6.4 ns in      12.86 - 6.4 - 0.4 = 6.06 ns
fsync
ts_out_data                     clk_core     6.4 ns out     6.06 ns
freq_*                          clk_core     7.0 ns out     12.86 - 7.0 - 0.4 = 5.46 ns
APB inputs and outputs          pclk         10 ns          20 - 10 - 0.6 = 9.4 ns
scan_in/out[6:0], rst_n         clk_core     50% (6.43 ns)  6.03 ns
scan_in/out[7], presetn         pclk         50% (10 ns)    9.4 ns
==============================  ===========  =============  ==============================

Every minimum delay is 0, so hold is checked against an outside path of zero. The freq_* outputs have the least
room, so their last register should stand in the south band next to the pins.

In shift every port gets 40% of the 50 ns period (20 ns) each way, against the clock of its interface, and the
resets are held released. ``scan_en`` is free in shift, so its change between shift and capture is timed to every SE
and SCE pin. It reaches the chains of both clocks, so it has the budget of each, against the pins of that clock's
chains. In func it is held at 0 (sign-off and hand-off). The flow also times it in func, against half the
``clk_core`` period, once the scan enable tree is built (``doc/floorplan.rst``, Scan). Chains 0 to 6 are on ``clk_core`` and chain 7 on ``pclk``, so the flow must stitch the
``pclk`` chain between ``scan_in[7]`` and ``scan_out[7]``.

SRAM read timing
----------------

The macros drive read data after the falling edge, and the wrappers capture it at the next rising edge. The kit has
only a typical view (0.38 to 0.53 ns clock to data), which stands in at the slow and fast corners, so the macro arcs
get 10% derate each way instead of the 5% that every other cell and net gets. A read therefore leaves
6.43 - 1.1 x 0.53 - 0.4 = 5.45 ns for the wire and the setup of the capture register. Figures that rest on this
view are estimates.

Exceptions
----------

Every exception also stands in the SDC with its reason. There are no clock groups. The only false paths that remove
a setup check are the two cross-clock pairs through ``scan_en`` below, which only the flow reads.

==========================================  ===========================================================================
Exception                                   Reason
==========================================  ===========================================================================
``set_case_analysis 0 scan_en`` (func,      The tester holds the enable at 0 in functional operation. Left free, its
with ``CES_HOLD_SCAN_EN`` set: sign-off,    paths would make every scan flop a port register under the 0.5 ns
hand-off, and the flow before the tree)     port-skew limit (1.217 ns at ss, record 18). Before the tree is built, the
                                            chains' temporary tree would only mislead repair.
false path from ``clk_core`` through        The enable changes only between shift and capture, at the time that the
``scan_en`` to ``pclk``, and from ``pclk``  tester sets for each clock, so the budget of one clock does not bind the
through ``scan_en`` to ``clk_core`` (func,  other clock's chain. The two clocks have no common period in func, so the
while ``scan_en`` is free: the flow after   check across them has no meaning there (-14.49 ns at the tree, record 18).
the tree)                                   In shift both run at 50 ns, and those paths keep their setup check.
hold false path on the same pairs (shift)   The ``pclk`` budget counts from ``pclk``'s mean arrival, about 3.5 ns
                                            before ``clk_core``'s at ss, so every ``clk_core`` chain would read a
                                            hold miss from it (-1.581 ns at ss, record 18).
``set_case_analysis 1`` on ``rst_n`` and    The tester holds both resets released while it shifts. Their shift budget
``presetn`` (shift)                         of 20 ns would otherwise exceed the 12.86 ns bound that they keep as
                                            asynchronous inputs.
max delay 12.86 ns and no hold from         The resets are asynchronous and reach only the first stage of their
``rst_n`` and ``presetn``                   ces_reset_sync. The bound keeps the arrival within one ``clk_core``
                                            period, well inside the minimum reset lengths (4 ``clk_core`` and 6
                                            ``pclk`` cycles).
max delay 12.86 ns and no hold from the     The request, address, write flag and write data are held from before the
``pclk`` side's request and held            request rises until the acknowledge returns. The core acts on the request
registers into ``clk_core``                 two ``clk_core`` edges after it reaches the first synchronizer stage, so a
                                            bound of one period leaves a period of margin for the held values.
max delay 12.86 ns and no hold from the     The acknowledge and the read data and error flag that it carries, and the
core's acknowledge, read data, error and    core-ready level. Two ``pclk`` stages (40 ns) lie between them and any use
ready registers into ``pclk``               of the values.
==========================================  ===========================================================================

Every bound uses ``-ignore_clock_latency`` and equals the longest bound that the specification allows (12.86 ns).
Each is paired with a hold false path on exactly the same paths.

The kit's SRAM view limits the transition at addr0, wmask0 and addr1 to 0.04 ns, which no cell on the approved list can
drive, and sets no limit on the other inputs. OpenSTA applies no library default to a pin, so those would fall to the
SDC's 1.5 ns. The flow and sign-off therefore read a run-time copy of the view (``scripts/sram_views.tcl``) that sets
the view's own default of 0.5 ns on each of its nine inputs, and repair holds every SRAM input to it. The macro is
characterized only up to 0.04 ns of input transition, so its setup and hold arcs are extrapolated beyond that at
every corner. The SDC sets the standard cells' own 1.5 ns for the whole design, since OpenSTA accepts no limit on an
instance pin, and a design-wide 0.5 ns would tighten every net of the 3.4 mm die threefold for the sake of the SRAMs.

Approved cells
--------------

``scripts/approved_cells.tcl`` builds the list at build time from the slow, typical and fast sky130_fd_sc_hd Liberty
files, which must hold the same cells. It removes, in this order, cells with five or more inputs (the clock pin
counts), mux4, xor3 and xnor3, latches, clock gates without a test enable, flops with an asynchronous set or reset,
and drive strengths above 8 except the clkbuf cells. The result goes to ``build/cells/approved.txt``, the complement
within Liberty to ``build/cells/dont_use.mk`` for the flow, and each removed cell with its rule to
``build/cells/removed.tsv``.

We treat the cells that the flow and scan depend on as follows:

- sdlclkp (1, 2 and 4) is the clock gate and stays. dlclkp has no test enable, so scan could not open it, and it goes.
- sdfxtp and sdfxbp have four inputs and stay as the scan flops. sedfxtp has five and goes.
- conb_1 (tie), diode_2 (antenna) and decap_3 to decap_12 stay. On decap_12 and fill_8 the number is a width, so the
  drive rule applies only to cells with an output.
- tapvpwrvgnd_1, the tap that the flow places, and fill_1 to fill_8 have no Liberty view and are added from the kit's
  LEF. The other well taps (tap_1, tap_2, tapvgnd_1, tapvgnd2_1) are left off.

The rules leave the kit's lpflow and probe cells on the list. The flow's platform settings keep them out of synthesis
and repair, but the cell check would accept one.

``scripts/check_cells.tcl`` reads a Verilog netlist, or an .odb through OpenROAD, and fails with the offending masters
and instances when one is neither on the list nor a macro named in the sign-off configuration.
