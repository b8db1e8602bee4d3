ECO buffers and port-register leaves: route-7e4 and route-8
===========================================================

route-7e (record 15) ended ``SIGNOFF OPEN`` on three items: 5 ``dout`` pins of the 1 KB macros over their 27.56 fF
limit at ss, 1.58 ns of slew at ss on ``din0[19]`` of two jitter macros, and port-register skew 0.516 ns at ss. This
record gives their causes as read on route-7e's database, the ECO steps written for them, a trial of those steps on
a copy of route-7e (route-7e4), and the whole run of the committed flow from a clean clone (route-8).

Causes, read on route-7e
------------------------

Read with OpenSTA on ``6_final.odb`` and sign-off's ss parasitics (``report_net``, the clock path walked up from the
register):

- ``din0[19]`` of ``g_jitter[0].u_hi`` and ``g_jitter[1].u_hi``: one net, ``jitter_write_data[51]``, driven by
  ``u_reassembler/jitter_write_data[179]`` (``sdfxtp_4``, the largest listed size) at (1648, 2088) um, runs 450 um
  west and 364 um east to the two macro pins, with 37 antenna diodes, a ``buf_4`` and a scan input on it: 215 fF of
  wire and 270 fF in all. The ECO rounds' ``repair_design`` left it, and the slow-driver step found no larger size.
- The five ``dout`` pins: each pin on the macro edge has one load, a buffer that ``repair_design`` had placed along
  the wire 95 to 104 um away (``wire16058``, ``wire18027``, ``wire16007``, ``wire16006``) or a ``nand2_1``; 26 to
  28 fF of wire, and 80 fF on ``u_acr_state`` ``dout1[11]``, whose route detours. ``repair_design`` does not buffer a
  macro's output pin in these rounds.
- Port-register skew: the flow's set of port registers (the endpoints of paths from the inputs and the startpoints
  of paths to the outputs, as ``scripts/clock_arrivals.tcl`` finds them, 551 on ``clk_core``) has a mean of 5.732 ns
  at ss with the 5% derate; sign-off's mean is 5.134 ns without it (5.39 ns with it), so sign-off's 0.5 ns limit
  stands about 0.18 ns above the flow's mean. The eight registers over the limit were the last flop of scan chain 6,
  ``g_jitter[0].u_hi/p1_rdata[18]`` (on ``clkbuf_leaf_111``, whose input is 500 um from its driver
  ``clkbuf_6_30_0``, a ``clkbuf_16`` with four nearer loads), and seven packetizer registers on leaves of
  ``clkbuf_6_1_0`` (seven loads over 611 um) and ``clkbuf_6_6_0``. The clock port is at the south-west corner, the
  tree's root near the centre, so these leaves sit at the far ends of the longest branches.

The ECO steps
-------------

Both are in every round of ``flow/scripts/route_eco.tcl`` (``doc/floorplan.rst``, Routing):

- ``eco_slow_drivers.tcl``, after the upsizing: a pin over its slew or capacitance limit at either corner, whose
  driver is a macro or has no larger listed size, gets a buffer. A load pin moves to a ``buf_8`` placed at its driver,
  which then drives the far wire; a driver pin (a macro's ``dout``) hands all its loads to a ``buf_4`` placed 6 um
  outside the macro edge beside the pin.
- ``eco_port_skew.tcl``, after the clock-slew split: the leaves that clock port registers more than 0.15 ns after the
  flow's mean at ss are grouped by the net that feeds them, and each group moves to a copy of that net's driver, with
  the same inputs, placed halfway between the driver and the group. It runs in every round but the last
  (``flow.mk``, ``ECO_PORT_SKEW``), for the reason found in route-7e4 below.

route-7e4
---------

A copy of route-7e's results (variant ``r7e3`` copied to ``r7e4``, the ``6_*`` files left out), then
``make flow-route-eco ECO_ROUND=4`` and ``ECO_ROUND=5`` with four threads, then fill and finish. The scripts were
those of 5c1a77f but for two points: neither round had the last-round rule, and round 4's port-skew step took late
registers at 0.45 ns over the flow's mean (the gap between the two means was not yet known) and found none; round 5
ran with 0.15 ns.

.. code-block:: text

   round 4 before slow: setup 0.006 ns; 2 slew, 5 capacitance
   eco_slow_drivers: 7 buffers (2 buf_8 beside the sdfxtp_4 for the two din0[19] pins, 5 buf_4 at the dout pins)
   round 4 repaired slow: setup 0.006 ns; 0 slew, 0 capacitance
   route_eco: 252 nets changed, wires removed from 181; 0 routing violations, antennas 0 after one round of 11 diodes
   round 4 after slow: setup 0.006 ns, hold 0.297 ns; 0 slew, 0 capacitance; after fast: hold 0.051 ns
   round 5: 10 late leaves in 3 groups, 3 copies (6 of 8 loads of clkbuf_6_6_0, 3 of 7 of clkbuf_6_1_0, 1 of 5 of
            clkbuf_6_30_0); 2 hold buffers
   round 5 after slow: setup -0.001 ns on 1 endpoint; hold 0.297 ns at ss, 0.049 ns at ff; 0 slew, 0 capacitance

``signoff run signoff/ces_top.toml -D variant=r7e4 --only parasitics,slack,clocks,electrical`` (at 5c1a77f, so with
route-7e's pending rows) ended ``SIGNOFF FAIL``: electrical and clocks failed only because their pending rows had
nothing left under them (no slew, capacitance or fanout miss at any corner; port-register skew 0.467 ns at ss,
0.275 ns at tt, 0.195 ns at ff, now led by ``u_packetizer/current_sequence[10]`` at 5.604 ns against a mean of
5.137 ns), and slack failed on setup -0.001 ns at ss on one endpoint (``u_segmenter/in_circuit[1]`` to
``u_segmenter/g_circuit[5].position_q[3]``), which round 5's clock copies had moved. Hence the rule that the last
round makes no clock change: only a later round can repair what the routing of a clock change shows.

While it ran, ``make flow-final FLOW_VARIANT=r7e4`` began synthesis, floorplan and placement again, and a direct
``finish`` began the tree, global and detailed routing again, because the copied results were older than files of
the checkout; both were stopped before they wrote the routed database, and fill and finish ran as the flow's own
steps (``do-5_3_fillcell`` to ``do-gds-merged``). ``scripts/restamp.py`` (``flow.mk``, Results by content) was
written for it.

route-8
-------

``make flow-route`` in a fresh ``git clone`` of 829f082 with an empty ``build/`` and eleven threads; before its ECO
stage the clone was brought to 5c1a77f, whose changes to the flow were the two ECO steps above and the last-round
rule. ``make signoff`` then ran the ECO rounds, fill and finish. Up to detailed routing the run repeated route-7: the
first ECO round read the same figures before its changes (setup -0.742 ns at ss on 210 endpoints, 370 slew and 21
capacitance misses). The first ``make signoff`` began its sign-off run while the clone was brought to 7c493dd (the
pending list without the electrical and clocks rows); that run was stopped after four checks and ``make signoff``
started again at 7c493dd, where the flow had nothing left to do.

.. code-block:: text

   round 1: 49 clock nets split; 3 copies for 8 late leaves (clkbuf_6_6_0, clkbuf_6_1_0, clkbuf_6_30_0);
            repair_design 16 resized, 9 buffers; 3 drivers upsized; 7 buffers where no larger driver serves;
            repair_timing 3 buffers, 40 resized, 6 hold buffers; 1,267 nets changed; 72 diodes in two rounds
   round 1 after slow: setup -0.291 ns, 75 endpoints; 18 slew, 1 capacitance; after fast: hold 0.039 ns
   round 2: 4 clock nets split; 1 copy for 2 late leaves (clkbuf_6_4_0); 2 drivers upsized; 2 buffers, 19 resized,
            3 hold buffers; 202 nets changed
   round 2 after slow: setup -0.079 ns, 17 endpoints; 0 slew, 0 capacitance; after fast: hold 0.050 ns
   round 3 (last, no clock leaf moved): 2 clock nets split; 6 resized, 2 hold buffers; 70 nets changed
   round 3 after slow: setup +0.002 ns, hold 0.297 ns; 0 slew, 0 capacitance; after fast: hold 0.055 ns
   each round: 0 routing violations, no net over the antenna ratio

Sign-off of route-8
-------------------

``make signoff`` in the clone at 7c493dd: the flow had nothing left to do, the whole ``signoff run`` ended
``SIGNOFF OPEN`` with 28 checks passed and only ``record`` open (no ``runs/signoff.csv`` yet; ``lock`` not applicable,
since the clone has no copy of the locked files beside it), and ``make final-checks`` passed.

============  ==========================================================================================
Check         route-8
============  ==========================================================================================
slack         setup +0.0017 ns at ss (func; ``u_playout/stage_mark_slot[0]`` to a clock-gate clone's
              enable), +1.465 ns at tt, +1.931 ns at ff; hold +0.297 ns at ss, +0.055 ns at ff; shift
              mode setup +7.05 ns at ss
clocks        port-register skew 0.441 ns at ss (``u_packetizer/tail_keep[5]`` at 5.572 ns, mean 5.131 ns),
              0.265 ns at tt, 0.189 ns at ff; clock slew 131 ps at tt on 10,445 pins
electrical    no slew, capacitance or fanout miss at any corner in either mode; worst slew 1.463 ns at ss
              (``u_pack_hi`` ``addr0[2]``, limit 1.5), worst capacitance 26.99 fF at ss
              (``u_acr_state`` ``dout0[7]``, limit 27.56)
ir, power     0.56% on VDD (10.1 mV), 0.57% on VSS (10.3 mV), at 202.7 mW on the workload at tt
routing, drc  0 router violations, 0 DRC markers (236 KLayout rules), no net over the antenna ratio
lvs           632,005 instances, 71,917 nets and 325 ports compared, no fault
final-checks  632,005 instances on the list; scan flush through all eight chains (1,479 or 1,480 flops on
              ``clk_core``, 86 on ``pclk``) with its planted break caught; SRAM clock pins ahead of their
              first capture flop at ss and ff in both modes, with the planted fault caught; utilization 44.82%
============  ==========================================================================================

``make handoff`` then built every view from route-8 in the same clone and loaded each in its tool.

Results by content
------------------

``scripts/restamp.py`` was tried on a copy of the clone and its build at 4969007: after a record of the results, every
committed file of the copy was dated now (as a checkout laid anew is) and ``make flow-final`` ran only the two steps
that always run (``core_size.tcl``, which rewrote nothing, and the placed-design check); no stage of the flow ran
again and ``6_final.odb`` stayed byte for byte the same. With one line appended to ``flow/scripts/padding.tcl`` the
restore step said that the inputs had changed and dated nothing.

Recording run and release run
-----------------------------

Both ran in the working checkout, beside the locked limits, on a copy of route-8's results (variant ``r8``: the
clone's ``results``, ``logs`` and ``reports`` folders), with ten cores and nothing else running but ``make
handoff`` in the clone during the first:

- ``signoff run signoff/ces_top.toml -D variant=r8 --record`` at 8f4782e (empty pending list): SIGNOFF PASS, 29
  checks passed, lock compared; record not compared, since the run wrote its 16 figures to ``runs/signoff.csv``. A
  first try with ``--release --record`` together stopped at once: sign-off takes the record from a run of its own.
- ``signoff run signoff/ces_top.toml -D variant=r8 --release`` at c0b3b19, which commits that file: SIGNOFF PASS,
  30 checks passed (record 18 of 18 items within 2%), frozen, rebuilt, levels and faults not applicable. Its DRC
  check took 2,200 s, the longest.
- ``make signoff`` in route-8's clone brought to c0b3b19: the flow had nothing to do (the restore step found the
  inputs changed since its record, so the makefiles decided by dates, and every result was newer than its inputs);
  the sign-off run ended SIGNOFF PASS with 29 checks passed (lock not applicable in the clone; record 18 of 18
  items within 2%), and ``make final-checks`` passed.
