Specification of the CES block
==============================

The CES block is the circuit-emulation engine of a utility and railway access chip. It packs the bytes of up to
``CIRCUITS`` (32) E1, T1 or VT circuits from the framers into pseudowire packets for the MPLS fabric, and it checks,
buffers and plays out the packets that come back. Its ACR engine recovers each circuit's service clock from packet
arrival times and sends a frequency word per circuit to the neighbor's NCO bank. Everything runs on ``clk_core``
(77.76 MHz, 12.860 ns, exactly 9,720 cycles per 125 us frame) except the APB slave on ``pclk``.

The level is ``ces_top``, built flat in sky130hd on the approved cell list, with ten SRAM macros. What the ports and
registers show is specified in the interface note (Interface of the CES block). This note covers how the block is
built: units, pipelines, memories, clocks, resets, test and floorplan.

Sizing
------

``CIRCUITS`` is legal from 24 to 32 and is checked at elaboration. The packing pair fixes the upper end: two macros hold
4 KB, which is 32 circuits at 64 bytes per half. The requirements allow up to 40 circuits after trial synthesis, but at
33 or more a 64-byte payload no longer fits, so the range stops at 32. The jitter depth per circuit is
D = 8 x floor(1536 / (8 x CIRCUITS)) words of 64 bits (64 words, 512 B or 2 ms of E1, at 24).

The plan estimated 38,000 cells at 32 circuits. Synthesis of the full RTL gave 70,877 cells at 32 circuits and 59,904
at 24 (runs, record 02), so the size parameter is set to 24, the accepted value nearest the planned size. The planned
size is corrected to the synthesized count at 24: 61,538 cells, 10,739 of them flops, for the present RTL (run
route-10, RTL 2cfa0cb, the flow's settings; 60,251 for RTL 43f23ea at run route-9, 60,098 for release 1.0's RTL
c9eb705 at run place-8). The locked limits carry 76,000 cells as the planned figure, twice the first planned 38,000
and 1.24 times the corrected count.
Sign-off's size check allows 1.5 times that figure (114,000 logic cells, buffers and ties aside) in the synthesized
netlist, which held 57,669 at route-10.

==========================  ==============  ============  ==========================================================
Unit                        Plan (cells)    Synthesis     Main cost
==========================  ==============  ============  ==========================================================
ces_playout                 8,000           15,844        per-circuit playout state and slot states in flops
ces_segmenter               8,500           13,712        per-half sequence and stamp, header read across circuits
ces_acr                     5,000           7,315         gain shifters, three prefix adders, u x frames
ces_packetizer              3,000           6,431         48-entry queue with removal from the middle
ces_regs and ces_apb        5,600           6,525         per-circuit banks, capture and read pipeline
ces_reassembler             5,000           5,137         classifier, counter engine, delay line
rest of the block           500             6,574         read capture flops of the ten wrappers, time base
whole block                 38,000          61,538
==========================  ==============  ============  ==========================================================

The unit figures are those of the present RTL (2cfa0cb) in run route-10's synthesis report, macros aside.

RTL freeze
----------

The RTL is frozen again at commit c9eb705, with CIRCUITS = 24. The outline is fixed with it: a die of
3,437.58 x 2,167.84 um with a core of 3,397.10 x 2,124.32 um (1.60:1), at a starting utilization of 44.82% (cells,
scan twins, taps and macros over the core, run place-8, read by ``scripts/utilization.tcl``). The first freeze, at
07b0b60 with 32 circuits, had a die of 3,489.56 x 2,200.48 um. From here on an RTL change needs a reason from a
report, a review finding or a failing test, and is named with it in the commit.

Units
-----

==================  ==========================================================================  ==================
Module              Job                                                                         Memories
==================  ==========================================================================  ==================
ces_segmenter       timeslot intake, frame alignment, byte writes, per-half sequence and stamp  packing (port 0)
ces_packetizer      queue of full halves, header beats, payload beats, skid buffer              packing (port 1)
ces_reassembler     header checks, classification, acquisition, jitter writes, counters         context, jitter p0
ces_playout         request pipeline, slot states, byte select, loss, depth adaptation          jitter (port 1)
ces_acr             delay, window minimum, PI filter, reference advance, frequency words        ACR state
ces_regs            configuration, derived sizes, counter reads, memory clear, APB core side    context (via reassembler)
ces_apb             APB3 slave on pclk and the pclk side of the handshake
ces_timebase        32-bit cycle counter
wrappers            ces_sram_512x32, ces_sram_256x32, ces_clock_gate, ces_sync, ces_reset_sync
==================  ==========================================================================  ==================

The SRAM wrappers are instantiated in ``ces_top`` so that the floorplan finds the macros by instance name. Each
wrapper registers the read data of each port at the rising edge after the macro's falling-edge output, so an address
presented in cycle t gives data in the wrapper's register in cycle t + 2.

Memories
--------

All ten macros are the kit's 1RW+1R OpenRAM blocks. Port 0 writes (the context memory also serves APB counter reads on
port 0), port 1 reads. A read and a write of the same address in one cycle give undefined read data, so every unit
forwards instead.

==========  ==================================  =====  ============================================================
Group       Macro                               Count  Organization
==========  ==================================  =====  ============================================================
jitter      sky130_sram_2kbyte_1rw1r_32x512_8   6      three 64-bit pairs, word w of 1,536 in pair w / 512, row
                                                       w mod 512. Circuit c owns words c x D to c x D + D - 1
packing     sky130_sram_2kbyte_1rw1r_32x512_8   2      one 64-bit pair, row {circuit, half, word[2:0]}, byte masks
context     sky130_sram_1kbyte_1rw1r_32x256_8   1      row {circuit, word[2:0]}
ACR state   sky130_sram_1kbyte_1rw1r_32x256_8   1      row {circuit, word[2:0]}, words 0 to 3 used
==========  ==================================  =====  ============================================================

Context words: 0 holds the expected sequence number e (15:0), the late run (19:16) and the outside flag (20). Word 1 is
not used. Words 2 to 7 are the counters RX_ACCEPTED, RX_LOST, RX_LATE, RX_DUPLICATE, RX_MISORDERED and RX_DROPPED.

ACR words: 0 holds the window count (31:24) with the window minimum m (23:0), 1 the reference r, 2 the integrator
bits 31:0, and 3 the integrator bits 47:32 (15:0).

Slot s of circuit c starts at jitter word c x D + s x S. The slot states (two bits each), the acquired bits and the
playout state are flops, because the classifier and the playout both need them in one cycle.

Egress pipeline
---------------

Edge 0 is the rising edge at which the reassembler takes the second header beat, one edge after the port register
at the south edge took it. The circuit is known from the SSRC there, the range, enable and base checks are made, and
the arrival time is sampled. The edges below count from the reassembler, so the last beat reaches it one edge after
the port takes it, and a playout request made in the cycle before the port takes the last beat still finds the slot
filling and loses its turn.

=====  ====================================================================================================
Edge   Reassembler and ACR
=====  ====================================================================================================
-1     first header beat registered (sequence number q)
0      second header beat registered: circuit, timestamp, arrival time, header checks. Context word 0 address
       presented (port 1). Playout state of the circuit sampled (v, playing slot)
1      distance q - v and the slot candidates formed. ACR: delay x registered, window word read (port 1)
2      context word 0 in its register (or forwarded). Classification from the live playing slot and slot states,
       so that a turn that advanced in cycles 0 to 2 is seen. Mark (slot made filling, or s0 for re-centre) lands
       at edge 3. ACR: reference read (port 1) and integrator low word read (port 0)
3      verdict to the ACR. ACR: integrator high word read (port 1)
4      first payload word written into its slot, from the four-beat delay line
5-8    ACR writes (window count and minimum, integrator low, integrator high, reference) on port 0
last   well-formed check; slot full or empty; context word 0 and one counter written back
=====  ====================================================================================================

Payload beats wait in a four-beat delay line so that the first word is written with its slot address known. The
jitter write data is registered in the south band and again at its write channel.

Forwarding. A packet of the same circuit can take its second header beat 7 cycles after the previous one's, which is
before the previous one's context write lands. The reassembler therefore keeps the last written context word 0 and its
circuit, and the playout state and slot states are read live from flops in the cycle of classification, with the
classifier's and the playout's writes to one slot in one cycle resolved in favour of the playout (a lost turn). The
counters are updated by a read-modify-write engine on spare port cycles, with a four-entry packet queue and a three-bit
lost count per circuit, so that a counter read by APB is at most 128 cycles behind. Port 0 serves, in order of
priority, the memory clear, counter writes, context write-back, APB reads and counter reads.

Classification in cycle 2 relies on a turn lasting at least 40 requests, so the playout moves at most one slot between
the sample in cycle 0 and the mark, or two when the move is a skip of depth adaptation.

A slot becomes full at the last beat, while the last three payload words leave the delay line up to three edges later.
The playout reads word j of a slot no earlier than 8j requests after its turn begins, so it never reads a word before
it lands. The trailing words of a malformed packet land in its emptied slot, before any later packet can be marked
for that slot. A re-centre presented in the update cycle of a request of its circuit (between edges 1 and 2 of the
Playout pipeline) comes after that request's turn. The turn is answered from the state before the re-centre, a lost
turn counts in RX_LOST, and the request's update is not written, so the old playing slot and sequence number never
land over the re-centre. A request one cycle younger sees the re-centre. An enable's clear of the circuit in that
cycle wins over both, and a turn lost in it is not counted. A packet in flight when its circuit is disabled and
enabled again is dropped. A packet whose slot the playout takes while it arrives counts as late, but its ACR
update stands. The ACR commits on the verdict at classification, and only a malformed end undoes it. We keep the
update because the arrival time of such a packet is a true measurement of the network delay, which the window minimum
is built on, and because otherwise the ACR would depend on whether the turn begins before or at the edge of the last
beat.

ACR schedule. The four state reads leave at edges 1 to 3, the integrator's low word on port 0 and the others on port 1,
so that the error and its two shifted copies are registered at edge 4 and the new integrator at edge 5. The writes
leave at edges 5 to 8 on port 0, in the order window word, integrator low, integrator high, reference. A port 0 read
at edge 2 never meets a write of the update 7 cycles earlier, whose last write is at its edge 8. Port 0 reads take
precedence over the writes of an undo, which then wait a cycle. The writes
do not wait for the last beat, which for an 8-beat payload arrives at edge 8 at the earliest and later if
``psn_in_valid`` pauses. The old words are kept in an undo register, and if the last beat proves the packet malformed
the old words are written back and placed in the forwarding register, and no frequency word is sent. A same-circuit
update 7 cycles later takes its state from the forwarding register. The 48-bit integrator add with saturation and the
forwarding select is one cycle, written as a parallel-prefix adder. The product u x frames is formed in its own cycle
ahead of the reference subtraction.

Clear during an update. An enable's clear of a circuit does not stop the schedule of an update of that circuit in
flight: its reads at edges 1 to 3 and its writes at edges 5 to 8 go on, and the packet's end decides the rest. The
last beat reaches the reassembler at edge L, and the packet's outcome (counters, context write-back and the end to the
ACR) is presented in cycle L + 1.

===============  ================================  ===============================  ==========================
Clear in cycle   Packet                            ACR state                        Frequency word
===============  ================================  ===============================  ==========================
up to L          dropped, RX_DROPPED + 1           undone as for a malformed end    none
L + 1            dropped, RX_DROPPED + 1           the update's writes stand        none
L + 2 or later   counted by its class              writes still due land            sent as scheduled
===============  ================================  ===============================  ==========================

A packet dropped by a clear in cycle L + 1 may still load ``freq_word`` and ``freq_circuit``, without
``freq_valid``. The words that stand after a clear in cycle L + 1 are never read. The clear sets I = 0, so the circuit's next update
reads zero for both integrator words, and it ends the acquisition, so that update re-centres and loads the window
count, the minimum and the reference from its own delay. A clear in the cycle of a commit of the same circuit keeps
the I = 0 flag for the next update.

A header that fails its checks, or a classification other than accepted, ends the update before any write, and its
remaining read slots are given up at once. The ACR's window word is read one edge before the verdict and its other
words on the edges around it, so a refused packet costs at most three reads.

Closed ACR loop. The far end stamps packets with its own service clock, so arrival minus stamp drifts with the
frequency offset. The frequency word only steers the neighbor's NCO, which affects neither term. We therefore advance
the reference by the phase that the sent correction u builds up over the window (step 6 of the ACR update in the
interface note), so the error compares the measured delay with the phase of the recovered clock, and the loop settles
with u equal to the offset. The reference is loaded from the delay at every re-centring, so two ends with unrelated
counters start with no error.

Playout pipeline
----------------

=====  ====================================================================================================
Edge   Playout
=====  ====================================================================================================
0      request registered (circuit, fsync)
1      circuit's playout state read from flops, forwarding from the request in flight
2      next state written back; jitter word address presented to the pair
4      jitter word in its capture register beside the pair (the read has half a period after the falling edge)
5      byte selected next to the read ports
6-7    byte registered twice on its way to the south band
8      ts_out_data
=====  ====================================================================================================

Back-to-back requests for one circuit are forwarded. A turn begin examines the slot state, and the classifier sees the
sequence being played and the playing slot in the same flops.

Ingress pipeline
----------------

A timeslot byte is registered, the circuit's byte position is read from flops and updated in the same cycle (so a byte
of the same circuit in the next cycle needs no forwarding), and the byte is written with a one-hot mask into the packing pair through one register
stage at the write port. A complete half is queued with its circuit and half. Each half has its own sequence number and
timestamp registers, loaded when the half starts to fill, so the header of a queued half stays right while the circuit
goes on. The sequence number and timestamp advance at a packet's last byte, for sent and dropped packets alike. The
packetizer sends two header beats from flops and the payload from port 1 at one beat per cycle, with a skid buffer
of three beats besides the output register (four beats are in flight between the registered read address and the
output), and hands the half back when its last beat has left on ``psn_out``.

Configuration
-------------

Configuration lives in ``ces_regs`` flops. Per circuit: enable, timeslots, frames, payload type, idle pattern and
target, with P, S and K derived once at the write (one shared multiplier), so no unit multiplies per cycle. Global:
SSRC base, nominal frequency word, ACR gains and window, playout window and adaptation. Each circuit's register bank
is clocked through its own ``ces_clock_gate``. An enable sends a one-cycle clear for that circuit to the segmenter,
packetizer, reassembler, playout and ACR. A disable tells the packetizer to discard the circuit's queued halves.

Clocks and modes
----------------

============  ==============  ===============  ==============================
Clock         Period (func)   Period (shift)   Uncertainty setup / hold
============  ==============  ===============  ==============================
clk_core      12.860 ns       50 ns            0.4 / 0.05 ns
pclk          20 ns           50 ns            0.6 / 0.05 ns
============  ==============  ===============  ==============================

Modes are ``func`` and ``shift``. In func ``scan_en`` is 0 by case analysis. In shift both clocks run at 20 MHz and
``scan_en`` is free, so that its change between shift and capture is timed to every scan flop and clock gate.

Two things cross between the clocks:

- The APB handshake, a four-phase request and acknowledge through ``ces_sync``. The address, write flag and write data
  are held stable from before the request rises until the acknowledge is seen, and the read data and error flag from
  before the acknowledge rises until the request falls. A new request is raised only while the synchronized
  acknowledge is low. The handshake synchronizers have no reset, so a reset of either side alone returns both sides
  to idle without a false access.
- The core-ready level into pclk, through its own ``ces_sync``.

Resets
------

``rst_n`` and ``presetn`` are synchronized into their own domains by ``ces_reset_sync`` (two flops), and every flop
uses a synchronous reset because the list has no flop with an asynchronous set or reset. After a core reset a counter
sweeps the 256 rows of the context and ACR memories with zeros, and the core is ready when it ends.

Per-circuit state that is read before a circuit first loads it is cleared to 0 at the core reset, even where the RTL
selects a fixed value in its place on first use: the segmenter's byte position, timeslot, half and dropping flag,
and the playout's turn state. A mapped netlist need not keep such a select ahead of the old value, and the four-state
reset check of the netlist then sees the unknown on ``psn_out_valid``. The other clock-gated per-circuit banks load
reset values through gates that the core reset opens: the playout's slot states take empty, its sequence, slot and
word 0, its mode idle and its fresh flag 0; the segmenter's sequence takes 0; the configuration banks of ``ces_regs``
take the register map's reset values (enable 0, one timeslot, one frame, payload type 0, idle pattern 0xFF, target 1)
and a payload size, word count and slot count of 0. The segmenter's stamp takes the cycle counter when its circuit is
enabled, as the interface note states, before the circuit's first packet. The segmenter's per-half header copies have
no reset; they feed only header data, and a half's copy is loaded when the half starts to fill.

The minimum lengths in the interface note follow from what each reset must clear. ``rst_n`` must reach every core flop
with a reset, including the core side of the APB handshake (access state, acknowledge and counter read request).

- The first flop of ``ces_reset_sync`` needs one clean sample, which takes one ``clk_core`` period plus its setup and
  hold window, and a sample lost to metastability costs one more period.
- The low level then passes the second flop and each unit's ``ces_reset_stage`` as a pulse at least one cycle long,
  and one active edge resets every unit. The request synchronizer has no reset and is flushed long before the memory
  clear ends, and the core starts no access while it is not ready.
- This needs 2 cycles, and we state 4 to keep two cycles of margin. The core-ready level stays low through the
  256-cycle clear, so the pclk side always sees a core reset, however short, and ``rst_n`` has no ``pclk`` term.

``presetn`` must reset the pclk side and also hold the APB request low long enough for the core to drop the access it
is serving, so that no stale acknowledge can end the first access after the reset. With the ``pclk`` period Tp and
the ``clk_core`` period Tc:

- The request falls at most 3 Tp after ``presetn`` falls (one period to sample, allowing for a lost sample, then the
  second synchronizer flop and the ``ces_apb`` flops).
- An access that the core starts just before it sees the request fall reaches COMMIT 3 cycles later and must find
  the request low there, so the core must see it low in 4 consecutive cycles. The request stays low for at least
  the reset length less Tp, which gives Tp + 4 Tc.
- The core raises an acknowledge for the old request at most 2 Tc after the request falls. The first access after
  the reset decides on the acknowledge sampled at the edge that takes ``presetn`` high, so that acknowledge must have
  risen before it. This gives 3 Tp + 2 Tc.

Both hold when ``presetn`` lasts 3 Tp + 4 Tc, which is 111.44 ns at the nominal clocks and is rounded up to 6 ``pclk``
cycles (120 ns). An acknowledge that rose in time is seen by the new access, which then waits in PENDING until it
falls.

Test
----

Full scan with eight chains: seven on ``clk_core`` and one on ``pclk``, stitched by location after global placement.
The list has no lockup latch, so no chain crosses clocks, and none ends on a synchronizer's first stage. ``scan_in``,
``scan_out`` and ``scan_en`` are ports of the RTL, with ``scan_out`` driven low there until the flow stitches the
chains. The clock gates take ``scan_en`` on their SCE pin.

Mutant proofs
-------------

Four mutants survive every bench run, so we answer them with SBY proofs under ``formal/``, run by ``make formal``
at 24 circuits. Each proof also has a run on a weakened input that must fail. The times are from one ``make formal``
run (three jobs) of RTL 2cfa0cb.

=========================  ========================================================  ==============  =========
Mutant                     What is proved                                            Engine, depth   Run time
=========================  ========================================================  ==============  =========
ces_apb, line 104          With its reset synchronizer and an APB3 master that       abc pdr,        1 s
                           idles in reset, the access state is never DONE in a       unbounded
                           setup phase when presetn lasts 6 pclk cycles.
ces_reassembler, line 480  With slot sizes of 0 or 5 to 8 words, a packet that ends  smtbmc z3,      1 s
                           in its classification cycle is never well formed.         k-induction 6
ces_playout, line 237      The unit and its mutant copy give equal outputs in every  smtbmc z3,      5 min
                           cycle for any inputs, from a start of zeros.              k-induction 4
ces_segmenter, line 103    Under the rules of the register bank and packetizer, the  smtbmc z3,      1 min
                           mutant's only extra write is byte 0 of a half that no     k-induction 3
                           packetizer holds, and that byte is written again before
                           the half is done. Done reports and held headers match.
=========================  ========================================================  ==============  =========

The segmenter proof takes as given that a circuit is cleared only in the first cycle of its enable, and only while
the packetizer holds none of its halves. The reassembler proof takes as given that the register bank writes word
counts of 0 and 5 to 8. Both rules are read from the RTL, not proved. The clock gates are modelled as clock enables,
and both miters start from all zeros with ``scan_en`` low.
