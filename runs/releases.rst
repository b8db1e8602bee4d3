Releases
========

Release 1.0
-----------

Release 1.0 is commit c0b3b19, the layout of route-8 (RTL c9eb705, RTL freeze, CIRCUITS = 24), with the hand-off
views built by ``make handoff`` (record 16).

Route-8 was built by ``make flow-route`` in a fresh clone of 829f082, and then by ``make signoff`` in the same clone
at 5c1a77f and 7c493dd, whose changes to the flow were only in the post-route ECO stage, which had not yet run
(three rounds, then fill and finish). We ran these sign-off runs on it:

- ``make signoff`` at 7c493dd: SIGNOFF OPEN with only ``record`` open (no ``runs/signoff.csv`` yet), 28 checks
  passed, and every own check of the final layout passed.
- ``signoff run signoff/ces_top.toml -D variant=r8 --record`` at 8f4782e, with the locked limits compared, on a copy
  of route-8's results: SIGNOFF PASS, 29 checks passed. Frozen, rebuilt, levels and faults were not applicable, and
  record was not compared, since that run wrote ``runs/signoff.csv`` (committed in c0b3b19).
- ``signoff run signoff/ces_top.toml -D variant=r8 --release`` at c0b3b19, on the same copy with the locked limits
  compared: SIGNOFF PASS, 30 checks passed (record among them, within 2% of ``runs/signoff.csv``).
- ``make signoff`` again in the same clone at c0b3b19 (the flow had nothing to do, so only the sign-off run and the
  own checks ran): SIGNOFF PASS, 29 checks passed (lock not applicable, since the clone had no copy of the locked
  files beside it), and every own check of the final layout passed.

The commits after c0b3b19 up to 9129196 changed only documentation and ``scripts/restamp.py``'s listing of its
inputs outside a git checkout.

Route-9
-------

Route-9 (RTL 43f23ea, the four defects mended and ECO 1 in ``rtl/``) is not a release: its recording run ended
SIGNOFF FAIL on one scan net's slew and load, and the four-state reset check of its netlist fails, both listed in
``signoff/pending`` (record 18). Its hand-off views were built by ``make handoff`` in the clone that made it.

Route-10
--------

Route-10 (RTL 2cfa0cb, route-9's RTL with the bank resets) is not a release: its recording run ended SIGNOFF FAIL on
setup at ss (-0.0867 ns on 18 endpoints), port-register skew at ss on one register (0.680 ns) and the load of one
SRAM output (32.44 fF against 27.56), all three listed in ``signoff/pending`` (record 19). With the list in force the
three checks read open. Its hand-off views were built by ``make handoff`` in the clone that made it.

Known weaknesses
----------------

Found by tests, proofs or reasoning and left as they are:

- The segmenter and reassembler mutant proofs rest on two rules of the register bank read from the RTL, not proved.
- The reset runs pass at the stated minimum lengths but also at somewhat shorter ones, since the simulation has no
  metastability.
- Icarus cannot read a variable index on an outer packed dimension, which four RTL files use, so the four-state check
  of the RTL simulates Yosys's elaboration of those modules and says so on every run.
- The SDC sets no clock-path slew limit, so no clock-slew script of our own is written. ``signoff`` measures clock
  slew against its own limit.
- The gated banks' tree (``clk_core_port_tree``, gates among its sinks) reaches its registers about 1.1 ns before the
  free registers' tree at ss (route-6: 4.49 against 5.65 ns on the worst path), and the tree builder does not
  balance the two. The repair stages absorb it on the paths between them.
- The tree builder has left the clock pin of the same clone gate unconnected on every run so far (cts-6d to
  route-7). ``post_cts.tcl`` joins it to the nearest gate's clock net.
- The routed databases fail the placement check with padding (on route-4, two tie cells whose one-site padding is
  short). The ECO rounds then check placement without padding, which passes, and routing and DRC pass.
- The setup margin at sign-off is thin or negative: +0.0017 ns at ss on route-8, +0.0043 ns on route-9, -0.0867 ns on
  route-10. A change anywhere upstream of the ECO stage can reopen it, and the ECO rounds then have to close it. On
  route-10 each round's routed result fell 0.13 to 0.44 ns short of what its repair read, for a reason not found.
- ``repair_antennas`` stops on signal 11 in ``RepairAntennas::setDiodeLoc`` after the cleanup and after the drivers
  step (route-9 and route-10). Those two steps leave antennas to ``flow/scripts/route_antennas.tcl``, which puts one
  diode beside each pin over the ratio; it has no ratio margin of its own and took two rounds for one net.
- No step after round 2 moves clock leaves for port-register skew, so a port register that is late after the later
  rounds (route-10: one at 0.680 ns at ss) shows only at sign-off.
- ``scan_en`` is held at 0 in sign-off's func mode and timed in shift. Left free in func, its paths make every scan
  flop a port register, and the 0.5 ns port-skew limit would then bind the whole tree (1.217 ns at ss on the first
  route-9 run).
- The ECO rounds' port-skew step finds port registers as ``scripts/clock_arrivals.tcl`` does, and its mean at ss was
  about 0.33 ns above sign-off's on route-7e, so its 0.15 ns margin stands for sign-off's 0.5 ns limit only as
  measured there (``flow/scripts/eco_port_skew.tcl``).
- The clock tree changes of the ECO rounds (clock-slew splits, port-skew copies) are judged by the rounds' own
  extraction and by sign-off, not by a separate tree report of our own.
- ``scripts/restamp.py`` counts ``flow/config.mk`` as an input of synthesis, although it holds the settings of every
  stage, so a change of any setting there redoes the flow from synthesis.
- The bench case of the disabled packet (``+test=clear_packet``) cannot place the clear within edges 0 to 8 of the
  dropped packet's own update, because the circuit must be enabled at the packet's header and a disable and an
  enable take more than 20 cycles. Those clear positions are covered only for a packet that arrives while the circuit
  is disabled. Without the ``CLEAR_PROBE`` define (as sign-off builds the bench) the case places the clear with a
  fixed lead of 11 cycles measured on the RTL.
- The ACR WINDOW case (``+test=acr``) meets an update only with writes that raise WINDOW from 0 to 1; the writes that
  lower it come well ahead of the header. Its offsets (the window test in the fifth cycle after the header, the
  reference advance in the eighth) were measured on the RTL, not derived from the specification.
- The reference model takes a re-centre before a turn that meets it, one of the two legal orders. The two meeting
  cases of ``+test=playout`` therefore run on a circuit that the model does not judge, and check the answers against
  their own two expected orders.
- The bench's reset monitor checks ``psn_out_valid`` and ``freq_valid`` low only from the sixth ``clk_core`` cycle
  after the one in which ``rst_n`` falls, later than the fourth edge that the interface note gives. ``psn_in_ready``
  is checked from its third edge, by the case of ``+test=reset_core``.
- The ECO stage of record 17 (``eco.mk``, ``eco/``, run at f31ddb8) repairs antennas after detailed routing, one
  detailed pass for each repair, and each pass moves neighbouring nets (eco1-a: 572 nets rerouted against the 530
  derived from the plan; eco1-o: 354). Blocking the free adjacent track beside the old layout's paths still left
  eco1-o at -0.0122 ns at ss: coupling from tracks further out, from other layers and on the clock nets is not held.
- ``make`` deletes a target whose recipe is stopped, so stopping a flow stage by hand loses its database, and the next
  run does the stage again.
