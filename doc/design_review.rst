Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing case,
its severity, the fix that the specification now carries, and the bench run or flow run that covers it. Bench runs are
named by their plusargs (see the testbench note in the README). Rows S1 to S4 come from a second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Stamps taken from the shared time base follow the far end's packet rate, so arrival minus stamp never drifts.
       With the far end 50 ppm fast the ACR holds the nominal word and the ring overflows in about 15 s.
     - serious
     - Each circuit keeps its own stamp, advanced by frames x 9,720 per packet.
     - ``test=acr``: offsets in both directions move the word to cancel them.
   * - R2
     - A packet delayed past its turn finds its slot free and is played a whole ring later in place of a newer one.
     - serious
     - The classifier compares with the sequence being played. A packet at or behind it is late.
     - ``test=egress`` (delayed packet), message model.
   * - R3
     - A duplicate 7 cycles behind its original is classified before the original is marked and rewrites a slot.
     - serious
     - Slot states empty, filling and full, with filling set at classification.
     - ``test=egress`` (duplicates at 7-beat spacing), pipeline model.
   * - R4
     - A protection switch, a far-end restart or a reset puts every packet outside the ring for seconds.
     - serious
     - Acquired bit per circuit. The first packet, or the second outside the ring in a row, re-centres.
     - ``test=acquire`` (200-packet gap, jump, restart).
   * - R5
     - A swapped pair counts one loss and one late packet, though both are played.
     - minor
     - Loss is counted at the playout's turn. A gap filled in time is misordered.
     - ``test=egress`` (swapped pair: lost 0, misordered 1).
   * - R6
     - Packets act before they are checked: an aliased circuit, an early context write, an ACR queue overflow.
     - serious
     - Header checks at the last header beat, the length at the last beat, no effect from a failing packet.
     - ``test=malformed`` (bad circuit, base, disabled, runs of 1 to 6 beats).
   * - R7
     - One-sided resets break the APB handshake, and the core-ready status crosses undeclared.
     - serious
     - Four-phase handshake with unreset synchronizers, core-ready through its own synchronizer, pslverr from it.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``, signoff crossings.
   * - R8
     - Frames per packet changed while a circuit runs moves its ring over its neighbour's.
     - serious
     - TIMESLOTS and FRAMES can be written only while disabled. An enable clears the circuit.
     - ``test=config``.
   * - R9
     - Long back pressure lets the segmenter overwrite a queued half, which then leaves with mixed payload.
     - serious
     - A half is free only after its last word is read. Otherwise the packet is dropped and counted.
     - ``test=ingress`` (long back pressure).
   * - R10
     - Five state words need five reads and writes, so the last write misses the 8-cycle bound.
     - serious
     - Four words, reads at edges 1 to 3 on both ports, writes at edges 5 to 8.
     - Assertion in ces_acr, ``test=acr``, placed timing of the integrator loop.
   * - R11
     - Read-address pins sit on the east edge and both long faces, far from the channel that the plan gave them.
     - serious
     - Real pin sides in the floorplan, at least 60 um free at each macro's east and west edge.
     - Floorplan check, global route with no overflow at the macro edges.
   * - R12
     - At 40 circuits the packing pair would need 5,120 B against 4,096 B.
     - minor
     - CIRCUITS is legal from 24 to 32, checked at elaboration.
     - ``make check-size`` (elaboration at 33 fails with its message).
   * - R13
     - The area estimate left out the taps.
     - minor
     - Core sized with taps included.
     - Utilization check at the floorplan.
   * - R14
     - The plan listed din0 under the SRAM's 0.04 ns transition limit.
     - minor
     - Every SRAM input is held to 0.5 ns by the run-time view.
     - signoff electrical.
   * - S1
     - The ACR loop was open. A 20 ppm far end makes arrival minus stamp drift by 1,555 counts a second, and nothing
       in the error depends on the word sent, so the integrator runs to its rail. The reference was never loaded.
     - serious
     - The reference advances by the phase that the sent correction builds up over each window, and is loaded from
       the delay at every re-centring.
     - ``test=acr`` (the word settles at the offset, the error stays bounded).
   * - S2
     - A far end that restarts at a lower sequence number is late forever, because only packets outside the ring
       re-centre.
     - serious
     - A late packet that would make the late run reach K re-centres.
     - ``test=acquire`` (restart at a lower number), message model.
   * - S3
     - With 8 payload beats the last beat arrives at edge 8 or later, so ACR writes at edges 6 to 8 cannot wait for it.
     - serious
     - Writes at edges 5 to 8 without waiting, an undo register restores the old words if the packet is malformed.
     - ``test=acr`` (64-byte payloads), ``test=malformed``.
   * - S4
     - A re-enabled circuit leaves its old halves queued, so old bytes leave under the new configuration.
     - serious
     - A disable discards queued halves. An enable while a half is queued or leaving ends with pslverr.
     - ``test=ingress`` (disable with a queued half, then re-enable).
