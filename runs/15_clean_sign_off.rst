Sign-off runs from a clean clone: route-6 and route-7
=====================================================

Both runs are ``make signoff`` in a fresh ``git clone`` of the repository with an empty ``build/``: the flow from
synthesis to GDS with the post-route ECO stage, then the whole ``signoff run signoff/ces_top.toml`` and
``make final-checks``. The machine had no other load, so the stages ran faster than in record 14 (synthesis to
placement 10 minutes, clock tree 2.5, global route 6.5, detailed route with antenna rounds 37).

route-6
-------

A clone of ce66f17 (RTL c9eb705; flow of record 14 with eleven threads pinned). Before its ECO stage began, the clone
was brought to da169a5, whose only change to the flow was the ECO stage's SRAM clock branches (below).

Up to global routing the run repeated record 14 to the last digit: 2,688 clones, the open clone pin joined, setup
+0.007 ns and 789 hold buffers after the tree, global routing without overflow (met1 30.68%, met2 26.69%, met3
20.76%, met4 7.27%). Detailed routing started from 66,136 violations (route-5: 65,660) and reached zero in its tenth
pass; four antenna rounds added 465, 40, 15 and 3 diodes, each followed by a detailed route back to zero, and
``check_antennas`` then found no net over the ratio.

``scripts/clock_arrivals.tcl`` on the global route's database (placement parasitics) found the packing pair's read
clocks 0.30 ns after their first capture flop at ss and 0.23 ns after at ff, and three jitter macros up to 0.008 ns
late at ff: ``sram_clocks.tcl`` had put both macros on one leaf-level net whose buffer stands among the capture flops
in the logic region, 1 to 2 mm south of the macro pins, and that net's own flops arrived 0.7 ns after the rest of the
tree. ``flow/scripts/sram_branches.tcl`` was written for it (``doc/floorplan.rst``, Clock tree) and, in this run,
applied in the ECO stage.

The ECO round (``make flow-route-eco``, then the first version of ``route_eco.tcl``):

.. code-block:: text

   route_eco before slow: setup -0.378 ns, TNS -7.73 ns, 68 endpoints; hold 0.383 ns; 234 slew, 22 capacitance
   route_eco before fast: setup 1.900 ns; hold 0.012 ns; 0 slew, 8 capacitance
   27 clock nets over 0.22 ns of slew at ss (a clkbuf_16 in series on each), 20 SRAM clock pins on branches
   repair_design -slew_margin 30 -cap_margin 20: 510 slew and 28 capacitance found, 380 resized, 85 buffers
   repair_timing: 29 hold buffers
   route_eco repaired slow: setup 0.011 ns (estimates)
   route_eco: 2805 nets changed, wires removed from 2331
   detailed route: 13,555 -> 66 violations, stuck at 66
   route_eco after slow: setup -0.366 ns, TNS -18.76 ns, 147 endpoints; 5 slew, 3 capacitance
   route_eco after fast: hold -0.026 ns, 3 endpoints

The sign-off run on the result ended ``SIGNOFF FAIL``: 22 checks passed; routing, drc and lvs failed; slack, clocks
and electrical were open on route-4's pending rows.

============  ==========================================================================================
Check         route-6
============  ==========================================================================================
slack         setup -0.636 ns at ss (func) on 592 of 24,294 endpoints, TNS -123.7 ns; hold -0.013 ns at
              ff on 1 endpoint
clocks        port-register skew 0.879 ns at ss and 0.536 ns at tt on one register
              (``g_jitter[0].u_hi/p1_rdata[18]``, limit 0.5); clock slew 242 ps at tt on 1 of 10,445 pins
electrical    slew 1.554 ns on 6 pins at ss (limit 1.5); capacitance on 3 SRAM ``dout`` pins, worst
              ``u_acr_state`` ``dout1[8]`` 53.9 fF (limit 27.56)
routing, drc  21 router markers and 2 shorts, all on ``u_pack_hi/net15915``
lvs           463 faults at the 2 KB macro's edge and one short, all on the same net
final-checks  ``g_jitter[1].u_hi`` ``clk1`` 0.007 ns after its first capture flop at ff; the rest passed
============  ==========================================================================================

Every other check passed, with static IR drop 0.57% (10.3 mV) at 202.4 mW and a mean clock arrival of 5.12 ns at ss.

Causes, each read from the run:

- The ECO round extracted both corners with the platform's single RC model, and the platform's technology LEF gives
  via3 and via4 a tenth of the kit's resistance; sign-off extracts ss with the kit's max rules and the kit's cut
  resistances. The round therefore read -0.366 ns where sign-off read -0.636 ns, and repaired against the wrong
  figures.
- ``repair_design`` in the round kept the placement stages' margins (30% slew, 20% capacitance), although every net it
  does not touch carries extracted wires there. It resized 380 cells and 2,805 nets lost their wires. One of them ran
  between two of route-5's wire repeaters on either side of the packing macro ``u_pack_lo`` (read data of
  ``u_pack_hi``, repeaters at 520, 1,568 um and 521, 1,136 um). The incremental global route guided it straight
  over the macro on met2 and met4, where the macro's obstructions cover met1 to met4, and the detailed router left
  66 markers on it. A global route of that net alone, with every other net in place, took the same path and reported
  congestion (GRT-0115), so the detour around the macro was full.
- The series clock buffers of the slew repair delayed their registers by one buffer; one of them clocks a port
  register, which then arrived 0.88 ns after the mean.
- The SRAM branches, built after routing, were estimated on placement parasitics; at ff one jitter macro came out
  7 ps late on the routed wires.

Changes for route-7 (commits 5cdca74 and de00f3e):

- The SRAM branches are built after the tree (``post_cts.tcl``), so the tree's own repair, global routing and
  detailed routing see them.
- The ECO round extracts each corner as sign-off does, through the hand-off's extraction script (kit cut
  resistances, max rules at ss, min at ff), repairs without margins, and ``make flow-final`` runs two rounds.
- A slow clock net's far half of loads moves to a copy of its driver placed at that half's centre, in parallel
  instead of in series.

route-7
-------

A clone of 5cdca74, brought to de00f3e (the ECO's clock-slew script only) while its detailed routing ran. The
branches went in after the tree (20 pins, 2 to 5 buffers each). Repair after the tree ended at setup +0.012 ns with
861 hold buffers; global routing ended without overflow (met1 30.76%, met2 26.80%, met3 20.81%, met4 7.24%), setup
+0.001 ns and 1 hold buffer. On the global route's database (placement parasitics) ``scripts/clock_arrivals.tcl``
passed at both corners, with the port registers' skew 0.14 to 0.30 ns at ss.

Detailed routing went from 67,427 violations to zero in its ninth pass, and five antenna rounds added 549, 113, 16, 11
and 11 diodes; one net stayed over the ratio when the flow's round limit was reached (the ECO rounds' antenna repair
cleared it). The stage took 44 minutes.

Its second ECO round stopped at once: the clock-slew copies of the first round had the names that the second round
gave its own (f3df2d5 adds the round to them), and ``make signoff`` was started again from there. The rounds:

.. code-block:: text

   round  before at ss                      clock nets split  repair                              nets rerouted  after at ss
   1      -0.742 ns, 210 endpoints, 370     49                16 resized and 9 buffers (slew),    1,099          -0.241 ns, 66 endpoints,
          slew, 21 capacitance                                39 upsized (setup), 4 hold buffers                 24 slew, 5 capacitance
   2      -0.241 ns, 66 endpoints,          3                 1 resized (slew), 17 upsized        155            -0.033 ns, 9 endpoints,
          24 slew, 5 capacitance                              (setup)                                            20 slew, 5 capacitance
   3      -0.033 ns, 9 endpoints,           1                 3 slow drivers upsized, 6 upsized   56             +0.006 ns, 0 endpoints,
          20 slew, 5 capacitance                              (setup)                                            2 slew, 5 capacitance

Every round's detailed routing and antenna rounds ended with zero violations and no net over the ratio, and hold
stayed met at both corners (ff +0.051 ns after each round). The extraction now matches sign-off: route-7 after two
rounds read -0.033 ns on 9 endpoints in the flow and -0.033 ns on 9 endpoints in sign-off.

route-7 is ``make signoff`` to the end: two ECO rounds, finish, the whole sign-off run and the own checks.
Its sign-off run ended ``SIGNOFF OPEN``: 25 checks passed, and slack, clocks, electrical and record failed only on
rows of the pending list (route-4's). Setup at ss was -0.033 ns on 9 endpoints, hold +0.045 ns at ff, clock slew
131 ps at tt (the 0.22 ns split threshold at ss held every clock pin under 150 ps), port-register skew 0.516 ns on 10
of 550 port registers, 20 slew misses at ss (worst 1.58 ns against 1.5) and 5 SRAM ``dout`` pins over their
capacitance limit. Routing, DRC and LVS passed with no marker.

``make final-checks`` passed everything but the planted fault of the SRAM clock check: with the branches, one SRAM
clock pin behind four extra buffers still arrived 0.34 ns ahead of its first capture flop, so the fault run passed and
the target failed, as it should. The fault now uses twelve buffers (68c56ac) and is caught (0.82 ns late). Every
SRAM clock pin passed at ss and ff in both modes.

route-7e
--------

The 20 slew misses that round 2 left were on pins whose drivers ``repair_design`` did not change: 16 on one net, a
``buf_2`` driving read data across a macro row to a flop with fourteen antenna diodes on the way; the port buffers of
two ``ts_out_data`` bits; and the flop that writes bit 19 of two jitter macros. ``flow/scripts/eco_slow_drivers.tcl`` gives each
such driver the next listed drive strength of its function (4ae60a3), and ``make flow-final`` runs a third round.
route-7e is route-7's database after round 2 (variant ``r7e3``) taken through that third round by ``make flow-final``
(4ae60a3), then ``signoff run signoff/ces_top.toml -D variant=r7e3`` and ``make final-checks``.
Round 3 (above) upsized the ``ts_out_data[0]`` and ``[5]`` port buffers and the ``buf_2`` on the read-data net, and
ended without routing violations. The sign-off run ended ``SIGNOFF FAIL``: 25 checks passed; slack failed only because
route-4's pending row for it had nothing left under it (the row is removed); clocks, electrical and record were open.

============  ==========================================================================================
Check         route-7e
============  ==========================================================================================
slack         setup +0.006 ns at ss (func), +7.05 ns in shift; hold +0.297 ns at ss, +0.047 ns at ff
clocks        port-register skew 0.516 ns at ss on 8 of 550 port registers, the read-data capture flops of
              ``g_jitter[0].u_hi`` at 5.65 ns against a mean of 5.134 ns; clock slew 131 ps at tt
electrical    slew 1.58 ns at ss on ``din0[19]`` of ``g_jitter[0].u_hi`` and ``g_jitter[1].u_hi``, both driven by
              one ``sdfxtp_4``, the largest listed size; capacitance on 5 ``dout`` pins of the two 1 KB
              macros, worst ``u_acr_state`` ``dout1[11]`` 82.97 fF at ss (limit 27.56), each with its first
              load 102 to 113 um away
routing, drc  no router marker, DRC clean
lvs           clean
ir            0.56% on VDD (10.1 mV), 0.57% on VSS (10.3 mV) at 202.6 mW
final-checks  all passed (68c56ac's checks): cell list (632,017 instances), scan flush through the eight
              chains and its planted break, four-state reset check, SRAM clock arrivals at ss and ff in both
              modes and the planted fault, starting utilization 44.82% and its bad case
============  ==========================================================================================

``make handoff FLOW_VARIANT=r7e3`` wrote every view from this database and loaded each in its tool.

The same database, copied into the main checkout, was signed off twice more at 45d8c77, beside each other (7 cores
each), with route-7e's pending list and the locked limits compared:

.. code-block:: text

   signoff run signoff/ces_top.toml -D variant=r7e3
   SIGNOFF OPEN ces_top (not signed off): 27 passed; open: clocks, electrical, record
   signoff run signoff/ces_top.toml -D variant=r7e3 --release
   SIGNOFF FAIL ces_top (not signed off): 26 passed; failed: routing, clocks, electrical, record

In the release run clocks, electrical and record fail because nothing may stay open there, and routing's rules item
ended in an error: the router's check of one tile was killed (exit -9) while the other run ran beside it. The
ordinary run passed routing on the same database. The release run was not repeated alone.

What stays open, with its cause as far as it was read:

- The ``dout`` pins: each net runs from the macro's edge to a first load about 110 um away in the channels beside
  the 1 KB macros, and ``repair_design`` in the ECO rounds did not put a buffer nearer the pin. Not tried: a buffer
  placed beside each such pin by script before legalization.
- ``din0[19]``: one ``sdfxtp_4`` drives the bit to two jitter macros across the north rows; a buffer ahead of the
  macro pins would be needed. Not tried.
- Port-register skew: the eight capture flops of ``g_jitter[0].u_hi`` sit at the far end of their leaf net. Not
  tried: splitting that net as the clock-slew step does, for port registers later than the mean by more than the
  limit.
