ECO 1 on release 1.0: eco1
==========================

Release 1.0 (route-8) sends the frequency word of a packet that its circuit's enable clears in the cycle after the
last beat, although the packet counts as dropped. This record gives the failing bench run on 1.0, the patch, the
trial runs of the ECO stage on 1.0's final database, and the run that we sign off as release 1.1 (ECO note:
``doc/eco_1.rst``).

The failing case on 1.0
-----------------------

``make eco-bench-frozen`` builds the bench with ``eco/tb.patch`` against the frozen ``rtl/`` and runs
``+test=clear_packet +seed=17``. The case moves the enable's clear from nine cycles before packet A's last beat to
eight after it, one packet per offset (offsets count from the edge at which the reassembler takes the last beat).
Every offset passes but +1, the cycle that the known weakness of 1.0 named::

    CLEAR OFFSET +1 (clear 1 cycle after A's last beat, B's second header beat at the port): seen RX_ACCEPTED +3
      RX_DROPPED +1, words A 0x40002fc8 B 0x40000000 N 0x4000100d N2 0x40002179; expected RX_ACCEPTED +3
      RX_DROPPED +1, words A none B 0x40000000 N 0x4000100d N2 0x40002179; MISS

A is counted in RX_DROPPED and still sends 0x40002fc8. From +2 on, A ends before the clear and is counted normally
with its word, as the specification now states (Egress pipeline, Clear during an update). No other offset fails on
1.0. On the patched RTL (``make eco-bench``) all eleven runs of the bench and the new case pass.

The patch
---------

``eco/ces_acr.patch`` adds one term to the ACR's send condition::

    assign end_cleared = circuit_clear[circuit];
    assign send        = committed && good_end && window_done && !end_cleared;

The patched RTL passes the whole bench, the workload at 100% of beats and of ACR updates, coverage and the mutant
run in the ECO's sign-off run (below). The four mutant survivors are those of release 1.0, in ``ces_apb``,
``ces_playout``, ``ces_reassembler`` and ``ces_segmenter``, each with its SBY proof (``make formal``). No SBY proof
covers ``ces_acr``, the changed module.

The netlist change
------------------

Synthesis of the patched RTL with the flow's settings gave 60,046 cells against 1.0's 60,098: ABC maps the changed
module anew. ``scripts/eco_diff.py`` found 41 register inputs whose values differ on 8,192 random patterns, all in
``u_acr``, and 521 more that differ in structure only. It copies 161 gates, reuses 155 nets of 1.0 (57 of them
matched by value alone), and expects 136 synthesized gates of 1.0 to lose every load.
