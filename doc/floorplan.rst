Floorplan of the CES block
==========================

The block is one flat level, ``ces_top``, with ten SRAM macros and every wide bus at the south edge.
The flow is OpenROAD-flow-scripts with our own hooks under ``flow/scripts``. This note derives the outline, the macro
rows, the pins, the power grid and the scan chains, and says how the placed design is checked.

Outline
-------

The core is sized from the synthesized area at 45% utilization, counted as cells, taps and macros over the core, with
an aspect of 1.6:1 and the long edge south. ``flow/scripts/core_size.tcl`` reads the chip area from the synthesis
report, takes the macro area from the macro LEFs and writes the die and core into the results folder before the
floorplan step.

Taps (``tapvpwrvgnd_1``, 0.46 um wide, every 28 um of each row at a distance of 14 um) cover a share t = 0.46 / 28 =
1.64% of the rows outside the macros. With cell area C and macro area M the core area is therefore

    A = (C + M (1 - t)) / (0.45 - t)

and the width is the square root of 1.6 A, rounded to the 0.46 um site, with the height rounded to the 2.72 um row.
C is the synthesized cell area plus the growth of every flop to its scan twin (``sdfxtp_1`` is 6.26 um2 larger than
``dfxtp_1``), because the floorplan swaps them before placement. Without it, the first routed pass started at 46.0%
instead of 45%.

The figures below come from the synthesis of RTL c9eb705 in route-8's build, whose core-size step printed the same
cells, macros, taps and core. A is 7,212,822 um2, which gives 3,397.13 x 2,123.23 um before rounding, so the core is
7,385 sites wide and 781 rows high.

=====================================  ==================
Item                                   Value
=====================================  ==================
cells, the chip area less M            446,039 um2
scan twins (10,736 ``dfxtp_1``)        67,164 um2
cell area C                            513,203 um2
macro area M (8 x 2 KB, 2 x 1 KB)      2,657,733 um2
core                                   3,397.10 x 2,124.32 um
taps, t of the core outside M          74,894 um2
margin to the die (x, y)               20.24, 21.76 um
die                                    3,437.58 x 2,167.84 um
=====================================  ==================

The y margin is eight rows, because the floorplan snaps the core to the row grid. The pins sit on the die edge and
the met5 straps reach it, so the margin holds only the port buffers' approach and the straps' ends.

Macro rows
----------

Every 2 KB macro has its write port (``din0``, ``wmask0``, the low address bits) on one long face, its read port
(``dout1``, ``clk1``) on the other, and the rest of both addresses on the two short edges. With signals on met1 to
met4, only met1 and met3 run horizontally, so the logic needs height more than width. The first routed passes put the
logic in two thin strips (a south band of 328 um and a channel of 412 um between full-width macro rows), where global
routing needed up to 1.2 times the horizontal tracks while the block as a whole used 31% of its own
(``runs/10_channel_shares.rst``, ``runs/11_routed_pass.rst``). We therefore give the logic one region along the south
edge and put the macros against the north edge.

=============  ===========================================  ===========  ======================================
Band           Contents                                     Orientation  Reason
=============  ===========================================  ===========  ======================================
south region   every logic unit, 1,122 um high
(east end)     ACR state below, context above               R0, MX       read faces share a 100 um channel
low row        packing lo, jitter 0 to 2 lo                 R0           write faces (``din0``) face the logic
read channel   read capture of both rows (101 um)
high row       packing hi, jitter 0 to 2 hi                 MX           read faces face the read channel
north band     wires to the high row's write faces (68 um)
=============  ===========================================  ===========  ======================================

The packing pair takes column 0 above ``ts_in`` and ``psn_out``, and jitter pair p takes column p + 1 above ``psn_in``,
``freq`` and ``ts_out``. The four columns have five equal gaps, (core width - 4 x 683.1 um) / 5, which is 133 um here,
so every macro has the same room at its east and west edges for the address pins. Both read faces of a column meet in
the read channel, where the read data is captured at the next rising edge, and the high row's write ports are reached
through the gaps and the north band.

Every edge of a 1 KB macro has pins, so the two state memories stand one above the other at the east end of the logic
region, 60 um from the core edge, with a 106 um band below them for the port logic of ``freq`` and ``ts_out``, a
100 um channel between their read faces, and 122 um to the low row. The ACR state is the lower one, next to the
frequency-word pins, and the context the upper one, next to the reassembler's jitter writes.

The horizontal track estimate that chose this arrangement was made before its first run, from the nets' bounding
boxes on place-7 (32 circuits). There each 200 um column was crossed by up to 1,890 nets. Met1 and met3 give
2.9 horizontal tracks per um of height after the routing adjustments, so the two old strips (740 um) offered about
2,150 tracks a column and ran at up to 0.9 of them before any detour. The new region offers about 3,250 tracks a
column, and 24 circuits need about 0.86 times the nets, so we expect at most 0.5 of the tracks to be used.

Each macro moves down to the nearest top edge that lies 0.8 um above a multiple of 6.9 um in die coordinates, an
offset at which the SRAMs' pins route on sky130hd, and x is rounded to the site grid. The script finds the macros by
master and instance name (``flow/scripts/macros.tcl``) and fails on a missing, extra or wrong macro.

The rows stop 5 um from each macro (``tapcell -halo_width_x 5 -halo_width_y 5``), and row pieces under 14 um are
removed. The gaps between macros of a row and the strip east of the state memories carry soft placement blockages,
so that global placement leaves them to routing and only repair buffers land there.

Pins
----

``flow/pin_order.txt`` holds both edges, one port bit a line, as ``south NAME`` from west to east and ``west NAME``
from south to north, in the order of the interface note. Within a bus bit 0 comes first along the edge, that is at
the west end on the south edge and at the south end on the west edge. The south order is the one the fabric neighbor
takes at hand-off.

=====  ==========  =====  =============================================
Edge   Layer       Pins   Spacing
=====  ==========  =====  =============================================
south  met2        221    even over the core width, about 15.4 um
west   met3        102    even over the core height, about 20.8 um
=====  ==========  =====  =============================================

``flow/scripts/pins.tcl`` places them as FIXED pins during the floorplan, on the nearest routing track, and fails
when a port is missing from the file or the file names a port that does not exist.

Power grid
----------

=========  ======  ======  ========  ==========================================================
Layer      Width   Pitch   Offset    Use
=========  ======  ======  ========  ==========================================================
met1       0.48    rows              rails under the cells
met4       1.60    27.14   13.57     vertical straps between the macros, stopped at each halo
met5       1.60    27.20   13.60     horizontal straps over everything, from die edge to die edge
=========  ======  ======  ========  ==========================================================

The met5 straps cross every SRAM and drop by via4 onto the met4 verticals of its ``vccd1`` and ``vssd1`` ring. The
SRAM supplies join VDD and VSS by global connection. The met5 straps are the block's supply pins.

Static IR drop is judged with the grid fed at both ends of every met5 strap, at the west and east die edges.
``flow/scripts/power_sources.tcl`` writes these points after the grid is built, as a ``[power]`` table for sign-off
(``power_sources.toml`` in the flow's results folder, 156 points a net at the size above).

Scan
----

After the floorplan, ``flow/scripts/scan_replace.tcl`` replaces every flop by its scan twin (``dfxtp`` by
``sdfxtp``, ``dfxbp`` by ``sdfxbp``), with SCD and SCE left open until stitching. The enable flops ``edfxtp`` and ``edfxbp`` are kept
out of synthesis, since their scan twins have five inputs and are off the list. The twins are new instances under the
old names, so exceptions read earlier have lost their flops. The floorplan stage therefore hands on the SDC source
itself, which placement reads afresh on the scan netlist.

After global placement ``flow/scripts/scan_stitch.tcl`` traces each flop's clock to its port and builds eight chains:

- seven on ``clk_core``, in horizontal stripes of equal flop count from south to north (``scan_in[0]`` to ``[6]``),
- one on ``pclk`` (``scan_in[7]``).

Each chain snakes through its stripe in an even number of passes, with the pass height of a strip tour
(sqrt(3 x area / flops)), so it starts and ends near the west edge. The flops of ``ces_sync`` and ``ces_reset_sync``
stay in their clock's chain but never at either end. The chains are listed in ``scan_chains.txt`` in the results
folder, and each ``scan_out`` is rewired from its RTL tie to the last flop of its chain.

SCE is driven by a tree built in the same step. ``scan_en`` drives one ``buf_8`` beside its pin, that one drives a
``buf_8`` trunk for each chain, each trunk a ``buf_8`` for every 16 runs of 32 flops, and each of those a ``buf_4``
for its run (332 leaves at 24 circuits). The 192 clock gates' test enables join the nearest leaf. With SCE on
``scan_en`` before placement, repair in timing-driven placement spent over 40 minutes on that single net of 12,800
pins, and on route-2 the port still drove 308 loads across the die (22.6 ns of slew at ss), which the flow's port
buffering passes by because ``scan_en`` is held by case analysis.

That tree is built again after the clock tree by ``flow/scripts/scan_enable_tree.tcl``, since on route-4 its trunks
reached 2.72 ns of slew at ss and its leaves 2.3 ns. Every test-enable pin is collected below the root buffer and
the old buffers are removed. The tree has two parts, one for the clock gates and one for the flops. In each part a
``buf_4`` drives each cluster of at most 16 pins within 150 um (half perimeter), a ``buf_8`` each cluster of at most 8
of those within 600 um, and then a ``clkbuf_16`` each group of up to four, placed at its member nearest the root,
until the root, itself a ``clkbuf_16``, drives the last four; a load more than 800 um from its driver is reached
through ``clkbuf_16`` repeaters. Sign-off times ``scan_en`` in shift against 20 ns, but the flow times it in func
against half the ``clk_core`` period once the tree is built, so the path from the pin to each SE and SCE pin must
stay short: a binary tree with its buffers at the clusters' centres missed by 2.17 ns at ss on
placement parasitics, this one by 0.02 ns (record 18). Until the tree is built the flow holds ``scan_en`` at 0
(``CES_HOLD_SCAN_EN``); ``post_cts.tcl`` then lets it free and repairs setup, hold, slew and load on it, and the
post-route ECO stage does the same. On route-10 the tree reached 13,584 pins, 3,136 of them clock gates, through 2,021
buffers (route-9: 13,242, 2,794 and 2,017).

Clock tree
----------

The stock tree builder puts the SRAM clock pins on a macro tree of their own, beside the clock gates. Read data comes
after the falling edge and is captured at the next rising edge, so each macro must be clocked no later than its
capture flops. ``flow/scripts/pre_cts.tcl`` therefore takes the twenty SRAM clock pins off ``clk_core`` before the
tree is built, and ``flow/scripts/sram_clocks.tcl`` joins each pin afterwards to the input net of the buffer that
clocks the earliest of its capture flops (a write-only port follows its macro's read port). On cts-3, with placement
parasitics, every SRAM clock pin arrives 0.01 to 0.53 ns ahead of its capture flops (``scripts/clock_arrivals.tcl``).

On the later floorplan with the macros against the north edge, that net's buffer stands among the capture flops in
the logic region while the macros' clock pins lie 1 to 2 mm north of it. On route-6's global route (placement
parasitics) the packing pair's read clocks hung on the far end of one leaf-level net, 0.30 ns after their first
capture flop at ss and 0.23 ns after at ff, and three jitter macros were up to 0.008 ns late at ff.
``flow/scripts/sram_branches.tcl`` (in ``post_cts.tcl``, after ``sram_clocks.tcl``) therefore gives each SRAM clock
pin a branch of its own: a tap ``clkbuf_16`` beside a tree buffer, a ``clkbuf_16`` repeater for each 600 um and a
``clkbuf_16`` beside the pin. The feeding tree net is the first one up from the pin's net whose estimated arrival
(0.45 ns for each segment and 0.25 ns for the pin's buffer at ss) is at least 0.25 ns ahead of the macro's first
capture flop; a write-only port takes its read port's feed. Tried on that global route, every SRAM clock pin then
arrived 0.19 to 0.99 ns ahead of its first capture flop at ss and 0.08 to 0.40 ns ahead at ff, and, with the macro
loads gone from the leaf nets, the port registers' skew fell from up to 0.78 ns to 0.14 to 0.30 ns at ss.

Each clock port drives one ``clkbuf_16`` placed beside its pin before the tree is built, and the tree starts at
its output. On route-2 the ``clk_core`` pin drove the 1.7 mm wire to the tree's root alone, with 1.06 ns of slew at ss.
The tree builder moves that buffer to the middle of the tree, so ``post_cts.tcl`` puts it back beside its pin and
places one ``clkbuf_16`` repeater for every 600 um on the line to the tree's first buffers (three on ``clk_core``,
one on ``pclk``).

Gated banks. Synthesis gives each enable one clock gate, and its bank follows the data: on route-4 a segmenter bank
of 48 flops spanned 983 x 337 um. The stock builder hung a two-level tree below each gate and then delayed the free
registers by 1.7 ns to match, which left a mean arrival of 6.23 ns at ss, 2.3 ns of skew, 2,920 clock pins over
150 ps of slew at tt and the reset input 0.79 ns short (``runs/13_routed_south_region.rst``).
``flow/scripts/gate_clones.tcl`` (in ``pre_cts.tcl``) cuts each bank into clusters of at most 8 registers within
150 um and gives each cluster a ``sdlclkp_4`` of its own beside it, with the gate's clock, enable and test enable
(192 gates become 2,880). The tree builder then builds only the two port trees (``-clk_nets``), with the gates
among their sinks, so each bank is clocked one gate after the tree's leaves. The steps that led there are in
``runs/14_gate_clones.rst``.

The tree builder moves each clock gate towards its bank, which can leave the gate's enable driver on a long wire.
``flow/scripts/post_cts.tcl`` runs ``repair_design`` on the new wires before the SDC is read again with
``::clock_tree_built`` set and timing is repaired at both corners with a 0.05 ns hold margin. Every stage that
repairs ends with ``flow/scripts/approved_swap.tcl``, which swaps any cell of the don't-use list for the strongest
listed drive of its function, because rebuffering placed a ``buf_12`` at placement and at global routing.

Routing
-------

Signals route on met1 to met4. Global routing holds back 25%, 20%, 10% and 10% of met1 to met4
(``GRT_LAYER_ADJUSTMENTS``), and clock nets may use the same four layers without the tree's double-spacing rule,
because on the earlier floorplan the trees of the gated banks filled met3 in the south band with it
(``runs/08_wider_channel.rst``). Global routing gets up to 50 overflow iterations, and timing is repaired on its
parasitics. Antennas are repaired after global routing with a ratio margin of 30%, against SRAM views that carry
``ANTENNAGATEAREA 0.06`` on every input, and again in rounds after detailed routing. On this floorplan global routing
ends without overflow after 22 iterations, with met1 31.5% and met3 20.0% used (grt-9,
``runs/12_south_logic_region.rst``).

Post-route ECO. ``make flow-final`` runs six rounds of ``flow/scripts/route_eco.tcl`` on each new detailed route
before fill and finish (``flow/route_eco.mk``; route-10 needed them, record 19). A round extracts the routed database as sign-off does (``scripts/handoff/spef.tcl``: the
kit's cut resistances, max rules at ss and min rules at ff, each corner in a process of its own), then:

- splits every clock net with a register clock pin over 0.22 ns of slew at ss between its driver and a copy of it
  (``flow/scripts/eco_clock_slew.tcl``),
- in rounds 1 and 2 only, moves the leaves that clock late port registers (more than 0.15 ns after the mean of the
  port registers at ss, as the flow finds them) to a copy of their driver placed halfway to them
  (``flow/scripts/eco_port_skew.tcl``),
- repairs slew, capacitance and fanout with ``scan_en`` free, gives each driver still over a slew limit the next
  listed drive strength, and where there is none buffers: a far load of a macro moves to a ``buf_8`` beside it, a
  macro pin over its capacitance limit hands its loads to a ``buf_4`` just outside the macro edge, and a cell at its
  largest size hands all the loads of its net to a ``buf_8`` beside it, without the net's diodes; a diode pin is
  never taken as a load (``flow/scripts/eco_slow_drivers.tcl``),
- repairs setup and hold at both corners (the last round setup to a 0.15 ns margin), and legalizes with every
  unchanged cell locked.

The nets of changed cells lose their wires and are routed again incrementally (global, then detailed, then antenna
rounds), and the round reports both corners on a new extraction. The incremental global route allows congestion, so
a net can be guided through a macro, where the detailed passes cannot clear it. After the last round,
``flow/scripts/route_cleanup.tcl`` therefore takes every signal net named in that round's router markers, removes
its wires and diodes and routes it again, followed by further passes and antenna rounds (route-9: 113 markers on five
nets, none left). A rerouted net can be longer than before, so ``flow/scripts/route_drivers.tcl`` then extracts the
database at each corner and gives the drivers over a limit the rounds' drivers step, with their nets routed again,
and ``flow/scripts/route_antennas.tcl``, in a session of its own, puts a diode beside each pin that is still over
the antenna ratio and routes its net again; ``repair_antennas`` stopped on signal 11 at that point (record 19). The
causes that shaped the rounds are in ``runs/15_clean_sign_off.rst`` and ``runs/16_eco_buffers.rst``.

Checks
------

The flow through placement stops on any of these (``flow/scripts/check_place.tcl``, run in a session of its own on
the placed database):

- a warning or error while the committed SDC is read again, such as a name that matches nothing,
- any finding of ``check_setup``, unconstrained endpoints included,
- a macro that is not fixed, lies outside the core, is off the manufacturing grid or overlaps another,
- a placement violation of the cells,
- a supply pin off its net, or a supply net that fails ``check_power_grid``.

``scripts/check_floorplan.tcl`` holds the placed design to the floorplan and scan targets: starting utilization
(synthesized area, scan twins and taps, 45% within 0.5 points) and after placement (44.5 to 60%), the 1.6:1 outline,
the macro rows, their order, orientation and 6.9 um grid, the 60 um keep-outs, both pin edges against the pin-order
file, the eight chains traced through the netlist (one clock each, seven balanced on ``clk_core`` and one on
``pclk``, none ending on a synchronizer, every scan flop on a chain with SCE from ``scan_en``), and signal layers
met1 to met4 with supply pins on met5. With two south pins swapped (``tests/cases/pin_order_swapped.txt``) it fails
as it should::

    FAIL south pin 88 is psn_out_last, the order file has psn_out_valid

Commands
--------

==========================  ===============================================================
Target                      Does
==========================  ===============================================================
``make flow-synth``         cell list, SRAM views, synthesis
``make flow-floorplan``     core size, floorplan, pins, macros, taps, power grid
``make flow-place``         placement, scan stitching, and the placed-design checks
``make flow-check``         the floorplan and scan check
``make flow-check-bad``     the same check on the swapped pin order, which must fail
``make flow-picture``       a PNG of the placed design (KLayout)
==========================  ===============================================================

Runs go under ``build/flow`` with ``FLOW_VARIANT`` (default ``base``) and eleven threads (``NUM_CORES`` in the
configuration), the count of the routed runs in records 14 and 15. At that count route-6 repeated route-5 to the last
digit up to global routing; its detailed routing started from 66,136 violations where route-5's started from 65,660.
