Protocol models
===============

The reassembler and the playout share one circuit's sequence state, slot states and playout position. The
reassembler classifies and marks, the playout begins and ends turns, and both write the slot states. We check these
ordering and replay rules with two Murphi models before the reassembler RTL is final. The rules are those of
Interface of the CES block (Egress, Playout, Where requests meet) and the pipelines of Specification of the CES block
(Egress pipeline, Playout pipeline).

``make model`` installs the Debian package rumur if it is missing, compiles each generated verifier with
``gcc -O2 -mcx16``, runs it on 4 threads for at most five minutes and fails on an error, a deadlock, a time-out or a
log without the verifier's pass line. Output goes to ``build/model``.

Both models pass as the specification now stands. The pipeline model first failed on counterexample 1 below, and
then on counterexample 3. The specification was changed for both (Specification of the CES block, Egress pipeline),
and the constants TAIL_WRITES and RECENTRE_CANCELS are now true by default. With either set false the model still
shows its counterexample. The pipeline run takes close to the five-minute bound on a loaded machine (279 s), so if
it grows, the range of sequence numbers that a first header beat can carry is the first thing to narrow.

Message model
-------------

``model/murphi/ces_messages.m`` treats every classification, payload write, last beat and turn event as one atomic
step. It contains one circuit with K = 3 slots, sequence numbers modulo 16 and a jitter target of 2 full slots.

* The reassembler holds one packet at a time, as the single ``psn_in`` stream does. A packet is classified and
  marked, its payload is written, and its last beat (well formed or not) sends the finish or re-centre command.
  The classification table, the late run, the outside flag, e and the misordered test follow the interface note. A
  packet whose slot the playout took ends as late and adds one to the late run, so the run is compared with "at
  least K - 1".
* The playout keeps v, the playing slot, the slot states and the three playout states. Turn begin, turn end, the
  start of a waiting circuit, an adaptation skip and a circuit clear (disable and enable) can happen between any two
  reassembler steps.
* While the network is disturbed, any sequence number can arrive next. This covers loss, duplication, reordering,
  delay and far-end restarts at a higher or lower number, and needs no network state.
* At any moment the network may settle. From then on the far end sends in order, one packet per frame tick, the
  playout takes one turn per tick, and at most 2 old packets still arrive at any time.

Sequence numbers are stored relative to v and slots relative to the playing slot after every step. Every rule uses
differences modulo 2^16 and slot offsets modulo K only, so this loses no behaviour. Idle fields (the packet in flight,
e and the runs of a circuit that is not acquired, the contents of empty slots, the settled far end) are undefined.

Checks:

* A command that the playout does not expect is an error: a mark of a slot that is not empty, a finish of a full slot,
  a finish of an empty slot that nobody took, a re-centre of a slot marked by another packet.
* Ownership. A filling slot belongs to the packet in flight, that packet's slot is filling until the playout takes
  it, payload is written only into the packet's own filling slot (or, after the playout took it, lands unread), and
  a slot does not change during the turn that owns it.
* Data and order. A turn that plays a slot plays sequence number v, and every full slot holds the packet whose turn
  its position in the ring gives (v + (s - playing slot) mod K). This is the R2 property of the design review.
* Recovery. After the network settles, from any state, a freshly sent packet is played within 10 packets. The run
  shows that 9 is not enough: two old packets can each take over a pending re-centre (the K-th late packet re-centres
  whatever its origin), and each costs up to K further packets.
* Deadlock, by the verifier's own check.

It leaves out counters (except what e and the runs need), the ACR, header errors, several circuits, configuration
changes, depth adaptation pauses (a pause is a turn that does not happen, which the free playout already covers), and
jitter after the network settles. Adaptation skips are allowed at any turn end rather than only after a window.

Pipeline model
--------------

``model/murphi/ces_pipeline.m`` steps the egress and playout pipelines one clock cycle per rule. It contains one
circuit with K = 3 slots, sequence numbers modulo 16, a jitter target of 2, well-formed packets of 2 header beats and
5 payload beats, and malformed packets that end on the third payload beat. Each cycle chooses a ``psn_in`` beat or a
pause, and a playout request (plain, with ``ts_out_fsync``, or one that lets adaptation skip the next turn). A first
header beat carries q from v - 2 to v + K + 3, which gives every class for every playout move before the
classification. Edges are counted from the one that takes the second header beat.

======  ==========================================================================================================
Edge    Model
======  ==========================================================================================================
-1      first header beat, q
0       second header beat, circuit
1       v and the playing slot of cycle 0 sampled, context word 0 read from the memory row (undefined if its
        write lands at the same edge)
2       forwarding register compared
3       classification in cycle 2 from the sampled distance q - v, shifted by the slots (0, 1 or 2) that the live
        playing slot has moved, the live slot states and word 0 (forwarded or read), and the mark takes effect
t + 3   payload beat taken at edge t written into its slot (delay line)
last    finish or re-centre takes effect, word 0 goes to the forwarding register and, one edge later, the memory
======  ==========================================================================================================

The playout follows its pipeline table: a request is registered, the playout state is read from the flops (with the
update in flight forwarded) one edge later, and the next state is written back at the edge after that. A turn is 3
requests in the model. Requests are optional in every cycle, so 3-request turns can take any length from 3 cycles up
and cover every timing of the real 40 to 64 request turns. The turn begin, turn end and skip update only the slot
states, v, playing slot, byte position and playout state that they change.

The commands and the playout update of one edge are applied in that order, so the playout wins every same-edge
conflict, as the same-cycle rule states for a mark.

Sequence numbers are stored relative to v after every cycle. e is left out because it feeds only RX_MISORDERED and
itself, and the message model covers it.

The model follows the revised Egress pipeline table, which classifies in cycle 2 against the live playing slot. Its
first version followed the earlier table (playout state sampled at edge 2, classification against that sample), and
counterexample 2 below was found with it.

Checks are those of the message model that apply, plus:

* The classification equals the atomic rule applied to the live v, playing slot and slot states of cycle 2 with the
  latest context word 0. This tests the step correction, the forwarding register and the memory path.
* A mark must land on an empty slot whose place in the ring still stands for q, and not on the slot of a turn that has
  begun.
* A payload word is written only while its slot is filling.

We had to decide:

* The table names edge 0 for the playout sample, and its classification note names cycle 0. We sample the values of
  cycle 0, which is the later of the two and leaves the playout less time to move.
* The mark takes effect at edge 3 and the finish and re-centre at the edge of the last beat, as the table says. The
  interface note calls them registered pulses, which would move each one edge later.
* A packet whose last beat is taken at or before edge 3 is never marked, since its length already proves it
  malformed. Otherwise its finish would meet its own mark in one cycle, an order that the interface note leaves open.
* A playout update in flight is not told about commands that land after its read (the table states forwarding only
  between requests).
* The context word 0 read is addressed from the second header register, so it is in the capture register in cycle 2.

Constants select the specification as written (all false, the default) or the fixes below:

==================  ==========================================================================================
Constant            Effect when true
==================  ==========================================================================================
TAIL_WRITES         the packet's last three words may land after its slot became full (or empty when malformed)
RECENTRE_CANCELS    a re-centre cancels the playout update in flight and the one being decided
SKIPS               adaptation can skip a turn (true by default)
OTHER_PACKETS       packets of a second circuit pass between, so word 0 is also taken from the memory
==================  ==========================================================================================

OTHER_PACKETS is off in ``make model`` to stay under five minutes, so the memory path of word 0 is exercised only
until the first write back. With the earlier table and both fixes, the run with it took 604 s (21,063,998 states)
and found no error. We have not run it with the revised table.

Results
-------

==================================================================  ===========  ======  ====================
Run                                                                 States       Time    Result
==================================================================  ===========  ======  ====================
message model                                                       2,380,754    11 s    no error
message model, recovery bound 9                                     998,332      4 s     bound fails
pipeline model as written                                           114          0 s     counterexample 1
pipeline, TAIL_WRITES                                               768,817      11 s    counterexample 3
pipeline, TAIL_WRITES, SKIPS false                                  603,919      7 s     counterexample 3
pipeline, TAIL_WRITES, RECENTRE_CANCELS                             13,640,338   279 s   no error
earlier table, TAIL_WRITES                                          78,417       1 s     counterexample 2
==================================================================  ===========  ======  ====================

Times are wall clock on 4 threads on a machine shared with other jobs. Every run used ``gcc -O2 -mcx16`` and the
default stuttering deadlock check. The fixed pipeline run is close to the five-minute limit. If it grows past it, the
q range of the first header beat is the first thing to narrow.

To see that the checks bite, we ran two broken rules once. Treating d = 0 as inside the ring (the rule before R2)
fails the message model in 6,860 states ("lost slot refilled during its turn"). A one-bit slot state (duplicate only
when full, the rule before R3) passed the pipeline model with the earlier table and both fixes, in the same
8,730,570 states as the correct rule. With the finish at the last beat, a copy 7 cycles behind is classified at
least 4 edges after its original became full, so it never sees a filling slot. The two-bit state is still needed by
the playout (a turn begin on a filling slot) and by any finish that moves later.

Counterexamples
---------------

Each of these is a testbench case and a change to the specification.

1. Payload words land after the slot is full (``payload word written after its slot stopped filling``).
   A well-formed packet takes its fifth payload beat at edge 5. The slot becomes full at edge 5, but the beats taken
   at edges 3, 4 and 5 are written at edges 6, 7 and 8. A turn can begin on the slot at edge 6. The same happens
   with a malformed packet, whose slot is already empty again. The model's shortest trace is of that kind: a
   re-centring packet pauses after its second header beat, takes its three payload beats at edges 3 to 5, s0 becomes
   empty at edge 5, and all three words land in s0 at edges 6 to 8. No data is read early, because word j is read no
   sooner than 8j requests after the turn begins, and the next mark of the slot is at least 5 edges after the last
   beat. Suggested change: state in the Egress pipeline section that the slot becomes full at the last beat while up
   to three words are still in the delay line, and that the playout first reads word j at least 8j cycles after its
   turn begins, so this is safe. Moving the finish 3 edges later instead also works, but no later than that, or a
   duplicate 7 cycles behind is sampled while the slot is still filling. Test: a well-formed packet followed within
   one cycle by a turn begin on its slot, with requests in every cycle, plays the packet's own bytes.

2. With the earlier table, an adaptation skip inside the classification window put a packet a ring late (``mark
   lands on a slot of another sequence number``). The playout plays v = 10 from slot 2 with slot 0 empty. Packet 11
   is sampled at edge 2 with v = 10 and playing slot 2, so it is accepted into slot 0. At the same edge 2 a turn end
   with skip writes slot 2 and slot 0 empty, v = 12, playing slot 1. The mark makes slot 0 filling at edge 3, and
   the packet becomes full where the ring now expects sequence 14, so it would be played a whole ring later in place
   of packet 14 (the R2 failure, through the skip). The revised table classifies against the live playing slot with
   a step of up to two slots, and the model no longer finds this case. The Classification paragraph of the Egress
   pipeline section still says that the playout moves at most one slot, which a skip contradicts. Suggested change:
   say "one slot, or two for a skip". Test: with adaptation on, a skip in each of cycles 0 to 2 of a packet, and no
   packet played out of its turn.

3. A playout update in flight undoes a re-centre (``full slot holds the packet of its turn``). A waiting circuit has
   v = 20, playing slot 2 and two full slots. A re-centring packet 23 is marked into slot 1. A request with
   ``ts_out_fsync`` is registered at edge 3, and at edge 4 the playout decides to start from its view of v = 20.
   The packet's last beat at edge 5 re-centres (v = 23, playing slot 1, waiting, every other slot empty), and the
   playout's write-back at the same edge sets playing, v = 20 and playing slot 2 again. Slot 1 now holds 23 where
   the ring expects 22. Any request in flight does the same, because every request writes back its next state at
   edge 2 of the playout table. The interface note gives an order only for a mark and a turn begin. Suggested change:
   state that a re-centre cancels the playout's update of that circuit in flight and the one being decided, and that
   the playout forwards the re-centre into its next read (RECENTRE_CANCELS). The playout RTL already forwards it.
   Test: re-centring packets whose last beat falls in each of the three cycles around a turn begin, a turn end and
   a waiting start, with the re-centring packet played first.

4. A packet exactly half the sequence space away is late against the sample of cycle 0 (q - v = -2^15) and outside
   against the live v after a turn end (q - v = 2^15 - 1). Both drop it, but the late run and the outside flag
   differ, so the comparison with the atomic rule leaves this one distance out (found before the q range of the
   first header beat was narrowed, which now keeps it out of reach). Suggested change: none, or a sentence
   that the classification of q = v + 2^15 depends on the cycle.

Open questions
--------------

* The late run of a packet taken by the playout is added to the run (the RTL compares with "at least K - 1"). The
  classification table still says "the late run is K - 1" and should say "at least K - 1".
* A finish, a re-centre or a malformed last beat can meet a playout write to the same slot in one cycle. The models
  let the playout win, the order that the same-cycle rule gives for a mark.
* A disable and enable can both fall within one packet that is slowed by ``psn_in_valid`` pauses. The message model
  then lets the packet's re-centre acquire the circuit again after the clear, which is harmless with an unchanged
  configuration. If TIMESLOTS or FRAMES changed meanwhile, the old slot number can lie beyond the new K. The clear
  should also drop the packet in flight for that circuit.
