Integration of the CES block
============================

``ces_top`` is a flat hard block in sky130hd with ten SRAM macros. Every wide bus leaves at the south edge towards
the fabric neighbor and the framers, and the clocks, resets, scan and APB enter at the west edge. Signals use met1
to met4, and the supplies are the block's met5 straps.

Every figure below names the run that produced it. Run route-10 is the routed layout of the present RTL at 24
circuits (``runs/19_bank_resets.rst``). It has the outline, pins and power grid of release 1.0's route-8 and of
route-9, whose pin and strap figures it repeats exactly (its DEF's pin section equals route-9's). The few figures of
run route-2 come from an older 32-circuit netlist and floorplan and were not measured again. Port names and the pin order do not depend on the circuit count.

Pins
----

Each pin is a FIXED shape on the die edge, placed on the nearest routing track and spread evenly over the core's span
of its edge (``flow/scripts/pins.tcl``). Within a bus bit 0 comes first along the edge. The order is held in
``flow/pin_order.txt``, which travels with the hand-off, and the south order is the one the fabric neighbor takes.

=====  =====  =====  ==============  ====================  ===============================================
Edge   Layer  Pins   Pin shape (um)  Pitch (um, route-10)  First and last pin centre (um, route-10)
=====  =====  =====  ==============  ====================  ===============================================
south  met2   221    0.28 x 1.0      15.18 to 15.64        x = 27.83 and 3,409.75, at y = 0.5
west   met3   102    1.0 x 0.30      20.40 to 21.08        y = 32.30 and 2,135.54, at x = 0.5
=====  =====  =====  ==============  ====================  ===============================================

The pitch is a whole number of tracks (0.46 um on met2, 0.68 um on met3), so it varies by one track along the edge.
The groups follow each other in this order.

============================  =====  ===============================================================================
Group                         Pins   Ports in order
============================  =====  ===============================================================================
south, from the west
timeslot input                16     ``ts_in_data[7:0]``, ``ts_in_circuit[5:0]``, ``ts_in_fsync``, ``ts_in_valid``
packet output                 75     ``psn_out_data[63:0]``, ``psn_out_keep[7:0]``, ``psn_out_last``,
                                     ``psn_out_valid``, ``psn_out_ready``
packet input                  75     ``psn_in_data[63:0]``, ``psn_in_keep[7:0]``, ``psn_in_last``,
                                     ``psn_in_valid``, ``psn_in_ready``
frequency words               39     ``freq_word[31:0]``, ``freq_circuit[5:0]``, ``freq_valid``
timeslot output               16     ``ts_out_req``, ``ts_out_circuit[5:0]``, ``ts_out_fsync``, ``ts_out_data[7:0]``
west, from the south
clocks and resets             4      ``clk_core``, ``pclk``, ``rst_n``, ``presetn``
scan                          17     ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
APB                           81     ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
                                     ``prdata[31:0]``, ``pready``, ``pslverr``
============================  =====  ===============================================================================

What each port does is specified in the interface note (Interface of the CES block, Ports). ``paddr[1:0]`` are not
read, and ``freq_circuit[5]`` is always low at 32 circuits or fewer.

Clocks
------

==========  ===========================  ===========  ==========  ======================  ========================
Clock       Source                       func         shift       Uncertainty setup/hold  Driver assumed at the pin
==========  ===========================  ===========  ==========  ======================  ========================
clk_core    chip's SONET-rate            77.76 MHz    20 MHz      0.4 / 0.05 ns           sky130_fd_sc_hd__clkbuf_8
            synthesizer                  (12.86 ns)   (50 ns)
pclk        APB clock of the chip's bus  50 MHz       20 MHz      0.6 / 0.05 ns           sky130_fd_sc_hd__clkbuf_8
                                         (20 ns)      (50 ns)
==========  ===========================  ===========  ==========  ======================  ========================

The two clocks are asynchronous. They meet only in the APB handshake and the core-ready level, each through the
block's own synchronizers, so the chip needs no timing relation between them. In shift both are driven by the tester.

Port budgets
------------

Every budget is an outside delay, the share of the period used outside the block. It counts from the mean arrival of
its clock at the block's registers, not from the clock pin. In the hand-off SDC this is a ``-reference_pin`` on the
register nearest that mean at each corner. The chip must therefore clock the neighbor's registers at the block's mean
arrival, or move the budget by the difference.

========  ==================================  =====================
Clock     Mean arrival at the registers       Run
========  ==================================  =====================
clk_core  5.16 ns ss, 2.91 ns tt, 1.91 ns ff  route-10, recording sign-off run
pclk      1.57 ns ss, 0.89 ns tt, 0.60 ns ff  route-10, recording sign-off run
========  ==================================  =====================

In func the budgets are those of the specification.

=============================================  ========  ===========  ============
Ports                                          Clock     Input (max)  Output (max)
=============================================  ========  ===========  ============
``psn_in_*``, ``psn_out_ready``                clk_core  4.5 ns
``psn_out_*``, ``psn_in_ready``                clk_core               5.1 ns
``ts_in_*``, ``ts_out_req``,                   clk_core  6.4 ns
``ts_out_circuit``, ``ts_out_fsync``
``ts_out_data``                                clk_core               6.4 ns
``freq_*``                                     clk_core               7.0 ns
APB                                            pclk      10 ns        10 ns
``scan_in/out[6:0]``, ``rst_n``                clk_core  6.43 ns      6.43 ns
``scan_in/out[7]``, ``presetn``                 pclk      10 ns        10 ns
=============================================  ========  ===========  ============

The scan and reset ports get half the period of their clock. Every minimum delay is 0, so hold is checked against
an outside path of zero. ``rst_n`` and ``presetn`` are asynchronous, and each also keeps a
bound of 12.86 ns to the first stage of its synchronizer with no hold check.

In shift every port gets 40% of the 50 ns period (20 ns) each way against the clock of its interface, and both
resets are held released. ``scan_en`` is held at 0 in func and is free in shift, where its change between shift and
capture is timed to every scan flop and clock gate. It reaches the chains of both clocks, so it has the 20 ns budget
of each, to the SE and SCE pins of that clock's chains. A path from one clock's budget to the other clock's chains is
false, since the tester sets the enable for each clock on its own.

The block meets that budget with room. The figures are worst slacks from ``scan_en`` to the SE and SCE pins of each
clock's chains, on route-10's final database with the sign-off run's extraction of each corner, one corner loaded at
a time (``make scan-enable-slack``, ``scripts/scan_enable_slack.tcl``). The func lines give the flow's own bound after the tree, with
``scan_en`` free against half the period of each clock, which the block also meets.

=======================  ========  =============  ============  ============  ============
Mode and budget          Clock     Endpoints      Setup at ss   Hold at ss    Hold at ff
=======================  ========  =============  ============  ============  ============
shift, 20 ns             clk_core  13,552         +23.70 ns     +1.822 ns     +0.628 ns
shift, 20 ns             pclk      86             +21.88 ns     +2.481 ns     +0.882 ns
func, 6.43 ns and 10 ns  clk_core  13,552         +0.128 ns     +1.822 ns     +0.628 ns
func, 6.43 ns and 10 ns  pclk      86             +5.666 ns     +2.481 ns     +0.882 ns
=======================  ========  =============  ============  ============  ============

The block was timed with every input driven by ``sky130_fd_sc_hd__buf_4``, 10 fF on each south output and 20 fF on
each west output. A weaker driver or a larger load at the chip level takes from the budget.

Resets
------

``rst_n`` resets the core on ``clk_core`` and ``presetn`` the APB side on ``pclk``. Both are asserted asynchronously
and taken into their own domain by two-flop synchronizers. Every flop has a synchronous reset, so each clock must run
while its reset is held. ``clk_core`` must also run while ``presetn`` is held, because the core has to see the APB
request fall. The minimum length of each reset is given in the interface note (Interface of the CES block, Resets)
and derived in the specification (Specification of the CES block, Resets).

A reset of one domain alone does this:

- ``rst_n`` alone puts the core registers and counters at reset and then clears the context and ACR memories. Until
  the core is ready, ``psn_in_ready``, ``psn_out_valid`` and ``freq_valid`` are low, timeslot requests are answered
  with 0xFF, timeslot bytes are ignored, and APB accesses end with ``pslverr``. The APB side keeps running. The
  packet leaving on ``psn_out`` is cut. ``psn_out_valid`` falls at the fourth ``clk_core`` edge after ``rst_n``
  falls, whatever ``psn_out_ready`` is, and no last beat follows. ``psn_in_ready`` falls one edge earlier, at the
  third. The fabric neighbor's receiver must therefore be reset with the core, or drop a packet from ``psn_out`` that
  is still open while ``psn_in_ready`` is low.
- ``presetn`` alone returns the APB side to idle. The core keeps running, and an access already in flight in the core
  completes there without a response.

The chip may assert the two resets together or apart, each for its own minimum length. The interface note gives
when the core is ready again and when the first APB access after ``presetn`` is served.

Supplies
--------

The block has one supply pair, VDD and VSS. Their pins are the block's horizontal met5 straps (1.60 um wide, 27.20 um
pitch), which run from the west to the east die edge and alternate between the nets. There are 78 straps a net in
route-10. The SRAM supplies ``vccd1`` and ``vssd1`` are joined to VDD and VSS inside the block.

The grid is designed to be fed at both ends of every met5 strap, at the west and east die edges
(``flow/scripts/power_sources.tcl``), which gives 156 feed points a net in route-10. The chip grid must meet the straps
there. The abstract obstructs met5 between the straps, so no chip wire may cross the block on met5.

==============  ===============  ==================  ==================================================
Net             Static IR drop   Worst at            Run
==============  ===============  ==================  ==================================================
VDD             0.56% (10.1 mV)  g_jitter[0].u_hi    route-10, recording sign-off run, tt at 1.80 V
VSS             0.57% (10.3 mV)  g_jitter[1].u_hi    route-10, recording sign-off run, tt at 1.80 V
==============  ===============  ==================  ==================================================

The drop was computed with ideal supplies at the feed points, at 205.3 mW on the testbench workload. The chip grid's
own drop from its bumps to the strap ends adds to it. The specification's limit is 3% per rail for the two levels
together, so the chip grid may take at most 3% less the block's figure.

Scan
----

The block has full scan with eight chains, stitched by location after global placement
(``flow/scripts/scan_stitch.tcl``). No chain crosses clocks, since the approved list has no lockup latch.

=========================  ========  ===================================  =======
Chain                      Clock     Flops                                Run
=========================  ========  ===================================  =======
``scan_in[0]`` to ``[6]``  clk_core  1,480 or 1,481 each (10,362 in all)  route-10
``scan_in[7]``             pclk      86                                   route-10
=========================  ========  ===================================  =======

The seven ``clk_core`` chains lie in horizontal stripes of equal flop count from south to north, and every chain
starts and ends near the west edge. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Shift runs both clocks at
20 MHz with ``scan_en`` at 1, which makes every scan flop load its scan input and opens every clock gate. ``scan_en``
must be held at 0 in functional operation. It reaches every scan flop and clock gate through a buffer tree inside the
block, which starts at one buffer beside the pin. The chain order of a
run is listed in ``scan_chains.txt`` in its results folder.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the flow's final database (of the variant that
``FLOW_VARIANT`` names, ``base`` by default), and then loads each view in the tool that consumes it. A load fails on
an error, on a warning or when its script does not reach its end, and the target fails with it. ``make
handoff-fault`` feeds each load a broken view and must see it refused.

=============================  ====================================  ==================================================
File                           Written                               Loaded
=============================  ====================================  ==================================================
``ces_top.gds``                the flow's GDS, copied when its SRAM  KLayout: one top cell ``ces_top`` inside the
                               cells equal the kit's layouts, else   abstract's outline, with the SRAM count of the
                               merged from the kit                   netlist
``ces_top.v``                  ``write_verilog``, fill and taps      OpenROAD, linked against the kit's views
                               left out
``ces_top.pg.v``               ``write_verilog -include_pwr_gnd``,   OpenROAD, every supply pin connected
                               every instance
``ces_top_CORNER.spef``        ``extract_parasitics`` at ss, tt and  OpenROAD, all three on the netlist, every driver
                               ff with the kit's max, nom and min    that has a load annotated
                               calibre rules
``ces_top_MODE_CORNER.sdc``    ``write_sdc`` for func and shift at   OpenROAD on the netlist
                               each of the three corners
``ces_top.lef``                ``write_abstract_lef``                OpenROAD: class BLOCK, every signal pin on its
                                                                     edge in the pin order, VDD and VSS on met5 only,
                                                                     obstructions on met1 to met4
``ces_top_ss_100C_1v60.lib``,  ``write_timing_model``, func mode,    OpenSTA (``sta``), one instance in a shell
``ces_top_ff_n40C_1v95.lib``   one corner a session                  netlist with both clocks
``pin_order.txt``              copy of ``flow/pin_order.txt``
``approved_cells.tcl``,        copies of the cell-list builder and
``check_cells.tcl``            its check
=============================  ====================================  ==================================================

Notes on the views:

- The SDC reads no other file. Each mode has one file a corner because the reference register of the port delays is
  chosen at that corner, with only that corner loaded, as at sign-off. The files of one mode differ only in their
  reference pins. For route-2 all six equal the constraints that the sign-off run timed, line for line, apart from
  the unit of the loads (pF here).
- The SPEF of each corner equals the sign-off run's extraction of route-2 apart from name escapes. Cut resistances
  are taken from the kit's technology LEF, because the platform's LEF gives via3 and via4 a tenth or less of them.
- The timing models are written from the func SDC without a driving cell on the clock ports, since
  ``write_timing_model`` would add that cell's delay to every arc. The tool sets the SDC's derates aside while it
  builds the model (a model written without them was identical), so the arcs carry neither the 5% OCV nor the SRAMs'
  10%. The chip's own derates on the model are the only ones. VDD and VSS appear as input pins without arcs, and
  ``scan_en`` has no arc because it is held at 0 in func.
- Both SRAM streams define the same bit cells, and the flow's merge keeps every shape of those twice. The geometry
  is that of the kit, since the check compares shapes as sets.
- The abstract's obstructions also cover li1, the wells and met5 between the straps. 321 of the 323 signal pins are
  touched by an obstruction of their own layer, where the pin's own via lands inside it. Pin access from the chip's
  router has not been tried.
- ``check_cells.tcl`` reads the macro names from the block's sign-off configuration, so it runs from a checkout of
  this repository, for example
  ``tclsh check_cells.tcl -list build/cells/approved.txt -config signoff/ces_top.toml ces_top.pg.v``.

Estimates
---------

The kit's SRAMs have only a typical Liberty view, which stands in at every corner with a 10% derate each way, and
their power is taken as 10 mW a macro. These figures rest on that and are estimates:

- the slack of every SRAM read, which has half a period after the falling edge (Constraints of the CES block, SRAM
  read timing),
- the static IR drop above and the power it was computed at, at 205.3 mW in all (route-10),
- any arc of the timing models that passes through an SRAM.

Sign-off
--------

Route-10 is not signed off. Its recording run (``signoff run signoff/ces_top.toml --record``, in a fresh clone at
e23ff70) passed 26 checks and failed three, each now in ``signoff/pending``:

- setup at ss: -0.0867 ns on 18 of 24,610 endpoints, from the reassembler's finish event to the playout's slot
  states and slot-gate enables. A chip team that uses route-10 as it stands meets 77.76 MHz at tt and ff (+1.44 and
  +1.92 ns) but not at the slow corner.
- port-register skew at ss: ``u_reassembler/jitter_write_data[163]``, a ``psn_in_data`` port register, arrives
  0.680 ns after the mean of 5.16 ns (limit 0.5); at tt and ff the skew is 0.440 and 0.289 ns. The budgets count
  from that mean, so at ss this register takes its input 0.18 ns later than the limit allows, which the neighbor's
  hold margin must cover.
- the load on ``dout0[18]`` of ``u_acr_state``: 32.44 fF at ss against the macro's 27.56.

The four-state reset check passes on every netlist of route-10. The figures that rest on the SRAMs' typical-only
view (above) are estimates, whatever the verdict.

Release 1.0 (route-8) is signed off, with SIGNOFF PASS from its release run at c0b3b19 (``runs/releases.rst``). It
strobes a frequency word for a packet that an enable's clear drops in the cycle after its last beat, and the present
RTL does not. For such a packet ``freq_word`` and ``freq_circuit`` may change without ``freq_valid``, so they are valid
only with ``freq_valid``.
