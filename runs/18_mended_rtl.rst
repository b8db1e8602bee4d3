Four RTL defects, scan_en timing and SRAM pin slew: route-9
============================================================

The RTL as delivered was release 1.0's with ECO 1 (``eco/ces_acr.patch``), folded into ``rtl/`` at e6ec720. Four
defects were found in it, and two checks were eased: sign-off held the SRAM address and mask pins to 1.5 ns of slew,
and ``scan_en`` was timed in no mode. All six go into one new layout from the mended RTL (route-9), since every
change touches the netlist, the constraints or the flow. The ECO stage of record 17 no longer runs in ``make`` or CI;
it runs at f31ddb8.

The defects and their cases
---------------------------

Each case was added to an existing bench run, since the sign-off list holds its 12 runs. ``make bench-before``
builds the bench against e6ec720's ``rtl/`` and requires the three runs below to fail with the cases' messages and
the other ten to pass; on the mended RTL all thirteen pass (``make bench``).

.. code-block:: text

   ERROR (playout, cycle 28068): played turn and window end of a packet that meets its turn begin: seen turns 500
     501 502 503 idle 504, RX_ACCEPTED +6 RX_DROPPED +0
   ERROR (playout, cycle 28726): lost turn that meets a re-centre: seen turns 900 901 902, then 0xa5 0x80 0xb8 (byte
     0 of 1900 is 0x80), RX_ACCEPTED +5 RX_DROPPED +1
   ERROR (acr, cycle 17022): packet 4010 (WINDOW 0 well ahead): word 0x100000d9 fits no WINDOW
   ERROR (reset_core, cycle 11917): psn_in_ready after rst_n fell 1.29 ns after an edge: 1 1 1 1 0 0 0 0 0 0 0 0

- Playout fill. The turn update counted a finish presented in the request's cycle 0 but not one presented in the
  update cycle, although the playing slot's test counted that one. A turn that played its packet could then record a
  fill of 0, and depth adaptation paused the next turn. The fill now counts a slot of the circuit that finishes in
  the update cycle, which also reaches the skip decision and the start of a waiting circuit.
- Lost turn against a re-centre. A re-centre of the circuit in the update cycle dropped the turn update, and the loss
  with it, while the answer was already formed from the old state. The loss now counts: the turn comes first, then
  the re-centre (specification, Egress pipeline).
- ACR WINDOW. The window test read WINDOW at stage 3 and the reference correction read it again at stage 6, so a
  write in between made one update use two values. WINDOW is now taken at stage 3 with KP and KI.
- ``psn_in_ready``. It was ``core_ready``, which a register of the register bank drives, and which falls one edge
  after the reassembler's own reset stage. It is now also gated by that reset, so it is low from the third
  ``clk_core`` edge after ``rst_n`` falls. No other port signals acceptance from ``core_ready``. The segmenter also
  takes timeslot bytes only with ``core_ready``, but the bus has no acceptance signal, and the segmenter's reset
  clears its input register at the same edge.

On the mended RTL with the new cases, ``signoff run --only lock,design,bench,mutants,coverage`` passed: lines 99.1%
and branches 97.9%, mutants 28 of 30 and 18 of 20 caught. The four survivors are those that the SBY proofs answer
(``make formal``, all proofs passing and every weakened input failing). The four-state reset check passed too.

Constraints and flow
--------------------

SRAM inputs. The run-time view dropped the kit's 0.04 ns limit on addr0, wmask0 and addr1, and OpenSTA applies no
library default to a pin, so those pins and every other SRAM input fell to the SDC's 1.5 ns (route-8: 1.463 ns at
ss on ``u_pack_hi`` ``addr0[2]``). A four-line OpenSTA case with 1.0 ns at the pins reported no violation with that
view and 19 with the new one. ``scripts/sram_views.tcl`` now writes max_transition 0.5 ns, the view's
default_max_transition, on each of the nine inputs, and ``signoff/ces_top.toml`` names the same view under
``[[macro]]``, so repair and sign-off hold the same limit. The ``[[timing.macro_pin]]`` entry is gone.

scan_en. The func SDC held it at 0 and the shift SDC at 1, so its budget timed nothing. We first left it free in
func, with the flow holding it at 0 only until the scan enable tree is built after the clock tree
(``CES_HOLD_SCAN_EN``). The first run (cts-8) stopped in post-tree repair at -14.49 ns: the budget was against
``clk_core`` alone, and the pclk chain's SE pins made a path across the two clocks with no common period. The SDC now
gives ``scan_en`` the budget of each chain's clock and declares the two cross pairs false. On cts-8's tree, with
``scan_en`` free and placement parasitics, the tree was the cause of the rest:

.. code-block:: text

   tree                                                        worst slack at ss   failing SE/SCE pins
   binary, buf_8 at cluster centres, buf_8 repeaters 800 um    -2.166 (gate SCE)   5,571 (with the pclk pairs)
   groups of 4 on clkbuf_16 at centres, repeaters 1,000 um     -1.610              3,022
   same, at the member nearest the root, root clkbuf_16, 800   -0.019              10
   same, repeaters 600 um                                      -0.228              34

The committed tree is the third line. The rest is left to the post-tree repair.

The first route-9 run (``make signoff`` in a fresh clone of 44c227b) routed cleanly but stopped in the third post-route
ECO round. With ``scan_en`` free in func its paths end at every scan flop, so the rounds' port-skew step took 13,209
``clk_core`` registers as port registers, found 4,198 of them late and moved 73 clock leaves in round 1 and 27 in
round 2 (route-8: 3). Each move shifted launch and capture of many paths, and the rounds did not converge:

.. code-block:: text

   round 1 before slow: setup -0.311 ns, 141 endpoints; 675 slew, 27 capacitance
   round 1 after slow:  setup -0.159 ns, 23 endpoints;  after fast: hold -0.059 ns, 22 endpoints; 46 routing violations
   round 2 after slow:  setup -0.432 ns, 77 endpoints;  after fast: hold -0.036 ns, 8 endpoints;  64 routing violations
   round 3: [ERROR RSZ-0074] Failed to build tree from global routes for pin
            'u_reassembler/circuit_select\[17\]$_SDFFCE_PN0P_/Q' ... found route to 1 pins, expected 7

``signoff run --only clocks`` on the database after round 2 showed that sign-off counts those registers too:

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/clk_core: 1.2167 ns (at most 0.5), g_jitter[1].u_lo/p1_rdata[17]$_DFFE_PP_/CLK
        at 6.3, mean 5.084; 279 of 10362 port registers over
   fail port_skew/func/tt_025C_1v80/clk_core: 0.71331 ns (at most 0.5), ... 59 of 10362 port registers over

Holding every scan flop within 0.5 ns of the mean would mean balancing the whole tree, whose gated banks arrive
about 1.1 ns before the free registers at ss. The tester changes ``scan_en`` between shift and capture at the shift
rate, so we time it there instead. The shift SDC leaves it free against 40% of the 50 ns period for each chain's
clock, the limit for ports in shift, where the port-skew limit is 3% of the period (1.5 ns). Sign-off's func mode
sets ``CES_HOLD_SCAN_EN`` (``[[mode]] vars`` in ``signoff/ces_top.toml``), so func holds ``scan_en`` at 0 as in
release 1.0, and so does the hand-off's func SDC. The flow still times ``scan_en`` in func against half the
``clk_core`` period after the tree, which is the stricter bound. The port-skew step of the rounds leaves ``scan_en``
out of the port inputs, and a setup repair that stops on RSZ-0074 is repeated without rebuffering.

The second route-9 run repeated the first up to detailed routing in the same clone (the route stage from the global
route again), brought to e659d83. Of the inputs that the stages up to routing read, the commits from 44c227b to e659d83 change only
``sdc/scan_ports.sdc``, whose func pairs through ``scan_en`` are now set only while ``scan_en`` is free: before the
tree it is held at 0 and they matched no path, and from the tree on they stand as before. The ECO rounds then ran
at e659d83, and the marker cleanup, fill and finish (below) at 2eb782d, whose further changes are the cleanup step
and the restamp fix. An early sign-off run on the tree's database (``signoff run --early 4_cts.odb``)
first refused the shift mode's false pairs through ``scan_en`` as unbounded crossings, and a 50 ns bound in their place
as over the 12.86 ns max-delay limit. In shift both clocks run at 50 ns, so those paths are now timed as they stand,
and the func pairs are set only while ``scan_en`` is free (the flow after the tree); the early run then passed.

Rounds, cleanup and the last misses
-----------------------------------

With ``scan_en`` out of the port-skew step, round 1 took 552 ``clk_core`` port registers and moved 4 clock leaves
(route-8: 3). The rounds then converged on timing but left router markers, which the first run's rounds had too:

.. code-block:: text

   round 1 after slow: setup -0.187 ns, 25 endpoints; after fast: hold -0.049 ns, 4 endpoints; 1,057 nets changed; 42 markers
   round 2 after slow: setup -0.020 ns, 4 endpoints;  after fast: hold +0.043 ns; 178 nets changed
   round 3 after slow: setup +0.004 ns; hold +0.307 ns at ss, +0.052 ns at ff; 24 nets changed; 113 markers

The markers lay on three nets that cross the ``g_jitter[1].u_hi`` and ``g_jitter[0].u_hi`` macros from the south band
to the north strip (shorts and spacing against the macro's obstructions and the straps), and round 2's ten passes had
stalled on them from the third. The rounds' incremental global route allows congestion, so such a net can be guided
through a macro. ``flow/scripts/route_cleanup.tcl`` now runs after the last round: every signal net named in its
markers loses its wires and its diodes (5 nets, 14 diodes) and is routed again, then detailed passes and antenna
rounds follow. It ended with no marker and no antenna violation. In the same clone it ran by its make target, and
fill and finish by the flow's, after the make run had been stopped (below).

The cleanup left one net longer than before: the hold delay cell ``hold19818`` (dlygate4sd3_1) drives the scan input
of ``u_reassembler/line_data[3][52]`` in the north strip from south of the macro, now around it. Sign-off read 2.85 ns
of slew at ss (limit 1.5) and 190.6 fF (limit 100.7). A drivers step after the cleanup (extraction, then the rounds'
drivers step) buffered it with a buf_4 and two buf_8 and routed it cleanly, but ``repair_antennas`` then stopped on
signal 11 in ``RepairAntennas::setDiodeLoc`` in the same session, so the step was dropped and the miss is listed in
``signoff/pending``. Untried: the antenna repair in a process of its own, or hold repair that places a delay cell
beside its load.

Sign-off also read a hold miss in shift that the SDC had made: with both clocks at 50 ns, the ``pclk`` budget of
``scan_en`` counts from ``pclk``'s mean arrival (1.5 ns at ss), about 3.5 ns before ``clk_core``'s, and every
``clk_core`` chain failed hold from it (-1.581 ns at ss on 11,962 endpoints). The cross pairs now keep their setup
check but have no hold check in shift.

The four-state reset check of the final netlist (``make final-checks``) fails: ``psn_out_valid``, ``psn_out_last`` and
``psn_out_keep`` are unknown from ``clk_core`` cycle 717. It fails the same way on the synthesized netlist, and passes
on the RTL and on the synthesized netlist of the delivered RTL. With ``ces_acr.sv`` or ``ces_playout.sv`` taken back
to the delivered file the synthesized netlist passes, and with ``ces_reassembler.sv`` taken back it still fails, so
the unknown follows the mapping rather than one mend. Sign-off's two-state gate simulation, from random starts and
from all ones, passes on both netlists. Its source was not found and it is listed in ``signoff/pending``.

A restamp fault also showed here: files of ``build/cells`` and ``build/flow/sram`` took the stage of the file before
them in date order, which after the first run's leftover round logs was the route stage, so a restore dated them at
the epoch and synthesis ran again. The synthesized database and the first three floorplan databases that it wrote
(``1_synth.odb``, ``2_1`` to ``2_3``) equalled byte for byte those of a CI run in another clone at fb61d2f, whose
inputs to those stages are the same, so the run was stopped and the results were dated again in stage order by
hand. ``scripts/restamp.py`` now puts those two folders in the synthesis stage.

Sign-off of route-9
-------------------

``signoff run signoff/ces_top.toml -D variant=base --record`` in the clone at 7c0002f, with the locked limits
compared. The pending list (2f4be49) was written during the run, and the verdict did not take it in:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst ANTENNA_14818/DIODE 2.85 ns (at most 1.5),
              u_reassembler/line_data[3][52]$_DFF_P_/SCD 2.85 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold19818/X 190.6 fF (at most 100.7)
         (the same in shift, and at tt 1.781 ns and 182.7 fF; ff passes)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 2249 s
   SIGNOFF FAIL ces_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels,
         faults, record

==================================  ==================  ==================
Figure                              route-8 (1.0)       route-9
==================================  ==================  ==================
cells at synthesis                  60,098              60,251
setup at ss (func)                  +0.0017 ns          +0.0043 ns
hold at ss / ff (func)              +0.297 / +0.055 ns  +0.307 / +0.052 ns
setup at ss (shift)                 +7.05 ns            +5.54 ns
port-register skew at ss (func)     0.441 ns            0.370 ns
clock slew at tt                    131 ps              128 ps
worst slew at ss                    1.463 ns (SRAM)     2.85 ns (one scan net, listed)
IR drop VDD / VSS                   0.56 / 0.57%        0.56 / 0.57%
power                               202.7 mW            204.0 mW
DRC, LVS, antennas                  clean               clean
==================================  ==================  ==================

``signoff run --only electrical --out build/signoff_electrical`` in the clone at 2f4be49, with the pending list in
force, matched every failing item to a row (``SIGNOFF PARTIAL ... open: electrical``), so a whole run with the list
would read SIGNOFF OPEN, since every other check passed in the recording run.

``make final-checks`` in the clone: the cell list (636,202 instances), the scan flush of all eight chains with its
broken-link case, the clock arrivals at both corners in both modes with their fault, and the utilization check with
its off-target case passed; the four-state reset check of the netlist failed (above). ``make handoff`` in the clone
wrote every view of route-9 and loaded each in its tool. ``make handoff-fault`` was not run again.

Not done: a ``make signoff`` in one piece at a single commit, the drivers step that would clear the electrical miss,
and the source of the four-state miss.

Outline. ``core_size.tcl`` derived a core of 3,398.94 x 2,124.32 um from the mended netlist, four sites wider than
the frozen one. The core is now held at its RTL-freeze size (``FROZEN_CORE_SIZE``), so pins, straps and sign-off's
power sources stay where they are.
