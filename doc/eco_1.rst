ECO 1: no frequency word from a cleared packet
==============================================

Release 1.0 sends the ACR frequency word of a packet whose circuit is cleared by an enable in the cycle after the
packet's last beat, although it counts that packet in RX_DROPPED. The specification drops such a packet with no
effect on the ACR (Egress pipeline), so the NCO bank of the neighbor takes a word from a packet that the block itself
counts as dropped. ECO 1 corrected this on release 1.0's signed-off layout. Its change is now part of ``rtl/``, and
the present layout (route-10) is built from ``rtl/`` by the whole flow, so the ECO stage below is no longer part of
``make`` or CI. Its scripts and patches stay in ``eco/``, ``eco.mk`` and ``flow/scripts/eco_*.tcl``, and they run at
commit f31ddb8, where the Makefile includes ``eco.mk`` and ``rtl/`` is release 1.0's.

Change
------

The reassembler registers the packet's end at its last beat (edge L) and presents it to the ACR in cycle L + 1. A
clear up to edge L makes that end malformed, so the ACR undoes the update and sends nothing. A clear in cycle L + 1
reaches the reassembler's outcome logic in time to count the packet as dropped, but the ACR had already taken the good
end and sent the word. The patch (``eco/ces_acr.patch``) keeps the strobe and the arming of the word's countdown
from a send whose circuit the enable clears in the cycle of the good end::

    assign end_cleared = circuit_clear[circuit];
    assign send_kept   = send && !end_cleared;
    assign strobe_now  = (send_kept && !send_early) || (send_armed && (send_wait == 2'd0));

``freq_valid`` takes ``strobe_now``, and the countdown arms on ``send_kept``. The word and circuit registers still
load on ``send_now`` as in release 1.0, so a dropped packet may change ``freq_word`` and ``freq_circuit`` without a
strobe. They are valid only with ``freq_valid`` (interface note, Ports), and leaving their enable alone keeps the
change to four registers (a first version of the patch also held the word registers, which changed 41 registers and
missed setup by 1.0 ns at ss, record 17). The update's writes are left as they are. They are never read, because the
clear also sets I = 0 and ends the acquisition, so the circuit's next update re-centres and loads every other word
from its own delay. An undo as for a malformed end would have needed the end cycle's clear in the undo and forwarding
logic as well. The specification's Egress pipeline section now gives the outcome of a clear in every cycle of an
update.

The testbench case ``+test=clear_packet +seed=17`` (``eco/tb.patch``) moves the clear from nine cycles before a
packet's last beat to eight cycles after it and checks the counters, the frequency words and the circuit's next
packets, one of them 7 cycles behind another. It fails on the frozen RTL at the cycle after the last beat only, and
passes on the patched RTL (runs, record 17). A clear within the first edges of a live packet's own update cannot be
reached, because the circuit must be enabled at the packet's header and a disable and an enable take two APB
accesses.

Method
------

At f31ddb8, ``rtl/``, ``tb/``, ``sdc/`` and ``flow/`` build release 1.0 (flow variant ``base``), and the ECO is the
flow variant ``eco1``, made by ``eco.mk`` from that variant's final database:

1. ``eco-sources`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco1`` and applies the patches.
2. ``eco-synth`` synthesizes the patched RTL with the flow's own settings.
3. ``eco-plan`` (``scripts/eco_diff.py``) compares the two synthesized netlists. ABC maps the changed module anew,
   so nets are compared both by structure and by their values under the same random register and port values.
   A register input whose value differs has changed. The fan-in cone of each changed input is copied from the
   patched netlist until it meets a net that the frozen netlist also has.
4. ``eco-route`` (``flow/scripts/eco_netlist.tcl``) opens release 1.0's final database, adds the copied gates,
   moves the changed register pins to them and removes the gates left without a load. Each new gate starts at the
   mean of one point per net: the other new cells on a new net, and the nearest existing pin on an existing net,
   which is routed again as one tree. An existing net that gains loads feeds them through a tap buffer placed at
   its existing pin nearest to those loads. The copied gates are synthesized at their smallest size, so the new gates and
   nets are then repaired (buffers for slew and capacitance, sizes for setup) with every existing cell and every
   net that touches no new gate held don't-touch. The filler cells are taken out and every other cell is locked,
   so detailed placement legalizes only the new cells. A net that lost a pin, or whose cell changed, loses its
   wires; a net that only gained pins (the 47 nets that feed a tap buffer, for instance) keeps them, and the router
   joins the new pins to them. Incremental global route, detailed route and antenna repair then follow. A second
   round, in a session of its own (``flow/scripts/eco_repair.tcl``), extracts that routing as sign-off does and
   repairs the same cells and nets once more, with 5% of the slew and capacitance limits kept free in place of the
   first round's 20%. The router starts only if the round changed something.

   Before the first round, ``flow/scripts/eco_victims.tcl`` extracts release 1.0's database as sign-off does and
   lists the nets on its paths under 0.06 ns at ss (``ECO_VICTIM_SLACK``; trials moved such paths by up to 0.046 ns). While the router runs, in both rounds,
   the free track at minimum spacing on each side of each of their wire segments is blocked by a routing
   obstruction, which keeps the minimum spacing from every existing shape; the obstructions are removed afterwards.
   A new or moved wire beside such a net adds coupling capacitance to a path with little margin: release 1.0
   signed off with +0.0017 ns at ss. Each filler cell is then put back under its own name where no new cell has taken its sites. The scan
   chains are not touched, since no register is added or removed.
5. ``eco-final`` runs the flow's fill, report and GDS steps on the result.

``signoff/ces_top_eco1.toml`` includes the locked limits unchanged, names the patched RTL (``eco/design.json``) and
the resynthesized netlist, and compares the result with release 1.0's final database in its ``[frozen]`` table.

Size and targets
----------------

The plan of ``eco-plan`` (before any layout run) gives the size of the change:

==============================================  =======
Item                                            Count
==============================================  =======
register inputs whose logic changed             4
gates copied from the patched netlist           43
new nets (the copied gates' outputs)            43
frozen nets that gain a load                    47
synthesized gates expected to lose every load   15
==============================================  =======

The four registers are ``freq_valid``, ``send_armed`` and ``send_wait[1:0]`` of ``u_acr``. The copy is larger than
the few gates that the RTL adds, because each changed register has its own enable and reset gates, and the new
``circuit_clear[circuit]`` select needs a 24-way AND-OR tree.

Each existing net that gains loads feeds them through a tap buffer of its own, placed where the net already runs, so
the paths of its existing loads see one more input pin and nothing else. The frozen targets follow from the plan:

=================  =====  ==================================================================================
Figure             Bound  Derivation
=================  =====  ==================================================================================
cells_added        180    the 43 copied gates, a tap buffer on each of the 47 nets that gain a load, and at
                          most one repair buffer or antenna diode on each of the 43 new nets and the 47 tap
                          nets
cells_removed      30     the 15 gates expected to lose every load, and as many buffers that the flow's
                          repair had put on the same nets
cells_moved        0      every existing cell is locked during legalization
cells_resized      0      existing cells are held don't-touch during repair
nets_rerouted      530    up to 261 nets routed again (43 new nets, 47 tap nets, at most 90 buffered ones,
                          47 nets that gain a tap, 4 nets that lose a register pin, and at most two input
                          nets of each removed gate), and as many neighbours that detailed routing moves to
                          clear its violations (1,134 nets moved for 633 routed again in a trial of the first
                          patch)
=================  =====  ==================================================================================

A filler cell whose sites a new cell takes is not put back, and the flow's fill step fills what is left of its
gap. Those filler cells carry no logic and are named in the ``except`` entry of the ``[frozen]`` table with that
reason.

Setup margin. Release 1.0 signed off with +0.0017 ns at ss, so the new paths must not become the worst ones. They
are judged at ss on placement estimates before routing (``eco_placed_paths.rpt``), where the ECO stage sizes them to
at least ``ECO_SETUP_MARGIN`` (0.3 ns) where it can, and after routing by sign-off.
