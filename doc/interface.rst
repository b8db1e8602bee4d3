Interface of the CES block
==========================

The block ``ces_top`` carries ``CIRCUITS`` (24) TDM circuits over packet. Everything below is seen at its ports and
registers, and is meant to be complete enough to verify the block from. Times are given in cycles of ``clk_core``
(12.860 ns) unless they name ``pclk``. A cycle "t" is the clock period ending with the rising edge at which an input
is sampled, and an output "in cycle t" is stable during that period.

Ports
-----

West edge, in this order from south to north.

======================  =====  =====  ==========================================================
Port                    Dir    Bits   Use
======================  =====  =====  ==========================================================
clk_core                in     1      core clock, 77.76 MHz
pclk                    in     1      APB clock, 50 MHz, asynchronous to clk_core
rst_n                   in     1      core reset, active low, asynchronous
presetn                 in     1      APB reset, active low, asynchronous
scan_en                 in     1      scan shift enable (0 in functional mode)
scan_in                 in     8      scan chain inputs
scan_out                out    8      scan chain outputs
psel                    in     1      APB3 select
penable                 in     1      APB3 enable
pwrite                  in     1      APB3 write
paddr                   in     12     APB3 byte address (bits 1:0 are ignored)
pwdata                  in     32     APB3 write data
prdata                  out    32     APB3 read data
pready                  out    1      APB3 ready
pslverr                 out    1      APB3 error
======================  =====  =====  ==========================================================

South edge, in this order from west to east (the pin-order file of the flow holds the bit order).

======================  =====  =====  ==========================================================
Port                    Dir    Bits   Use
======================  =====  =====  ==========================================================
ts_in_data              in     8      timeslot byte from the framers
ts_in_circuit           in     6      circuit of the byte
ts_in_fsync             in     1      the byte is the first timeslot of a frame of its circuit
ts_in_valid             in     1      a byte is offered (no back pressure)
psn_out_data            out    64     packet stream to the fabric, byte k in bits 8k+7:8k
psn_out_keep            out    8      byte k is valid
psn_out_last            out    1      last beat of a packet
psn_out_valid           out    1      a beat is offered
psn_out_ready           in     1      the fabric takes the beat
psn_in_data             in     64     packet stream from the fabric, byte k in bits 8k+7:8k
psn_in_keep             in     8      byte k is valid
psn_in_last             in     1      last beat of a packet
psn_in_valid            in     1      a beat is offered
psn_in_ready            out    1      the block takes the beat
freq_word               out    32     frequency word for the neighbor's NCO bank, valid with freq_valid
freq_circuit            out    6      circuit of the word, valid with freq_valid
freq_valid              out    1      one-cycle strobe of a new word
ts_out_req              in     1      the framers request a byte
ts_out_circuit          in     6      circuit of the request
ts_out_fsync            in     1      the request is for the first timeslot of a frame
ts_out_data             out    8      byte answering a request, 8 cycles later
======================  =====  =====  ==========================================================

A circuit number at or above ``CIRCUITS`` is out of range. The 6-bit circuit fields of the timeslot buses and of the
SSRC can name 0 to 63, and the register map has room for circuits 0 to 31, so every number from ``CIRCUITS`` on can
be presented. An out-of-range number never stands for the circuit with the same low five bits, and an input that
names it changes the state of no circuit.

==================================  ==================================================================================
Input for a circuit out of range    Outcome
==================================  ==================================================================================
timeslot byte on ``ts_in``          ignored
request on ``ts_out``               answered with 0xFF, 8 cycles later like any request
packet on ``psn_in``                taken at the port, and ends as a header error (HEADER_ERRORS + 1)
APB read of a circuit register      ends with ``pslverr`` and returns 0
APB write of a circuit register     ends with ``pslverr``, and no circuit is configured, enabled or disabled
==================================  ==================================================================================

Circuit configuration
---------------------

Each circuit has ``timeslots`` bytes per frame (1 to 32) and ``frames`` frames per packet (1 to 64). The payload of a
packet is P = timeslots x frames bytes, which must lie from 40 to 64. From P follow the words per jitter slot
S = ceil(P / 8) (5 to 8), the jitter depth D = 8 x floor(1536 / (8 x CIRCUITS)) 64-bit words per circuit (64 at 24
circuits) and the slots per ring K = floor(D / S) (12, 10, 9 and 8 for S = 5 to 8 at 24 circuits). The frame is 9,720
cycles, so a packet stands for frames x 9,720 cycles of the circuit.

Packet format
-------------

Both packet streams use the same format. A packet is two header beats and 5 to 8 payload beats. Bytes are numbered in
transmission order, and byte k of the packet is byte (k mod 8) of beat floor(k / 8). Fields of more than one byte are
sent most significant byte first.

========  =====================================================================================
Bytes     Field
========  =====================================================================================
0         control word flags: 0 (bits 7:4 are zero, L, R and M are sent as 0 and ignored)
1         control word FRG and LEN: 0
2 to 3    sequence number (16 bits)
4         RTP version and flags: 0x80
5         RTP marker (0) and payload type (7 bits, from CIRCUIT_CONFIG)
6 to 7    RTP sequence number, equal to bytes 2 to 3
8 to 11   RTP timestamp (32 bits)
12 to 15  SSRC: bits 31:6 are SSRC_BASE[31:6], bits 5:0 are the circuit
16 on     payload byte 0 to P - 1, frame by frame and in each frame timeslot by timeslot
========  =====================================================================================

Every beat but the last has all eight keep bits set. The last beat has keep bits 0 to n - 1 set, where n = P - 8 x
(payload beats - 1). The receiver reads only the control word sequence number (bytes 2 and 3), the timestamp and the
SSRC, and ignores bytes 0, 1 and 4 to 7.

Ingress: timeslot bus to packets
--------------------------------

A byte is taken in each cycle with ``ts_in_valid`` high, for the circuit ``ts_in_circuit``. There is no back pressure.
Bytes of a disabled or out-of-range circuit are ignored.

After its enable, a circuit is not aligned, and ignores bytes until one with ``ts_in_fsync`` high. That byte is payload
byte 0 of a packet. Each later byte is the next payload byte. A byte with ``ts_in_fsync`` high whose position within
the frame (its byte count since the packet began, modulo ``timeslots``) is not zero restarts the packet: the bytes
gathered so far are discarded and the byte becomes payload byte 0. When P bytes are gathered the packet is complete.

Each circuit has two packing halves of 64 bytes. A packet is gathered in a free half, and is queued when complete. A
queued half is free again once its last payload beat has left on ``psn_out``. If no half is free when a packet's first
byte arrives, the whole packet (its P bytes) is dropped. At its last byte TX_OVERFLOWS counts one, and the sequence
number and timestamp advance as if it had been sent, so the far end sees a gap. A dropped packet that a disable cuts
short is neither counted nor advanced. A restarted packet keeps its half. A dropped packet that a misplaced
``ts_in_fsync`` restarts ends there uncounted, and the restart byte looks for a free half like any other first byte.

Each packet carries the circuit's sequence number and RTP timestamp. Both are set when the circuit is enabled (the
sequence number to 0, the timestamp to the value of the block's cycle counter in that cycle), and advance after every
packet, sent or dropped, by 1 and by frames x 9,720 (modulo 2^16 and 2^32).

The block's cycle counter is 0 in the first cycle after the core reset ends and counts every ``clk_core`` cycle.

Packets leave in the order in which they were completed. ``psn_out`` follows the valid/ready rule: a beat transfers in a
cycle with ``psn_out_valid`` and ``psn_out_ready`` both high, and while ``psn_out_valid`` is high and ``psn_out_ready``
low the outputs hold. With ``psn_out_ready`` held high a packet's beats leave on consecutive cycles. A packet that has
started is finished, and the payload type in its header is the one in force when its header was built. A core reset
is the exception. ``psn_out_valid`` is low from the fourth ``clk_core`` edge after ``rst_n`` falls, whatever
``psn_out_ready`` is, so a packet that is leaving then ends without its last beat.

Disabling a circuit discards its queued halves that have not started to leave. A half that is leaving is finished.
A half starts to leave when its first header beat enters the block's output queue, which holds at most four beats
ahead of the port. A new half enters it only in a cycle in which a beat transfers or the queue is empty, so during
back pressure no half of a disabled circuit leaves unless its first beat was already queued.

Egress: packets to jitter buffers
---------------------------------

``psn_in_ready`` is high whenever the core is ready (see Resets), and the block then takes a beat in every cycle with
``psn_in_valid`` high. Pauses between beats are allowed anywhere. The cycle counter value when the second header beat is
taken is the packet's arrival time.

Checks at the header. A packet ends with a header error, counted in HEADER_ERRORS and with no other effect, if
``psn_in_last`` is set on one of its header beats, if a header beat's keep is not 0xFF, if the SSRC's bits 31:6 differ
from SSRC_BASE[31:6], or if its circuit is out of range. A packet of a circuit that is disabled is counted in the
circuit's RX_DROPPED and has no other effect. The header checks come first, so a packet with a header error counts
only in HEADER_ERRORS, whether its circuit is enabled or not. A disable alone does not stop a packet whose circuit was
enabled at its header checks. It ends by its class, with the ACR update and any frequency word that its class brings.

Check at the last beat. The payload is well formed when every beat before the last has keep 0xFF, the last beat's keep
is a run of one to eight ones from bit 0, and the payload length 8 x (payload beats - 1) + (ones in the last keep)
equals the circuit's P. A packet that fails counts one RX_DROPPED, and has no effect on sequence state, slots or the
ACR, with one exception given under Acquisition.

Classification. A packet of an enabled circuit with sequence number q is classified against the sequence number being
played, v, and the expected sequence number e (see Playout). Let d = q - v as a signed 16-bit difference.

==================================================  =============================================================
Case                                                Outcome
==================================================  =============================================================
circuit not acquired                                re-centre (below)
d <= 0, and the late run is at least K - 1          re-centre
d <= 0                                              late: dropped, RX_LATE + 1, late run + 1
d >= K, and the previous packet was outside         re-centre
d >= K                                              outside: dropped, RX_DROPPED + 1, outside flag set
1 <= d <= K - 1, slot not empty                     duplicate: dropped, RX_DUPLICATE + 1
1 <= d <= K - 1, slot empty                         accepted into slot (playing slot + d) mod K
==================================================  =============================================================

A packet accepted into a slot counts RX_ACCEPTED + 1. If q - e (signed) is below zero it also counts RX_MISORDERED + 1
and e is unchanged, otherwise e becomes q + 1. Every well-formed packet that is not late clears the late run, and every
well-formed packet that is not outside clears the outside flag. Counters, e, the late run and the outside flag change
only at a well-formed last beat. A malformed packet counts RX_DROPPED instead of its class.

Slots. Each slot is empty, filling or full. An accepted packet makes its slot filling at once, so that a copy arriving
7 cycles behind it is a duplicate. A well-formed last beat makes a filling slot full. A malformed one makes it empty
again. Payload beat j of a packet is written to word j of its slot, holding payload bytes 8j to 8j + 7.

Acquisition. A circuit is not acquired after its enable. A re-centring packet with sequence number q takes slot
s0 = (playing slot + 2) mod K, which becomes filling at once (any packet that was in it is given up). At a well-formed
last beat every other slot of the circuit becomes empty, s0 full, v = q, e = q + 1, the playing slot s0, the playout
waits for its fill (see Playout), the circuit is acquired and both runs are cleared. A re-centre completes at its
well-formed last beat even if a turn took s0 while it arrived. At a malformed last beat s0 becomes empty and nothing
else changes. This loss of the packet in s0 is the one effect that a malformed packet can have. A re-centring packet
counts RX_ACCEPTED + 1 and never RX_MISORDERED.

Playout: jitter buffers to timeslot bus
---------------------------------------

A request (``ts_out_req`` high) in cycle t is answered on ``ts_out_data`` in cycle t + 8, exactly. Requests may come in
every cycle, for any circuits. ``ts_out_data`` holds its value between answers.

Each circuit is in one of three playout states. A circuit that is disabled or not acquired is idle. An acquired circuit
waits after re-centring, and plays once started. Requests of an idle or waiting circuit are answered with its idle
pattern (IDLE field of PLAYOUT_CONFIG). A waiting circuit starts at a request with ``ts_out_fsync`` high, if the
number of full slots of the circuit is at least its jitter target (TARGET field), and that request already takes the
first byte.

While playing, every request takes the next payload byte b (0 to P - 1) of the playing slot, which holds sequence
number v. ``ts_out_fsync`` is not checked while playing, so the framers must request exactly ``timeslots`` bytes per
frame. After byte P - 1 the slot becomes empty, v advances by one and the playing slot by one (modulo K).

A turn begins with the request for byte 0. If the slot is not full then, the packet is lost: RX_LOST counts one, the
slot becomes empty (a packet still arriving into it then ends as late), and the turn's P bytes are the idle pattern.

Depth adaptation is off unless PLAYOUT_CONTROL.ADAPT is set, and no window runs while ADAPT is 0. It then measures the
fill (full slots of the circuit, the starting one included) at each turn begin, over windows of 2^WINDOW turns. A
window closes at the first turn begin at which the number of its turns, that one included, is a multiple of 2^WINDOW,
so a change of WINDOW applies to the window in progress. That turn is the window's last, and the smallest fill is
compared with the TARGET in force at its begin. If the smallest fill exceeded the target, the next turn is skipped. At
the end of the window's last turn, the skipped turn's slot becomes empty (a packet still arriving into it then ends as
late) and v advances by two. If the smallest fill was zero, the next turn is a pause, which plays the idle pattern and
does not advance v. Otherwise nothing changes. A pause turn is not a turn of the window, so its fill is not measured
and it does not count towards the window's length. A re-centre restarts the window and cancels a skip or pause that
is still due.

ACR: frequency words
--------------------

Every packet accepted into a slot or re-centring updates its circuit's ACR state once its last beat has proved it
well formed. With arrival time a and timestamp s, the delay is x = (a - s) mod 2^24 cycles. The state is the window
minimum m (24 bits), the packet count of the window c, the reference r (32 bits, signed, 8 fractional bits) and the
integrator I (48 bits, signed). All arithmetic below is exact, with sat(n) clamping to the n-bit signed range.

1. A re-centring packet sets r = x x 256 and c = 0 first. Enabling a circuit sets I = 0.
2. m = x if c = 0, else the smaller of m and x, where x < m when (x - m) mod 2^24 is at or above 2^23.
3. c = c + 1. If c < 2^ACR_CONTROL.WINDOW the update ends here, with no frequency word.
4. Window end: the error is E = (r - m x 256) as a signed 32-bit value. Then
   I = sat48(I + sat48(E x 2^KI)), U = sat48(I + sat48(E x 2^KP)) and u = floor(U / 2^16) (32 bits, signed).
5. The word freq_word = (FREQ_NOMINAL + u) mod 2^32 is sent with the circuit.
6. r = (r - floor(u x frames x 2^WINDOW / 2^8)) mod 2^32, and c = 0.

An update uses KP, KI and WINDOW as they stand in one cycle of its schedule, cycle t + 5 when its second header beat
is taken in cycle t.

The unit of u is 2^-16 cycles per frame, a frequency offset of 1 / (9,720 x 2^16), about 1.57e-9. A far end whose
service clock is fast makes x fall, E rise, and u rise until the reference r falls as fast as x.

A frequency word leaves with ``freq_valid`` high for one cycle, no earlier than 9 cycles after the second header beat of
its packet and within 3 cycles after the later of that cycle and the packet's last beat. Words leave in packet order.
A packet that is not accepted or not well formed changes no ACR state and sends no word. A well-formed packet
accepted into a slot keeps its ACR update and any frequency word even when the playout takes that slot while it
arrives, at whatever edge the turn begins. It still ends as late, with RX_LATE + 1 and late run + 1, and its payload
is not played.

Registers
---------

Registers are 32 bits wide at byte addresses (``paddr`` bits 1:0 are ignored). Global registers lie below 0x800. The
registers of circuit c lie at 0x800 + 0x40 x c. Reserved bits read as 0 and are ignored on writes.

=======  ==================  ===  ===========  ======================================================
Address  Register            Acc  Reset        Fields
=======  ==================  ===  ===========  ======================================================
0x000    ID                  RO   0xCE50nn01   bits 15:8 are CIRCUITS
0x004    STATUS              RO   0x00000001   0: READY (the core is ready)
0x008    SSRC_BASE           RW   0            31:6: BASE
0x00C    FREQ_NOMINAL        RW   0            31:0: nominal frequency word
0x010    ACR_CONTROL         RW   0            4:0: KP, 12:8: KI, 18:16: WINDOW
0x014    PLAYOUT_CONTROL     RW   0            3:0: WINDOW, 4: ADAPT
0x018    HEADER_ERRORS       RO   0            31:0: packets with a header error
0x01C    TX_OVERFLOWS        RO   0            31:0: packets dropped for want of a free half
=======  ==================  ===  ===========  ======================================================

=========  ==================  ===  ===========  ====================================================
Offset     Register            Acc  Reset        Fields
=========  ==================  ===  ===========  ====================================================
0x00       CIRCUIT_CONFIG      RW   0            0: ENABLE, 12:8: TIMESLOTS - 1, 21:16: FRAMES - 1,
                                                 30:24: PAYLOAD_TYPE
0x04       PLAYOUT_CONFIG      RW   0x000001FF   7:0: IDLE, 11:8: TARGET
0x08       CIRCUIT_STATUS      RO   0            0: ENABLED, 1: ACQUIRED, 2: PLAYING, 7:4: K,
                                                 31:16: v, the sequence number being played. v is
                                                 0 from an enable until the first re-centre. A
                                                 disable itself changes neither ACQUIRED nor v. K
                                                 follows TIMESLOTS and FRAMES at all times, and is
                                                 0 while P lies outside 40 to 64
0x0C       TX_SEQUENCE         RO   0            15:0: sequence number of the next packet
0x20       RX_ACCEPTED         RO   0            31:0, counts modulo 2^32, like the others below
0x24       RX_LOST             RO   0
0x28       RX_LATE             RO   0
0x2C       RX_DUPLICATE        RO   0
0x30       RX_MISORDERED       RO   0
0x34       RX_DROPPED          RO   0
=========  ==================  ===  ===========  ====================================================

Accesses and their errors. An access ends with ``pslverr`` and has no effect when the core is not ready (also one
already in flight when the core enters reset), when its address is unmapped (offsets 0x10 to 0x1C, 0x38 and 0x3C,
circuits at or above CIRCUITS, global addresses from 0x020 to 0x7FC), or when it writes a read-only register. A read
that ends with ``pslverr`` returns 0. While the core is ready, an access ends within 8 ``pclk`` cycles plus 16
``clk_core`` cycles from the start of its setup phase, at any ratio of the two clocks, also when it directly follows
another access and under any traffic. While the pclk side sees the core not ready (see Resets), an access ends with
``pslverr`` one ``pclk`` cycle after its setup phase, with no wait state.

CIRCUIT_CONFIG writes. A write that keeps ENABLE at 1 and changes TIMESLOTS or FRAMES ends with ``pslverr`` and has no
effect, because those fields shape the circuit's ring. A write that sets ENABLE from 0 to 1 ends with ``pslverr`` and
has no effect when P lies outside 40 to 64, when TARGET is not from 1 to K - 1, or while a half of the circuit is still
queued or leaving. A successful enable clears the circuit's slots, playout, alignment and acquisition, sets I = 0 and
restarts its sequence number and timestamp. PAYLOAD_TYPE can be changed at any time.

PLAYOUT_CONFIG writes. While the circuit is enabled, a write whose TARGET is not from 1 to K - 1 ends with ``pslverr``
and has no effect. IDLE and a valid TARGET take effect at once.

Counters. RX_ACCEPTED to RX_DROPPED live in the context memory and are cleared only by the core's memory clear after
reset. An event is visible to a counter read that begins at least 128 cycles after the event. For nearer pairs the
order is free. (The bound covers the worst burst, in which every circuit loses a turn in consecutive cycles.)
HEADER_ERRORS and TX_OVERFLOWS follow the same rule.

Where requests meet
-------------------

================================================  =================================================================
Requests                                          Outcome
================================================  =================================================================
two packets of one circuit 7 cycles apart          the second sees every effect of the first (slots, e, runs, ACR)
copy of a packet 7 cycles behind it                duplicate, because the slot is already filling
packet for the slot whose turn begins              the playout wins: the turn is lost, the packet ends as late
packet behind the sequence being played            late, never stored
APB counter read and traffic of the circuit        order free within 128 cycles (above)
configuration write and a running circuit          rejected with ``pslverr`` where listed above
write of a global register and traffic             each header check, ACR update or turn sees the old or the new
                                                   value of SSRC_BASE, FREQ_NOMINAL, ACR_CONTROL or PLAYOUT_CONTROL
disable while a half of the circuit is leaving     the half is finished, queued halves are discarded
core reset and an APB access in flight             the access ends with ``pslverr``
APB reset alone                                    the core keeps running, the pclk side returns to idle
================================================  =================================================================

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and taken into their own domains through two-flop synchronizers.
Every flop has a synchronous reset or none, so each clock must run while its reset is held.

==========  ===================================  ==========================================================
Reset       Minimum length                       Effect of that reset alone
==========  ===================================  ==========================================================
rst_n       4 clk_core cycles (51.44 ns, 2.6     core registers and counters at reset, then a 256-cycle
            pclk cycles at 50 MHz)               memory clear. APB accesses end with ``pslverr`` until the
                                                 core is ready. ``psn_out_valid`` falls at the fourth
                                                 edge (below) whatever ``psn_out_ready`` is, which cuts
                                                 a packet leaving on ``psn_out`` short of its last beat
presetn     3 pclk cycles plus 4 clk_core        the APB side returns to idle. The core keeps running, and
            cycles, which at 50 MHz is 6 pclk    an access in flight in the core completes there unseen
            cycles (120 ns, 9.3 clk_core
            cycles)
==========  ===================================  ==========================================================

The length of ``rst_n`` has no ``pclk`` term, because the pclk side learns of a core reset from the core-ready level,
which stays low for at least the 256 cycles of the memory clear (3.3 us). The ``presetn`` rule holds for any ratio of
the two clocks once it is rounded up to whole ``pclk`` cycles, and it exceeds 6 ``pclk`` cycles only when ``pclk``
runs faster than 58 MHz. Because the core must see the APB request fall, ``clk_core`` must also run while ``presetn``
is held. Both resets may be asserted together, each for its own minimum length.

The core is ready from the end of the memory clear until the next core reset. While it is not ready ``psn_in_ready``
is low, ``psn_out_valid`` and ``freq_valid`` are low, requests are answered with 0xFF, and timeslot bytes are ignored.
``psn_in_ready`` is low from the third ``clk_core`` edge after ``rst_n`` falls, and ``psn_out_valid`` and
``freq_valid`` are low from the fourth. Because ``rst_n`` is asynchronous, an edge close to its fall may miss it, and
the count then starts one edge later.
The core is ready at the latest 270 cycles after ``rst_n`` rises, and the pclk side sees it within 4 ``pclk`` cycles
more. An access that begins in the first ``pclk`` cycle after ``presetn`` rises is served normally.
