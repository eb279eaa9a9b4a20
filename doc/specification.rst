.. ------------------------------------------------------------------
.. specification.rst   Vervet-FLC block specification
.. ------------------------------------------------------------------

==================================
Vervet-FLC Flit Converter
==================================

1. Design
=========

Vervet-FLC joins port A, which carries latency-optimized 256-byte CXL 3
flits, to port B, which carries standard 256-byte flits. One block serves one
switch port pair of a 64-lane switch, with eight such blocks on the die. It
lets latency-optimized hosts reach memory expanders that accept only standard
flits.

Each direction receives a flit as eight 32-byte beats, corrects it with the
forward error correction (FEC), checks its CRC, maps its slots into the other
layout, builds a new header, CRC and FEC, and sends it through the output
port's retry buffer. Each port terminates its own link, so the block keeps
one sequence space, one retry buffer and one replay timer per port. A
register port on its own management clock holds the replay timers and the
error counters.

The block is one flat level, ``vervet_flc``, in ASAP7. It runs at 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C), has about 91,000 placed cells and
twelve SRAM macros, and carries 32 GB/s each way. The plan's estimate of
50,000 cells was corrected from the first synthesis (section 8.1). The ports, the stream
protocol and the registers are specified in the Vervet-FLC Interface
document.

The main figures are listed in the table below.

======================================  =========================================
Item                                    Value
======================================  =========================================
Clock                                   pclk, 1.000 ns; cfg_clk, 10 ns
Throughput                              one 32-byte beat per cycle each way
A to B latency, error free              12 cycles (limit 13)
B to A latency, error free              15 cycles (limit 18), behind no split flit
Staging                                 8 flits per direction
Retry buffer (``RETRY_FLITS``)          32 flits per port
Sequence numbers                        6 bits, modulo 64
Macros                                  8 fakeregfile_64x64, 4 fakeram_256x128
======================================  =========================================

2. Flit formats
===============

2.1 Bytes, beats and lanes
--------------------------

A flit has 256 bytes, numbered 0 to 255, and crosses a port as eight beats.
Beat n carries bytes 32n to 32n+31, and byte j of a beat lies on data bits
8j+7 to 8j. Bit 7 is the most significant bit of a byte. The 256-bit stream
is four 64-bit lanes, and lane L carries bits 64L to 64L+63.

2.2 Layouts
-----------

The two layouts differ in the CRC and in slot 7. Slot 0 has 14 bytes, slots
1 to 6 and 8 to 14 have 16 bytes. Slot 7 has 12 bytes in layout A and 16 in
layout B. The byte map is given in the following table.

==========  ========================================  ==================================
Bytes       Port A (latency-optimized)                Port B (standard)
==========  ========================================  ==================================
0-1         flit header                               flit header
2-15        slot 0                                    slot 0
16-111      slots 1-6                                 slots 1-6
112-121     slot 7, bytes 0-9                         slot 7, bytes 0-9
122-127     CRC of half 0                             slot 7, bytes 10-15
128-129     slot 7, bytes 10-11                       slot 8, bytes 0-1
130-241     slots 8-14                                slots 8-14 end at 239; credit at 240-241
242-243     credit field                              CRC, bytes 0-1
244-249     CRC of half 1                             CRC, bytes 2-7
250-255     FEC check bytes                           FEC check bytes
==========  ========================================  ==================================

Half 0 of an A flit is bytes 0 to 127 and half 1 is bytes 128 to 255. An
empty slot has all its bytes zero.

2.3 Header
----------

The header is the 16-bit value H, with H[7:0] in byte 0 and H[15:8] in
byte 1. It belongs to the link of the port that carries it, so every egress
builds a new one. Its fields are given below.

========  ======  ==============================================================
Bits      Name    Meaning
========  ======  ==============================================================
1:0       type    01 payload, 10 NOP (control only), 00 and 11 reserved
2         nak     1: the sender's receive side asks for a replay from ``ack``
8:3       seq     sequence number of a payload flit; 0 in a NOP flit
14:9      ack     next sequence number that the sender's receive side expects
15        --      reserved, sent as 0 and ignored
========  ======  ==============================================================

A NOP flit has all bytes other than the header, CRC and FEC equal to zero. A
received flit of a reserved type whose CRC passes is consumed, and its ack
and nak fields are not used. On port B it counts in B_FORMAT_ERRORS.

2.4 CRC
-------

Both CRCs are computed over the message bits in transmission order, byte 0
first and each byte from bit 7 to bit 0. The remainder starts as all ones,
the message polynomial times x^r is divided by the generator G, and the
remainder is neither reflected nor inverted. The CRC field holds the
remainder most significant byte first, at the lowest byte address.

==========  ======  ==========================================  ===============  ======
CRC         r       G (x^r term implied)                        Covers bytes     Field
==========  ======  ==========================================  ===============  ======
A half 0    48      0x2FB1C6DB1FE3                              0-121            122-127
A half 1    48      0x2FB1C6DB1FE3                              128-243          244-249
B           64      0x42F0E1EBA9EA3693                          0-241            242-249
==========  ======  ==========================================  ===============  ======

The CRC is affine in the message, so for an error pattern e the CRC of the
corrected message equals the raw CRC XOR crc0(e), where crc0 is the same CRC
with an initial remainder of zero. The corrected verdict of section 5.2 uses
this.

2.5 FEC
-------

The FEC is a single-byte-correcting code over GF(2^8), with the primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02, in three
interleaves. Interleave i holds every byte j below 250 with j mod 3 = i, at
code position p = floor(j / 3) + 2, and its two check bytes P_i at byte
250 + 2i (position 0) and Q_i at byte 251 + 2i (position 1). Interleave 0
has 84 data bytes and interleaves 1 and 2 have 83.

A valid codeword c of an interleave meets S0 = XOR of c_p = 0 and S1 = XOR
of c_p * alpha^p = 0. The sender forms D0 as the XOR of the data bytes and
D1 as the XOR of each data byte times alpha^p, and then sets
Q = (D0 XOR D1) / (1 XOR alpha) and P = D0 XOR Q.

The receiver computes S0 and S1 for each interleave. The result is given
below, with n the number of data bytes of the interleave.

=================================  ==========================================================
Syndromes                          Result
=================================  ==========================================================
S0 = 0 and S1 = 0                  no error
S0 /= 0 and S1 /= 0                p = (log S1 - log S0) mod 255; if p <= n + 1, the byte at
                                   p is corrected by XOR with S0, else uncorrectable
exactly one of them zero           uncorrectable
=================================  ==========================================================

A correction in a check byte changes no data. The CRC decides whether a
correction is used (section 5.2).

3. Conversion
=============

3.1 A to B
----------

A B flit is built from an A flit as follows, and the header, CRC and FEC are
built new. Slot 7 is joined from its two parts and padded with four zero
bytes, and slots 8 to 14 with the credit field move down by two bytes.

============  =============================
B bytes       Taken from
============  =============================
2-121         A bytes 2-121
122-123       A bytes 128-129
124-127       zero
128-241       A bytes 130-243
============  =============================

When half 1 fails (section 5.3), B bytes 112 to 241 are sent as zero, which
empties slots 7 to 14 and the credit field. When a replayed flit has its
even half dropped, B bytes 2 to 111 are sent as zero, which empties slots 0
to 6.

3.2 B to A
----------

An A flit is built from a B flit by the inverse map: A bytes 2 to 121 from B
bytes 2 to 121, A bytes 128 to 129 from B bytes 122 to 123, and A bytes 130
to 243 from B bytes 128 to 241. This holds whenever bytes 12 to 15 of slot 7
(B bytes 124 to 127) are zero after correction.

3.3 Split flits
---------------

A B flit in which any of B bytes 124 to 127 is non-zero after correction
carries a slot 7 of 16 bytes, which no 12-byte A slot 7 can hold. Such a
flit is a split flit. It is sent whole and in order as two A flits that
follow each other, each with its own sequence number, header, CRCs and
FEC. The map is given in the following table, and every A byte that it does
not name is zero.

==========  ==================================  ====================================
A bytes     First A flit                        Second A flit
==========  ==================================  ====================================
2-95        B bytes 2-95 (slots 0 to 5)         zero
96-111      B bytes 96-111 (slot 6)             B bytes 112-127 (slot 7)
112-121     zero (slot 7 empty)                 zero (slot 7 empty)
128-129     zero                                zero
130-241     zero                                B bytes 128-239 (slots 8 to 14)
242-243     zero                                B bytes 240-241 (credit field)
==========  ==================================  ====================================

In the second A flit, B slot 7 takes the place of A slot 6, and A slots 0
to 5 and 7 are empty. A receiver that takes the non-empty slots of the two
A flits in order therefore sees B slots 0 to 14 in their own order, and the
credit field after them. No slot waits in flops. Both A flits are read from
the B flit's staging slot, which stays allocated until the second A flit's
last row has been read, and both use the same correction (section 5.2).

The rule keeps strict order at the cost of rate. A split flit takes 16
cycles of port A for eight cycles of port B, so traffic in which every B
flit is split is carried at half rate (section 5.7). The other rule, which
fills later A flits with the displaced slots, lets slot 0 run ahead of its
own slots and needs a backlog of 16-byte slots held outside staging, which
the area of the released outline does not allow.

The test of B bytes 124 to 127 is made at the ingress, on the bytes as
corrected when the flit's final verdict uses a correction (section 5.2),
and is kept with the flit in the egress queue. The egress does not test
the bytes it reads.

4. Link layer
=============

4.1 Sequence numbers and acknowledgements
-----------------------------------------

Each port runs one link with its partner. Payload flits carry a 6-bit
sequence number, and each side acknowledges cumulatively: the ack field of
every flit it sends is the next sequence number its receive side expects.
The sequence space of 64 is twice the retry depth of 32, so an ack is never
ambiguous.

4.2 Transmit side and retry
---------------------------

The transmit side keeps ``next_seq`` and ``ack_ptr``, the oldest
unacknowledged flit. The retry buffer holds the flits from ``ack_ptr`` to
``next_seq`` - 1, at most 32. While 32 are unacknowledged, no new payload
flit starts, although NOP flits still can.

A received ack A is valid when (A - ack_ptr) mod 64 <= (next_seq - ack_ptr)
mod 64, and it then sets ack_ptr to A and frees the flits before it. An
invalid ack is ignored. A valid ack with nak set also requests a replay from
A, unless A equals next_seq.

The replay timer counts cycles while flits are unacknowledged and no replay
is running. It is held at zero during a replay, and every ack that frees a
flit restarts it. When it reaches the value of the port's REPLAY_TIMEOUT
register, a replay from ack_ptr is requested and the port's TIMEOUTS
counter counts. A value of 0 gives a timeout of 65,536 cycles, because the
16-bit count wraps. The timer cannot be turned off, because a receive side
sends one NAK per loss (section 4.3, item 5), so a replayed flit that is
lost again is resent only on a timeout.

A replay resends the flits from its start to next_seq - 1 in order, each
with its own sequence number. The retry buffer holds each flit's beats as
they left the layout mux, before the header, CRC and FEC were added, so a
replayed flit gets a new header with the current ack and nak and a new CRC
and FEC. An old acknowledgement is therefore never sent again. A NAK that
arrives during a replay restarts the replay from its sequence number at the
next flit boundary. An ack that frees flits ahead of the replay point moves
the replay point to ack_ptr.

An egress chooses its next flit at each flit boundary in this order: a
replayed flit, a forwarded flit that is due (section 5), a NOP flit
(section 4.4).

4.3 Receive side
----------------

The receive side keeps ``expected_seq``. A received flit is handled as
follows, in this order.

1. If the header fails its CRC after correction, the flit is discarded, its
   ack and nak are not used, and a NAK is raised (item 5).
2. The ack and nak fields are passed to the port's transmit side. This holds
   for every flit whose header passes, NOP flits and flits discarded below
   included, so a full staging memory or a pending replay never stops the
   acknowledgements of the reverse direction.
3. A NOP flit is consumed here.
4. A payload flit with seq = expected_seq is accepted when its payload passes
   (section 5) and staging has room, and expected_seq then counts up. A
   payload flit with a sequence number among the 32 before expected_seq is a
   duplicate. A duplicate whose payload fails is a CRC failure. One whose
   payload passes is dropped without a count, but it makes an ack pending,
   so that an ack lost on the way to the partner is sent again. Without
   this, a partner whose last ack was lost would replay forever while the
   reverse direction is idle. Any other sequence number is a sequence
   error and counts in SEQ_ERRORS.
5. A flit lost to a CRC failure, a full staging memory or a sequence error
   raises a NAK, unless one is already outstanding. The NAK is sent once, in
   the next flit that the port transmits, and stays outstanding until the
   flit with seq = expected_seq is accepted. Until then every other payload
   flit is dropped (go-back-N). A NAK not yet sent when that flit is
   accepted is still sent, with the current ack.

An ack is pending when expected_seq differs from the ack field last sent, or
a NAK is waiting to be sent.

4.4 NOP flits
-------------

An egress sends a NOP flit when an ack is pending and it has no replayed or
forwarded flit to send. It starts a NOP only when its direction holds no
flit that can be forwarded (no payload beat in the ingress, no flit in
staging and none in the egress pipeline), or when a forwarded flit waits
because 32 flits are unacknowledged. A flit whose received header, before
any check, says NOP is never forwarded, so it does not count. A partner
that acknowledges every flit with a NOP of its own would otherwise keep the
ingress busy and hold back this port's acks. The second case is needed because otherwise two blocks whose
retry buffers are both full, each with flits waiting, would never send each
other the acks that free them. A forwarded flit leaves at least five cycles after its
input's last beat, and its first beat arrives at least seven cycles before
that, so a flit that begins to arrive while a NOP is being sent is due no
earlier than the NOP's end. At full transmit rate a NOP therefore never
delays a forwarded flit, and an acknowledgement that waits is carried in the
header of the forwarded flit instead. With tx_ready high every second or
fourth cycle, a NOP can delay the next forwarded flit by up to seven transmit
slots, because no start rule can foresee a flit that has not begun to
arrive. NOP flits consume no sequence number and are not kept in the
retry buffer.

4.5 Acknowledgement window
--------------------------

At full rate flit k + 32 needs the retry rows of flit k 256 cycles after flit
k's beat 0 left, less the time that the egress reads ahead and the time that
the ingress needs to trust the ack. The partner must therefore start the flit
that carries the ack within the window below, counted at the pins from the
last beat of flit k to the first beat of the acknowledging flit. A later ack
costs throughput but no data.

======  ===================================================  ==============
Port    Derivation                                           Window
======  ===================================================  ==============
B       256 - 7 (beats 1-7) - 4 (read ahead of beat 0)       235 cycles
        - 10 (B header trusted in its cycle 9, used in 10)
A       256 - 7 - 3 (read ahead) - 6 (A header trusted in    240 cycles
        its cycle 5 from the half 0 CRC, used in 6)
======  ===================================================  ==============

If the acknowledging flit is held for correction (on port A, its half 0),
its header is trusted at the final verdict in the flit's cycle 13. That is
four cycles later on port B and eight on port A, and the window is shorter
by as much.

5. Half release and schedules
=============================

Cycle n is the cycle in which beat n of an input flit is on the pins at full
rate. The input register holds beat n in cycle n+1. A value "registered in
cycle n" is held in a register during cycle n.

5.1 A to B schedule
-------------------

The A to B direction keeps the schedule below at full rate.

=======  ===================================================================
Cycle    Event
=======  ===================================================================
1-8      beat in the input register; CRC and FEC syndrome terms; beat
         written to staging
5        half 0 release or hold registered from its raw CRC
8        staging row 0 read (one row ahead of the B beat being formed)
9        half 1 release or hold registered from its raw CRC; FEC syndromes
10       FEC error locations and values registered; B beat 0 steered
11       B beat 0 gets its header, CRC and FEC terms
12       B beat 0 on the pins, five cycles after A beat 7 (limit 13)
13       final verdict of a held half registered; B beat 3 steered with it
=======  ===================================================================

Each B beat k needs A rows k and k+1, so staging is read one row ahead of
the beat being formed. B beat 3 is the first beat that carries bytes of
half 1 (slot 7 and its padding), and it is steered in cycle 13, the cycle in
which a held odd half gets its final verdict.

Each B flit starts five cycles after the last beat of its A flit, and never
before the previous B flit ends, so flits never reorder and staging absorbs
any lag. In L0p on port A the offset counts from the actual last beat. A
held half 0 delays the flit until the cycle after its final verdict, so its
B beat 0 is on the pins in cycle 18 when port B is idle. The lag lasts until
a gap on port A.

5.2 Decisions and the table
---------------------------

A half that passes its raw CRC is released at once and is never corrected.
A half that fails is held. It is released corrected when the CRC of the
corrected half passes and no interleave is uncorrectable, and otherwise it
fails. Only corrections that lie in a held half are used, both for its
verdict and for the data, because the FEC can name a false location when an
interleave has two bad bytes. A B flit follows the same rule as a whole.

Each staging slot has a table entry with both half decisions, the correction
of each interleave (byte, value and whether it is used), and the drop-even
flag of section 5.3. A held half's final verdict overwrites its entry.
In the cycle before B beat 0 is steered, the entry is loaded into the select
registers of half 0. The select registers of half 1 are loaded in the cycle
before B beat 3 is steered, and in that cycle a final verdict that is being
registered is taken directly, so a corrected odd half is forwarded corrected
in the same B flit. One register per half would not serve, because at full
rate the next flit's decisions arrive while the current flit is still
leaving.

5.3 Odd-half failure
--------------------

If half 0 fails, the whole flit is discarded and NAKed. If half 0 is
released and half 1 fails, the B flit is closed with slots 7 to 14 and the
credit field empty, port A gets a NAK for that sequence number, and every
later A flit is discarded until the replay arrives. At full rate the next
flit's half 0 decision falls in the same cycle as this final verdict, and
the failure wins, so that flit is discarded too.

In the replayed flit, slots 0 to 6 are dropped, slot 7 is taken whole from
both halves and the odd half is forwarded, in a B flit of its own. Such a
flit leaves only once its half 1 is released. A held half 1 delays it by
six cycles, like a held half 0, and its B beat 0 is on the pins in cycle 18
when port B is idle. If the replayed flit's half 0 fails, slot 7
cannot be rebuilt, and if its half 1 fails again, nothing is sent. In both cases the flit is discarded while the
first NAK is still outstanding, so no second NAK is sent, and the partner's
replay timer resends the flit.

5.4 B to A schedule
-------------------

The B to A direction keeps the schedule below at full rate.

=======  ===================================================================
Cycle    Event
=======  ===================================================================
1-8      beat in the input register; CRC-64 and FEC syndrome terms; beat
         written to staging
9        raw CRC decision registered; FEC syndromes
10       FEC error locations and values registered
12       staging row 0 read
13       final verdict of a held flit registered; A beat 0 steered with it
14       A beat 0 gets its header, CRC and FEC terms
15       A beat 0 on the pins, eight cycles after B beat 7 (limit 18)
=======  ===================================================================

Each A flit starts eight cycles after the last beat of its B flit, and
never before the previous A flit ends. In L0p on port B the offset counts
from the actual last beat.

A beat k needs the last two bytes of B row k-1 and B row k, so no read
ahead is needed. The egress builds the CRC of half 0 into beat 3 and the CRC
of half 1 and the FEC into beat 7 as the beats pass. Every B flit has its
final verdict before its first A beat is steered.

5.5 Egress pipeline and tx_ready
--------------------------------

Each egress has three stages: the staging or retry read, the layout mux with
empty-slot masks and correction, and the header, CRC and FEC insertion. The
retry buffer is written from the second stage, and a replay reads it in
place of staging. The output register is held while tx_valid is high and
tx_ready is low. A small output FIFO, cut through when empty, takes the
beats that are in flight when tx_ready falls, and the read stage issues
beats against the FIFO's free entries, so tx_ready drives only the output
register. At full rate no cycle is added.

5.6 Low power modes (L0p)
-------------------------

In L0p, beats on a receive stream come every second or fourth cycle, and a
transmit stream's tx_ready is high every second or fourth cycle. A slower
input only spaces the output flits. A slower output fills staging, and a new
flit that arrives with staging full is discarded and NAKed as a CRC failure
would be, so the partner's replay throttles the input. No data is lost.

5.7 Split flits
---------------

The first A flit of a split flit (section 3.3) keeps the schedule of
section 5.4, and the second is due as soon as the first has been issued.
At full rate its beat 0 is on the pins in cycle 23, eight cycles after the
first A flit's. This is the latency of the moved slots (B slots 7 to 14 and
the credit field), counted from B beat 0 to beat 0 of the A flit that
carries them.

The second A flit needs no later B flit. It is chosen at the next flit
boundary by the order of section 4.2, so only a replay on port A or a full
retry buffer (32 A flits unacknowledged) can hold it back, as either would
hold back any forwarded flit. Until its last row has been read, the split
flit holds its staging slot, so it counts as a flit that can be forwarded in
the NOP rule of section 4.4. While port A's acks are pending, no NOP starts
ahead of the second A flit, and its header carries them.

A split flit takes eight more cycles of port A than of port B. In a
full-rate burst every later flit leaves those eight cycles late, so a B flit
behind m split flits has a latency of 15 + 8m cycles. The lag shrinks by the
length of every gap between B flits, and a gap of eight cycles clears the
lag of one split flit. The latency bound of 18 cycles is stated for flits
that find no lag ahead of them. One split flit in a full-rate burst of
clean flits leaves port B's accepted rate at 1,000 beats per kcycle, since
staging holds the one extra flit. Staging fills when the lag passes about
40 cycles, that is after about five split flits without a gap.

When every B flit is split, port A can carry only half of port B's rate.
Port B is then slowed by the overflow rule of section 6.1: a new flit that
arrives with staging full is discarded, counted in B_OVERFLOWS and NAKed,
and the partner replays it (go-back-N). The header of every flit whose CRC
passes still gives its ack and NAK to port B's transmit side (section 4.3),
so the A to B direction keeps its own rate. With both ports at full rate
the testbench measures 500 accepted B beats per kcycle, the half rate that
port A can carry, while the A to B direction keeps 1,000 (section 11.3).

Errors and mode changes treat the two A flits as two forwarded flits.

* A later B flit that fails its CRC, or finds staging full, is discarded and
  NAKed as usual. The split flit ahead of it is not affected.
* A split flit whose own final verdict fails is discarded before its first A
  beat is steered, like any B flit, so neither A flit leaves.
* Each A flit is kept in the retry buffer under its own sequence number, so
  a replay on port A resends either or both. A NAK that arrives between them
  starts the replay first, and the second A flit follows the replay with the
  next sequence number.
* In L0p both A flits leave at the transmit rate, as any flit does.
* A pclk reset clears staging. A second A flit that has not been issued is
  lost with every other staged flit, as section 7.4 states for a reset.

6. Memories
===========

6.1 Staging
-----------

Each direction stages eight flits in four fakeregfile_64x64 macros side by
side, which form 64 rows of 256 bits. Row 8s + b holds beat b of the flit in
slot s, and macro m holds bytes 8m to 8m+7 of each row. The ingress writes
one beat and the egress reads one beat every cycle. Raw beats are stored,
and the egress applies corrections and masks as it reads. A slot is
allocated when beat 0 of a flit whose raw header type is not NOP arrives,
and freed when the egress has read the last row of its last A flit or the
flit is discarded. A flit whose raw type is reserved and corrects to
payload is handled by its corrected type.

A flit whose raw header says NOP takes no slot. If its header corrects to a
payload type, it is discarded as a CRC failure, counted in CRC_ERRORS and
NAKed, so the partner replays it. A flit other than a duplicate whose beat 0
arrives with all eight slots in use is discarded, counted in OVERFLOWS and
NAKed.

6.2 Retry buffer
----------------

Each port's retry buffer is two fakeram_256x128 macros side by side, which
form 256 rows of 256 bits. Row 8 (seq mod 32) + b holds beat b of the flit
with sequence number seq, and macro m holds bits 128m to 128m+127. The macro
is single-ported: a beat is written as it leaves the layout mux of a new
flit, and a replay reads while no new flit is sent.

6.3 Retry depth
---------------

``RETRY_FLITS`` is the sizing parameter, and the requirements allow 32 to 48
flits. Two 256-row macros hold exactly 32 flits of eight beats, and a 33rd
flit needs a fifth retry macro pair, which the twelve-macro budget excludes.
The acknowledgement window of section 4.5 covers the full-rate round trip
with 32, so ``RETRY_FLITS`` is 32.

6.4 Macro models
----------------

Both macros are timed from typical-only views with a 10% derate. The kit's
fakeregfile model has the wrong ports and the kit's fakeram model ORs new
data into a written row, so the design carries its own behavioural model of
each macro, with the LEF's pin names, behind its wrapper.

7. Clocks, gating and resets
============================

7.1 Clocks
----------

The clocks are given below. All three are used in the functional mode
(``func``) and the shift mode (``shift``) as stated.

=========  ===========  ======================================================
Clock      Period       Source and use
=========  ===========  ======================================================
pclk       1.000 ns     PHY, pin at the south end of the west edge; datapath,
                        links and registers
cfg_clk    10 ns        switch management, north edge, asynchronous to pclk;
                        register port
scan_clk   10 ns        north edge; muxed in at both roots in shift mode
=========  ===========  ======================================================

7.2 Trunk and regional gates
----------------------------

A root mux (``u_pclk_mux``) within a few microns of the pclk pin selects
scan_clk while scan_mode is high. A trunk, placed by the project's own
script on M7 and M6 at double spacing, runs from the root to four
regional gates and one free-running branch, and the tool builds only the
trees below them. The gates and their enables are listed below.

=================  ============================================  ===============================================
Gate               Clocks                                        Enable
=================  ============================================  ===============================================
u_gate_ab          port A ingress, A to B staging, port B        a_rx_valid, an A to B beat in flight or
                   egress                                        waiting, port B's transmit request, or reset
u_gate_ba          port B ingress, B to A staging, port A        the same for B to A and port A
                   egress
u_gate_retry_a     port A retry macros                           a retry write or replay read, or reset
u_gate_retry_b     port B retry macros                           the same for port B
u_gate_free        link controllers, registers, stream flags,    always
                   synchronizers
=================  ============================================  ===============================================

A port's transmit request is a pending ack, a pending NAK or a replay
request, so the egress runs even when its own direction carries no data.
The synchronized reset is in every enable, so that gated flops see their
synchronous reset. A gated flop holds its value while its gate is closed,
so every signal that a free-running unit takes as a pulse comes from a flop
on the free-running branch, or keeps its unit's busy flag high until it has
cleared. Every gate's test enable is scan_en.

The free-running branch passes through a clock buffer (BUFx12f) of about a
gate's delay, so that it balances with the gated branches. A clock gate
with its enable tied high is not used there, because the static timer
passes no clock edge through such a gate. With both links idle, only this
branch and the trunk toggle.

7.3 Trunk plan
--------------

The trunk is built by the flow's own script before the tool builds any
tree, and every cell in it is found by query.

Root
  The root mux (AO22x2) sits on the row beside the pclk pin. A BUFx16f
  root buffer beside it drives the first cell of every trunk chain, and
  each first cell lies 15 um from the root, so the root net stays compact.

Gate clones
  The flops of each regional gate are split into compact groups of at
  most 450 by halving the group along its longer side, and each group gets
  its own copy of the gate (named after the gate with a _cloneN suffix)
  placed at the group's centre. u_gate_ab and u_gate_ba have eight copies
  each, u_gate_free two, and each retry gate one beside its two macros.
  Every copy shares its gate's enable and test enable.

Trunk route and layers
  Each copy is fed by its own chain of BUFx12f cells placed on the
  straight line from the root, one every 100 um after the first. The
  chain nets carry a rule of twice the spacing at the default width on M6
  and M7, because the kit's width tables allow no double width there.
  They carry the clock signal type, so that the global router gives them
  the clock layer range, M6 and M7, as it does every clock net that drives
  no register. The upper levels of each tree and the macros' leaf buffer
  feeds take the same range.

Padding
  After the trees are built, every branch is padded with BUFx4 cells
  between its chain and its gate copy until the centre of its flops'
  arrivals lies within half a pad of the latest branch centre.

Macros
  The macros' clock pins are held off the branches while the trees are
  built. Each macro then gets a BUFx16f beside its clock pins, fed from
  the tree net on the way to its nearest leaf whose arrival puts the
  macro about 15 ps before the flops of that branch. A BUFx4 there took
  80 to 85 ps into the 50 fF of a macro's two clock pins.

cfg_clk
  cfg_clk has no trunk. Its flops lie beside the north pin, and the
  tool builds one tree from its root mux.

The insertion target from the pclk pin to any sink at the slow corner is
350 ps, with 80 ps of skew. Each segment has the ceiling below, which
covers the routed layouts of releases 1.0.1 and 1.1, and of release
1.1.1 but for one tree. The ceilings do not add up to the target,
because padding trades trunk delay against tree delay: a branch with a
long trunk has a short tree, and the padding holds every branch's sinks
near the latest branch centre. The figures are those of release 1.1.1's
extracted routed layout (``make clock-insertion``, run r22), with trunk
figures that include the pads.

======================================  ===========  ===============================
Segment                                 Ceiling      Routed layout (release 1.1.1)
======================================  ===========  ===============================
root mux and root buffer                60 ps        54.0 ps
trunk to a gate, pads included          215 ps       132.4 to 202.2 ps
gate                                    45 ps        15.0 to 38.0 ps
tree below the gate                     120 ps       12.3 to 123.9 ps
sink, pin to clock pin (target 350 ps)  350 ps       282.8 to 337.4 ps
======================================  ===========  ===============================

The tree below u_gate_ba/u_icg_clone7 reads 123.9 ps, 3.9 ps over its
ceiling; its sinks stay within the target. The root takes about 55 ps,
because the root buffer drives the first cells of all 20 trunk chains.
The sinks stay within 54.6 ps of each other and 12.6 ps below the target
at the slow corner. The typical corner reads 271.3 ps with 50.1 ps of
skew, and the fast corner 238.0 ps with 48.2 ps. A flop that the tree
builder hangs on a net beside leaf buffers gets a leaf buffer of its
own, and the tree and final stages stop when a flop shares a clock net
with leaf buffers or lies more than 50 um from the buffer or gate that
clocks it. These serve to keep the clock slew at the typical corner under
its 60 ps limit (36.5 ps in release 1.1.1).

The macros' clock pins may arrive up to 40 ps before their flops, within
the skew target, because every macro input needs 50 ps of hold. Trunk,
gate and tree cells come from the SLVT library, because an RVT ICGx4
takes about 60 ps at 20 fF.

7.4 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Every other flop has a synchronous reset or
none, so every one of them can become a scan flop. In shift mode the
synchronizers' outputs are held inactive.

A pclk reset alone clears both directions, both links (sequence numbers,
retry pointers, timers, outstanding NAKs) and the registers. While it is
active the receive streams are ignored and tx_valid is low. A cfg_clk reset
alone clears the request side of the register crossing (section 7.5) and
nothing else.

7.5 Register crossing
---------------------

The register port is on cfg_clk and the registers are on pclk. The crossing
is a four-phase handshake. The cfg side raises a request level when reg_req
is seen, and the pclk side sees it through a two-flop synchronizer, performs
the access, holds the read data and raises an acknowledge level. The cfg
side sees that through its own two-flop synchronizer, pulses reg_ack with
the held read data and drops the request, and the pclk side then drops the
acknowledge. Address, write data and read data are held stable while they
are sampled.

While the pclk reset is active, the cfg side keeps reg_ack low, holds the
request pending and discards any acknowledge from before the reset. An
access is therefore done exactly once, after the pclk reset ends. A write
then takes effect, and a read returns the register's value after the reset.
This holds for a pclk reset of any width, so pclk_rst_n needs no minimum
pulse width.

A cfg reset alone drops the request level. An access that the pclk side has
already seen is completed there (a write takes effect), and its acknowledge
is not given.

8. Floorplan
============

8.1 Core size
-------------

The core is a rectangle whose height is 1.25 times its width, sized for 50%
utilization at the floorplan, counting standard cells and macros over the
core area. The macros take 7,491 um2 (eight of 234 um2 and four of 1,404 um2).
The plan assumed about 8,000 um2 of standard cells, which gave a core of
31,000 um2, or 158 um by 197 um.

The first synthesis gave 91,821 cells and, with scan flops, 12,511 um2 of
standard cells. At RTL freeze the synthesized area set the core at 178.74 um
by 223.56 um (die 180.90 um by 225.72 um). Chip integration holds that
outline in release 1.0.1's LEF abstract, so the core is now fixed at that
size (flow/settings.tcl), and the floorplan script no longer derives it
from the synthesized area. The floorplan checks that standard cells, with
taps and ties, and macros fill it to 50% within one point. Release 1.0.1 read 50.48%, which
leaves about 208 um2 for new logic.

The cells per unit are listed below. The release columns are the
synthesized netlists of those releases (``make synth``).

================================  ======  ===============  =============  ===========  =============
Unit                              Plan    First synthesis  Release 1.0.1  Release 1.1  Release 1.1.1
================================  ======  ===============  =============  ===========  =============
flc_tx_std (port B egress)        10,000  20,286           20,211         20,440       20,233
flc_tx_lo (port A egress)         11,000  18,526           18,530         18,988       19,001
flc_fec_dec, A to B               4,000   13,403           13,409         13,378       13,378
flc_fec_dec, B to A               4,000   14,493           14,542         14,481       14,495
flc_rx_std (port B ingress)       9,000   10,768           10,793         10,812       10,806
flc_rx_lo (port A ingress)        9,000   9,470            9,248          9,630        9,597
flc_regs                          2,000   3,809            3,809          3,928        3,928
flc_link, two                     3,000   1,000            1,000          992          992
wrappers and top                  600     66               65             66           66
total                             53,000  91,821           91,607         92,715       92,496
================================  ======  ===============  =============  ===========  =============

The CRC and FEC trees over 256-bit beats, the combined beat-7 CRC and FEC
matrices of the egresses, and the correction-term tables of the decoders
account for most of the difference from the plan. The split flits of
section 3.3 add 511 cells and 34.4 um2 before scan insertion (19,351.6 um2
against 19,317.2 um2 with the macros), mostly the slot 7 move and the row
masks of the port A egress. They read their displaced slots from staging,
so no slot is held in flops. The repairs of release 1.1's RTL freeze
(commit df40e35) add 597 cells and 73.5 um2 (19,425.1 um2 with the
macros), mostly the port A ingress's staging free map and order queue.
Release 1.1.1's repairs of the cut flit's report (commit 09a3d86)
change the two ingress units alone. Its netlist has 92,496 cells and
19,401.0 um2 with the macros, and the units whose RTL is release 1.1's
read from 207 cells fewer to 14 more than in release 1.1.

8.2 Placement
-------------

The data flow sets the placement. Each port's logic sits beside its own
pins, with port A in the southwest and port B in the northwest. Each
direction's staging macros sit near the vertical midline, between the port
half that writes them and the port half that reads them. The retry macros
sit on the east edge behind their own port, port A's two in the south and
port B's two in the north. Every macro has its pins facing west, toward the
logic, and is mirrored about its horizontal axis where that brings its clock
pin nearer the middle of the core. Macros are placed flush with the core
edge or with channels of at least 15 um, because shorter rows beside a macro
get no well taps, and soft blockages keep logic out of the channel mouths.

8.3 Pins
--------

The 1,034 stream pins (517 a port) sit on M4 and M6 along the west edge, port
A on the south half and port B on the north half. Within a port the lanes run
south to north in the PHY's lane order, with each lane's receive and transmit
bits side by side. pclk and pclk_rst_n sit at the south end of the west edge.
The register port, scan pins, cfg_clk and cfg_rst_n sit on the north edge.
Signals use M1 to M7 only.

9. Power grid
=============

The grid has M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 straps
that are the block's supply pins. The M7 straps leave tracks for the clock
trunk between them, and each via layer above M6 gets the cut pitch that the
kit's spacing rules need.

Each macro has a grid of its own over it: M5 straps 0.54 um apart and M6
straps 5.4 um apart, with vias onto the macro's M4 supply bars. The M6
pitch is the core's, because M6 is the only horizontal layer that crosses
the staging columns, and the staging read data of both directions crosses
the east column on it. Each staging macro also has two M7 straps of each
net, in place of the one core strap over it, so that its current reaches
M8 through eight via arrays per net rather than four. Release 1.0.1,
without these straps, read 2.73% and 2.92% at the staging macros, and
its routed layout with them read 2.08% and 2.12% (run r17).

Static IR drop must stay within 3% per rail at the workload's power, with
each staging macro counted at 5 mW and each retry macro at 7 mW. The macros
alone draw 68 mW on a core of 0.040 mm2, or 1.7 W/mm2. The drop is
judged with the switch die's supply as the feed: each rail's bumps are 50 um
apart, and each bump is a set of feed points on the M9 straps under a 16 um
pad. If the drop exceeds 3%, the grid is strengthened, not the feed model.

10. Test and scan
=================

Every pclk flop and every cfg_clk flop except the reset synchronizers become
muxed-D scan flops. Chains 0 to 14 hold pclk flops, stitched by placement,
and chain 15 holds the cfg_clk flops. No chain crosses a clock domain or ends
on a synchronizer's first stage. In shift mode scan_mode and scan_en are high,
and scan_clk clocks both roots at 100 MHz. The reset synchronizers stay out
of the chains because their outputs are held inactive in shift mode.

The flops are swapped for SDFH scan flops at the floorplan and stitched
after placement. The pclk flops are cut into 15 vertical strips of equal
count, and each chain runs south along the west half of its strip and back
north along the east half, so that it starts and ends near its pins on the
north edge. Chain 15 takes the cfg_clk flops in nearest-neighbour order from
scan_in[15]. A synchronizer's first stage is followed in its chain by its
own second stage. SDFH has only an inverting output, so every flop inverts
the shifted bit. The length of each chain, as built, and the time of a full
load are given in the Vervet-FLC Interface document, section 5.5.

11. Verification
================

11.1 Protocol models
--------------------

The link retry rules and the A to B half release pipeline are model-checked
in two small Murphi models, run by ``make model``. Section 11.4 records what
they cover, what they leave out and what they found.

11.2 Reference model
--------------------

A Python reference model implements both layouts, both CRCs, the FEC, the
conversions and the link rules. It generates the test vectors that the
testbench reads to check its own CRC and FEC functions.

11.3 Testbench
--------------

The self-checking testbench drives both ports with partner models that have
their own retry buffers and acknowledge policies, and checks every output
beat against a scoreboard built from this specification. Its workload run
sends sustained full-rate traffic both ways and prints the figures below.

==========================  =================================================  ==============
Figure                      Meaning                                            Target
==========================  =================================================  ==============
ab_latency_cycles           largest A beat 0 to B beat 0 delay, error free     at most 13
ba_latency_cycles           the same, B to A                                   at most 18
ab_beats_per_kcycle         B transmit beats per 1,000 cycles, sustained       1,000
ba_beats_per_kcycle         A transmit beats per 1,000 cycles, sustained       1,000
==========================  =================================================  ==============

The workload run carries no split flit, so its figures are those of flits
behind no split flit. The split flit runs print the figures below, for
the rate and latency that section 5.7 states.

===============================  =================================================  ========
Figure                           Meaning                                            Expected
===============================  =================================================  ========
split_b_beats_per_kcycle         beats of B flits accepted by port B per 1,000      1,000
                                 cycles, one split flit in a full-rate burst
split_a_beats_per_kcycle         A transmit beats per 1,000 cycles, same run        1,000
split_first_latency_cycles       B beat 0 to beat 0 of a split flit's first A flit  15
split_moved_latency_cycles       B beat 0 to beat 0 of the A flit that carries      23
                                 slots 7 to 14
split_behind_latency_cycles      largest B to A latency of a clean flit behind one  23
                                 split flit in a full-rate burst
split_all_b_beats_per_kcycle     accepted B beats per 1,000 cycles when every B     500
                                 flit is split, both ports at full rate
===============================  =================================================  ========

11.4 Model-checking results
---------------------------

The link retry rules of section 4 and the A to B half release pipeline of
section 5 are each checked by one Murphi model (the link model and the release model). ``make model`` translates both with rumur, compiles
the generated C with ``cc -O2 -mcx16``, runs each verifier on four threads
with a five-minute limit, and fails on any error or time-out. ``make
model-counterexamples`` switches each rule change below off in turn and
fails unless the verifier then reports its counterexample. The runs are
listed below.

=========  ==========  ===========  ===========  ========================================
Model      States      Rules fired  Run time     Result
=========  ==========  ===========  ===========  ========================================
link       1,403,616   9,660,416    95 s         no error, liveness proved
release    18,128,064  60,177,882   212 s        no error
=========  ==========  ===========  ===========  ========================================

Neither model covers the B to A layout. Split flits (section 3.3) change
no link rule, since each of their A flits is an ordinary payload flit, so
both models are unchanged by them.

11.4.1 Link model
~~~~~~~~~~~~~~~~~

Two ports run the rules of section 4 against each other, with payload
flits in both directions, so acknowledgements ride on payload flits and on
NOP flits. Each side has a retry buffer of two flits and a sequence space
of four, the design's ratio of 32 to 64. A receive staging memory of one
flit is drained at any time, and a forwarded flit can become ready at the
egress at any time until the upstream stops for good. The replay timer may
fire at any time while flits are unacknowledged and no replay runs, which
covers every REPLAY_TIMEOUT value, 0 (65,536 cycles) included. Each
received flit arrives intact, with a bad header (the whole flit fails) or
with a good header and a bad payload (its ack and nak are still used).

The model checks these properties.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Property
     - Meaning
   * - flit delivered out of order (assertion)
     - every accepted flit is the next one of its sender's stream (ghost tag modulo 8)
   * - retry buffer holds exactly the unacknowledged flits (invariant)
     - no overflow, no entry freed before its ack, no entry overwritten
   * - replay reads a freed entry (assertion)
     - a replay sends only held flits
   * - ack beyond the last flit sent (assertion)
     - no ack names a flit not yet sent
   * - pending ack can always leave (invariant)
     - an owed ack or NAK always has a flit to ride on, unless the wire is busy
   * - all data can be delivered and acknowledged (liveness)
     - from every reachable state, a state with nothing unacknowledged is reachable

The model leaves out the following. Only one flit is in flight on each
wire. With two, the run passes 16 million states without finishing within
five minutes, so orders in which two flits queue on one wire (a NAK queued
behind a payload flit, for example) are not covered. That run found no
error before it was stopped. Undetected loss of a whole flit is left out,
because the PHY delivers every flit and a corrupted one fails its CRC. Beat
timing, the acknowledgement window of section 4.5 and the counters are not
modelled.

11.4.2 Release model
~~~~~~~~~~~~~~~~~~~~

One rule step is one pclk cycle. The model holds port A's ingress beat by
beat, a table of three staging slots with both half decisions, the
drop-even flag and a header flag, the select registers of half 0 and of
half 1, the egress beat counter, a NOP in progress, and a partner that
replays from the NAKed flit. Each A flit draws the outcome of each half
(passes raw, fails raw and is corrected, fails after correction). The half
0 decision is registered two cycles after beat 3, the half 1 decision two
cycles after beat 7 and the final verdicts six cycles after beat 7. B beat 0
is steered no earlier than three cycles after A beat 7. The select
registers of half 1 are loaded in the cycle before B beat 3 is steered, and
a final verdict being registered in that cycle is taken directly. Input
beats come every 1, 2 or 4 cycles and transmit slots every 1, 2 or 4
cycles.

The model checks, in every cycle, that B output carries the even slots,
slot 7 and the odd slots of each A flit in order, with none repeated or
skipped, that a half is forwarded corrected exactly when it failed raw and
passed after correction, that B beat 0 is never steered before half 0 is released, that
no beat is steered from a select register of another flit, that the half 1
select holds a final verdict at B beat 3, that a flit whose odd half fails
discards every younger flit (the next flit's half 0 decision in the same
cycle included), and that without errors at full rate B beat 0 is steered
three cycles after A beat 7, which puts it on the pins twelve cycles after
A beat 0.

The model leaves out the following. The table has three slots, not eight,
which is the fewest that carries full-rate traffic without a staging
overflow. The runs with both ports in L0p at once (4 of 9 rate pairs) are
left out to stay within five minutes. Data bytes, CRC and FEC arithmetic
are replaced by the drawn outcomes, the NAK counters are not modelled, and
a failure of a replayed flit raises the NAK again instead of relying on the
partner's timer.

11.4.3 Decisions taken in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules left these points open. The models take the choices below, and
the RTL must follow them.

1. The sequence check of a flit's header counts every older flit whose
   header was accepted and whose odd half is still pending. At full rate
   the next flit's header is checked in the cycle of this flit's odd
   verdict, so a check against the accepted count alone would take it as a
   sequence error. An odd-half failure moves the count back to the failed
   flit.
2. A NAK raised for a full staging memory or a failed half 0 names the
   sequence number after the last flit whose header was accepted.
3. An ack that is not valid under section 4.2 cannot occur between two
   blocks that follow these rules, because acks travel in order on one
   wire, so the model treats one as an error rather than ignoring it.
4. A duplicate whose payload fails its CRC raises a NAK like any other CRC
   failure.
5. The NOP start decision uses the registers of the cycle before the NOP's
   first beat, not the input pins of that cycle.
6. A staging slot and its table entry are freed after B beat 7 is steered.

11.4.4 Counterexamples and rule changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five counterexamples were found against the rules as first written. Each
rule change is a constant in its model (FIX_REACK, FIX_NOP and FIX_REPLAY in
the link model, FIX_NOP and FIX_REPLAY in the release model), and each
model passes with all of them set. The raw traces are kept in tests/cases.
In the traces, sequence numbers are renumbered from the oldest
unacknowledged flit after every step.

**Lost acknowledgement** (link, murphi_link_lost_ack.txt, liveness). A
duplicate was dropped without making an ack pending.

1. Side 1 sends flit 0. Side 0 accepts it and owes an ack.
2. Side 1's timer fires early and resends flit 0, which arrives with a bad
   payload, so side 0 raises a NAK.
3. Side 0 sends a NOP with ack 1 and the NAK. Its header is corrupted on the
   wire, so side 1 loses the ack and raises a NAK of its own.
4. Side 1 sends its NAK in a NOP. Side 0 has sent no payload flit, so the
   NAK starts no replay. Side 1's timer starts another replay, and the
   upstream stops.
5. From here side 0 drops every copy of flit 0 as a duplicate and owes
   nothing (a bad copy raises no NAK, one being outstanding), so no flit
   carries the ack and side 1 replays for ever.

The same loop follows from a single corrupted NOP that carries an ack, when
the reverse direction has nothing to send. The rule was changed so that a duplicate makes an ack pending (section
4.3, item 4). With it the liveness property holds.

**Both windows full** (link, murphi_link_full_windows.txt, invariant). A NOP
was allowed only with no forwarded flit waiting.

1. Side 0 sends flit 0. Side 1 accepts it and sends a NOP with ack 1.
2. Side 0 sends flit 1, which fills its window. Side 1 discards it for a
   full staging memory and owes a NAK.
3. The NOP arrives at side 0 with a bad header, so side 0 owes a NAK.
4. A further forwarded flit becomes ready at side 0. It cannot start while
   the window is full, and it blocks the NOP that would carry the NAK.

The trace stops at the first state in which an owed NAK or ack cannot
leave. When both sides reach it at once, with full windows and flits
waiting, neither sends the ack that frees the other, and only the replay
timers end the stall.

The rule was changed so that a NOP may start while a forwarded flit waits
on a full window (section 4.4).

**Replay behind the ack** (link, murphi_link_replay_behind_ack.txt,
assertion). An ack arriving during a replay freed flits that the replay
still meant to send.

1. Side 0 sends flit 0. Side 1 accepts it and sends a NOP with ack 1.
2. Side 0's timer fires before the NOP arrives and starts a replay from
   flit 0.
3. The NOP frees flit 0, and the replay pointer stays on it.
4. Side 0's next flit is the replay, which reads the freed retry entry.

The data would still be correct, because no new flit can overwrite the
entry during a replay, but the flit is sent after it was freed. The rule was
changed so that an ack that frees flits ahead of the replay point moves the
replay point to ack_ptr and ends the replay when it reaches next_seq
(section 4.2).

**NOP in L0p** (release, murphi_release_nop_l0p.txt, assertion). Section
4.4 states that a NOP never delays a forwarded flit. This holds only at
full transmit rate.

1. Port B's tx_ready is high every second cycle, port A is idle and an ack
   for port B is pending.
2. Cycle c: the NOP's beat 0 is steered. It needs eight transmit slots, so
   its last beat is steered in cycle c+14.
3. Cycle c+1: A beat 0 of a clean flit arrives at full rate. A beat 7
   arrives in c+8, and the flit is due for B beat 0 in c+11.
4. The flit waits for the NOP until the first transmit slot after c+14.

No data is lost. The proposed change is to the text, not the logic, since no
start rule can foresee a flit that has not begun to arrive: at full
transmit rate a NOP never delays a forwarded flit, and with tx_ready every
second or fourth cycle a NOP can delay the next forwarded flit by up to
seven transmit slots. The latency bound is stated at full rate only, as
before. The model now asserts the property at full transmit rate only.

**Replayed flit whose odd half fails again** (release,
murphi_release_replay_odd_fails_again.txt, assertion). Section 5.3 states
that nothing is sent for a replayed flit whose half 1 fails again, but the
schedule started its B flit before the verdict.

1. Full rate. Flit 0 has a clean half 0 and an uncorrectable half 1. Its B
   flit leaves with slots 0 to 6, is closed empty from slot 7, and flit 0 is
   NAKed.
2. The partner replays flit 0, whose half 1 fails its raw CRC again. Its
   half 0 is released in cycle 5, and B beat 0 of the replay is steered in
   cycle 10, three cycles after A beat 7.
3. Cycle 13: the final verdict of half 1 fails. B beat 3 is steered with
   slots 0 to 6 dropped and slots 7 to 14 empty, so a B flit with no data
   leaves and takes a B sequence number.

The rule was changed so that a replayed flit with the drop-even flag set and
a held half 1 waits, like a held half 0, until the cycle after its final
verdict, and is discarded if the verdict fails. This costs six cycles on
such replays only.

11.4.5 Directed tests from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample gives one directed test of the testbench, listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - Stimulus
     - Expected outcome
   * - murphi_link_lost_ack
     - The port A partner sends one payload flit and then nothing, with the
       B to A direction quiet. The testbench corrupts the header CRC of the
       NOP that carries the block's ack, and the partner's timer replays the
       flit.
     - The block drops the duplicate without forwarding it or counting
       A_SEQ_ERRORS, and sends a NOP with the ack within one flit time. The
       partner's retry buffer empties, and port B carries the data once.
   * - murphi_link_full_windows
     - Sustained A to B traffic, and the port B partner starts 32 flits in
       the same cycles as the block, so both windows fill before either ack
       arrives. The partner acks only in payload flits and keeps a flit
       waiting. B_REPLAY_TIMEOUT is 0xFFFF.
     - Port B sends a NOP with the ack while its window is full and a
       forwarded flit waits. B_TIMEOUTS stays 0, and both directions resume
       within 64 cycles.
   * - murphi_link_replay_behind_ack
     - Port B sends flits s and s+1 with B_REPLAY_TIMEOUT below the partner's
       round trip, and the ack for s+2 arrives while the replay of s is
       leaving.
     - The replay ends after the flit in progress, s+1 is not resent, and
       B_STATUS then shows no unacknowledged flit and no replay in progress.
   * - murphi_release_nop_l0p
     - Port B's tx_ready is high every second cycle, an ack is owed on port
       B and both directions are empty. One cycle after the NOP's first beat,
       port A sends a clean flit at full rate.
     - The forwarded flit's B beat 0 leaves at the first tx_ready after the
       NOP's last beat, with its data intact. Repeated with tx_ready high
       every cycle, B beat 0 leaves 12 cycles after A beat 0.
   * - murphi_release_replay_odd_fails_again
     - Full rate. An A flit with two bad bytes in one interleave of half 1
       is replayed with the same error, then replayed clean after the
       partner's timer.
     - The first B flit carries slots 0 to 6, with slots 7 to 14 and the
       credit field zero. No B flit leaves for the failed replay. The clean
       replay gives a B flit with slots 0 to 6 zero and slots 7 to 14 and the
       credit field from A, so the data leaves once.

12. Targets
===========

The implementation targets are listed below.

======================================  =========================================
Target                                  Value
======================================  =========================================
Setup uncertainty                       30 ps on pclk and scan_clk, 200 ps on cfg_clk
Hold uncertainty                        10 ps
Stream input and output delay           400 ps (PHY logic abuts)
Register port input and output delay    5 ns
pclk insertion delay                    at most 350 ps from the pin, every sink
pclk skew                               at most 80 ps
Idle standard-cell power                at most 15% of full load
SLVT share                              at most 35% of cells
Utilization at the floorplan            50%
Static IR drop                          at most 3% per rail
======================================  =========================================

The block is handed over when the exit criteria below hold on one clean
rebuild. The table gives each with its evidence and the run that last
measured it: release 1.0.1, one make from a fresh clone at commit 1aed6f7.

=========================================  ===============================================  ==============
Exit criterion                             Evidence                                         Run
=========================================  ===============================================  ==============
Every pclk sink meets insertion and skew   ``make clock-insertion`` on the extracted        release 1.0.1
                                           routed layout: 339.8 ps and 49.6 ps at the
                                           slow corner, 272.1 and 43.9 typical, 238.3
                                           and 44.0 fast, over 6,691 flops and 20 macro
                                           clock pins
Every clock-gating check passes            sign-off's timing of the 18 gate enables:        release 1.0.1
                                           worst setup +31.1 ps at the slow corner
                                           (u_gate_ba/u_icg_clone5 from b_rx_valid),
                                           +168.8 ps typical, +241.0 ps fast; worst hold
                                           +116.1 ps fast; the final stage's own list
                                           reads 16.1 ps at the same gate
Idle power ratio on the routed netlist     ``make idle-power`` with extracted parasitics:   release 1.0.1
                                           3.7% (limit 15%)
Both latency bounds at full rate           bench ``workload``: 12 cycles A to B (limit      release 1.0.1
                                           13), 15 cycles B to A (limit 18), 1,000 beats
                                           per kcycle each way
=========================================  ===============================================  ==============

13. Open items
==============

No item is open. A B flit with data in bytes 12 to 15 of slot 7 was
counted as a format error and lost its slot 7 until release 1.0.1. It is
now carried whole as a split flit (section 3.3).
